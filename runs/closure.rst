Closure: make signoff from a clean checkout
===========================================

The design was closed as one build: ``make signoff`` in a fresh clone with an
empty ``build`` folder and an empty home, at one commit. The target
synthesizes both levels, takes them to GDS with their views and the hand-off
package, runs ``signoff run ... --record`` on the partition and then on the
top, and then every own check (scan shift, reset from unknown, flat timing in
every mode and corner, the hold-buffer share, the SPEF net check, the cells
of both levels, the floorplans, the image check and its gain table). Five
such runs were made.

First run, bdcbdca
------------------

The partition signed off (SIGNOFF PASS, 28 checks). The top failed two
checks, and every own check passed::

    FAIL  parasitics   0 of 3 items passed, 205 s
            fail slow_1p08V_125C: 1 of 32227 loaded nets have no or partial parasitics (unrouted or open?): _05328_
    FAIL  gatesim      22 of 24 items passed, 668 s
            fail synth/test=step: fails from seed1, seed2, seed3, ones: BENCH FAIL [step] core cycle 44689 (edge 44701,
            388719896): cavity 0 tune -14917, model 0, after: [step] core cycle 44689: -- 2 MHz: amplitude 2000, loop closed
    SIGNOFF FAIL anhinga (not signed off): 27 passed; failed: gatesim, parasitics

* ``gatesim``: the testbench's ``step`` run read bin 0 of the bias and
  calibration tables while the program held F at 0 and had loaded only
  bin 255. The RTL simulation starts its SRAMs at 0, the model assumes 0, and
  the netlist simulations start them from random and all-ones states, so the
  tuning output differed. The run now loads bin 0 as the other runs do
  (2a35bff). ``signoff run signoff/anhinga.toml --only gatesim`` on the same
  layout then passed 24 of 24.
* ``parasitics``: sign-off's reader cuts one routed net of the router's DEF,
  although its wires join (``route_order.rst``). The item is listed in
  ``signoff/pending`` as a fault of the command, and ``make check-spef-nets``
  stands in for it.

The top's DRC with the deck's extra rules ran 44 minutes and reported
nothing, and LVS was clean.

Second run, 2a35bff
-------------------

``make signoff`` ended with exit 0 after 85 minutes 40 seconds (371 minutes of
CPU): both levels built, the partition signed off, the top's only open item
is the pending one, and every own check passed::

    SIGNOFF PASS cavity: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN anhinga (not signed off): 28 passed; open: parasitics; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a clone that stands alone, because there is
nothing beside it to compare with; ``make signoff-validate`` and the lock
check of the working copy passed on the same files.

================================== ============================ ============================
Figure                             cavity                       anhinga
================================== ============================ ============================
Setup slack, func, slow/typ/fast   +1.006 / +1.589 / +1.908 ns  +0.833 / +2.576 / +3.167 ns
Hold slack, func, slow/typ/fast    +0.222 / +0.128 / +0.064 ns  +0.357 / +0.193 / +0.102 ns
Hold slack, shift, slow/typ/fast   +0.222 / +0.128 / +0.064 ns  +0.253 / +0.144 / +0.074 ns
Static IR drop, VDD / VSS          0.037% / 0.037%              0.181% / 0.180%
DRC markers, LVS                   0, clean                     0 (extra rules), clean
Power, typical corner              12.9 mW                      66.1 mW
Clock latency, skew                1.33 ns, 0.14 ns             2.06 ns, 0.27 ns
Cells (synthesis, placed)          22,620, 27,711               25,680, 32,613
Mutants caught (all, control)      29 / 30, 17 / 20             27 / 30, 20 / 20
Line and branch coverage           100%, 100%                   100%, 100%
Loop latency (bench)               33 cycles                    33 cycles
Step 2, 5, 10 MHz (bench)          \-                           100, 38, 40 frames;
                                                                36%, 15%, 15.1%
================================== ============================ ============================

The own checks, from the same log::

    SCAN PASS (2 chains of 1,248 and 1,249 flops in the partition; 11 at the top)
    RESET PASS (both levels)
    flat: func slow setup worst slack 0.782 ns, 0 violating endpoints
    flat: shift fast hold worst slack 0.074 ns, 0 violating endpoints
    hold share: cavity: 2011 hold buffers, 17959 um2, 4.43% of 405165 um2 of cells, within the limit of 10%
    hold share: anhinga: 1616 hold buffers, 13592 um2, 2.94% of 462939 um2 of cells, within the limit of 10%
    check_spef_nets: PASS
    build/cavity/final.v: 27715 cells (2497 flops, 73 clock gates, 4 macros) of 46 kinds, ..., 0 cells without load
    build/anhinga/final.v: 32619 cells (2918 flops, 36 clock gates, 6 macros) of 48 kinds, ..., 0 cells without load
    floorplan check of cavity: PASS (0 misses)
    floorplan check of anhinga: PASS (0 misses)
    FIGURE image_ripple_pct_worst 0.3786 (sweep), 0.5237 (table at 0.998), 0.3786 (40 LSB offset), 0.9841 (second harmonic 0.5%)

The layout is the same as in the first run (the DEFs of both levels have the
same SHA-256 in both clones and in the working copy's build), so the
``parasitics`` item reads the same net open. The 2 MHz step settles in 100
frames here against 98 in the first run. The only change between the two
runs that reaches the bench is that the step run now loads bin 0 of the bias
and calibration tables; how that moves the settling by two frames was not
traced. The bound is 119 frames.

Third run, 10cd2a0
------------------

Since 2a35bff the flow extracts its routed stages with OpenROAD as sign-off
does, reads the port budgets again on each stage's wires and has new wire
values before routing (``wire_model.rst``); the top's hand-off package is read
back by ``make check-handoff``, now one of the own checks; and the partition
has a testbench of its own for the mutants. These moved the placement and
routes of both levels.

The clone stood beside the project's lock, so ``lock`` ran. Its first
``make signoff`` passed ``--record --release`` together, which sign-off
refuses ("CI and releases compare figures with the record"); both runs
stopped at once, after the clone's build. ``make signoff`` was then run
again in the same clone with ``--record`` (and ``SIGNOFF_JOBS=14``). It
found every stage of that build up to date by content and took 94 minutes
for the two whole runs and the own checks::

    SIGNOFF PASS cavity: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS anhinga: 30 passed; not applicable: frozen, rebuilt, faults, record

================================== ============================ ============================
Figure                             cavity                       anhinga
================================== ============================ ============================
Setup slack, func, slow/typ/fast   +0.869 / +1.540 / +1.858 ns  +0.890 / +2.464 / +3.110 ns
Hold slack, func, slow/typ/fast    +0.215 / +0.132 / +0.071 ns  +0.367 / +0.200 / +0.109 ns
Hold slack, shift, slow/typ/fast   +0.215 / +0.132 / +0.071 ns  +0.251 / +0.144 / +0.073 ns
Static IR drop, VDD / VSS          0.043% / 0.040%              0.183% / 0.178%
DRC markers, LVS                   0, clean                     0 (extra rules), clean
Power, typical corner              12.9 mW                      65.1 mW
Clock latency, skew                1.21 ns, 0.17 ns             1.90 ns, 0.23 ns
Cells (synthesis, placed)          22,620, 27,140               25,680, 31,930
Mutants caught (all, control)      29 / 30, 18 / 20             27 / 30, 20 / 20
Line and branch coverage           100%, 100%                   100%, 100%
Loop latency (bench)               33 cycles                    33 cycles
Step 2, 5, 10 MHz (bench)          \-                           100, 38, 40 frames;
                                                                36%, 15%, 15.1%
================================== ============================ ============================

The partition's control mutants count 18 of 20 with its own testbench and
17 of 20 by the top's bench alone, which is what binds at a release. The
top's DRC took 3,512 s of the run.

The own checks, from the same log::

    SCAN PASS (both levels), RESET PASS (both levels)
    flat: func slow setup worst slack 0.893 ns, 0 violating endpoints
    flat: shift fast hold worst slack 0.074 ns, 0 violating endpoints
    hold share: cavity: 1636 hold buffers, 14105 um2, 3.54% of 398489 um2 of cells, within the limit of 10%
    hold share: anhinga: 1468 hold buffers, 12365 um2, 2.71% of 455458 um2 of cells, within the limit of 10%
    check_spef_nets: PASS
    build/cavity/final.v: 27144 cells (2497 flops, 73 clock gates, 4 macros) of 45 kinds, ..., 0 cells without load
    build/anhinga/final.v: 31936 cells (2918 flops, 36 clock gates, 6 macros) of 48 kinds, ..., 0 cells without load
    floorplan check of cavity: PASS (0 misses), starting utilization 53.35 %
    floorplan check of anhinga: PASS (0 misses)
    FIGURE image_ripple_pct_2 0.3786
    package: 27 files in the manifest of build 10cd2a0-dirty
    package: PASS

The package's manifest names the build ``10cd2a0-dirty``. The only change in
the clone was ``runs/signoff.csv``, which the run's own ``--record`` had
written before ``check-handoff`` wrote the manifest again, so every file of
the package comes from 10cd2a0 as committed.

Release runs
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 14`` then ran on the same build,
the partition first, each compared with the record that ``make signoff`` had
just written::

    SIGNOFF PASS cavity: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anhinga: 31 passed; not applicable: frozen, rebuilt, faults

They took 612 s and 994 s. Their figures equal the record's. At a release
only the top's bench counts for the partition's mutants and coverage, which
gives 29 of 30 and 17 of 20 mutants and 100% of lines and branches.

``.ci/run`` on a clean clone of e45b4cb, which holds these records, with an
empty home and ``CI=true``, passed in 817 s.

Antennas across the partitions' edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the kit's antenna rules, which join every layer of a
net before they look for a diode, so a gate whose diode or driver is
reached only through a higher metal counts as protected on every layer
below it. The top's gates inside the partitions are such gates, which is
why the top places a diode beside each partition input. ``make
check-antenna`` (after the release, added to ``make checks``) runs a
run-time copy of the kit's deck in which a diode protects a gate only from
the layer that joins it (``scripts/antenna_deck.py``), on the top's merged
GDS, and fails on any marker. On the build of 10cd2a0 it took 25 minutes::

    PASS antenna: 0 markers in 31 rules on anhinga

Its self-test (``make check-antenna-selftest``) takes the 1,049
``sg13g2_antennanp`` diodes out of the same GDS, and the check then fails
with 478 markers on 116 nets (Ant.b on Metal3 34, Metal4 96, Metal5 to
TopMetal2 116 each), so the diodes are needed and the check sees their
absence. The kit's deck as installed, run once by hand on the same GDS
without diodes (``klayout -b -r`` with the deck unchanged, 27 minutes),
found no marker, so only this check sees those nets. The self-test takes as
long as the check and is not part of CI.
``make signoff`` at 10cd2a0 ran without this check.

Fourth run, 990a46d, on a replaced machine
------------------------------------------

The machine that built the release was replaced by a new one of the same
kind, with the same tool versions (``tools/README.rst``) and nothing left in
its caches. ``make signoff`` ran in a fresh clone of 990a46d beside the
project's lock, with an empty ``build`` folder, an empty home and
``SIGNOFF_JOBS=14``. The run now includes ``check-antenna`` among the own
checks. It ended with exit 0 after 4,120 s::

    SIGNOFF PASS cavity: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS anhinga: 30 passed; not applicable: frozen, rebuilt, faults, record

Its ``--record`` wrote ``signoff.csv`` with the same contents as the run at
10cd2a0, so every figure of the table above holds for this build too. The
sign-off DRC took 726 s for the partition and 1,650 s for the top, with the
extra rules. The own checks, from the same log::

    SCAN PASS (both levels), RESET PASS (both levels)
    flat: func slow setup worst slack 0.893 ns, 0 violating endpoints
    flat: func fast hold worst slack 0.091 ns, 0 violating endpoints
    flat: shift fast hold worst slack 0.074 ns, 0 violating endpoints
    hold share: cavity: 1636 hold buffers, 14105 um2, 3.54% of 398489 um2 of cells, within the limit of 10%
    hold share: anhinga: 1468 hold buffers, 12365 um2, 2.71% of 455458 um2 of cells, within the limit of 10%
    check_spef_nets: PASS
    PASS antenna: 0 markers in 31 rules on anhinga
    build/cavity/final.v: 27144 cells (2497 flops, 73 clock gates, 4 macros) of 45 kinds, ..., 0 cells without load
    build/anhinga/final.v: 31936 cells (2918 flops, 36 clock gates, 6 macros) of 48 kinds, ..., 0 cells without load
    floorplan check of cavity: PASS (0 misses), starting utilization 53.35 %
    floorplan check of anhinga: PASS (0 misses)
    FIGURE image_ripple_pct_worst 0.3786 (sweep), 0.5237 (table at 0.998), 0.3786 (offset), 0.9841 (second harmonic)
    package: 27 files in the manifest of build 990a46d
    package: PASS

This time the manifest names the build ``990a46d`` with no ``-dirty``
suffix, because the build name now ignores ``runs/`` (2188254). The antenna
check took about 17 minutes of the run. The routed layouts have these
SHA-256 prefixes, for comparison with later builds: partition
``final.def`` d7a3ee85, ``final.v`` ca6562be; top ``final.def`` b4b02655,
``final.v`` 102f5eaa. The layouts of 10cd2a0 had no recorded checksums, so
they were not compared byte for byte with this build. Their sign-off
figures, wire length included, are equal.

``signoff run signoff/NAME.toml --release -j 14`` then ran on the same
build, the partition first::

    SIGNOFF PASS cavity: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anhinga: 31 passed; not applicable: frozen, rebuilt, faults

They took 403 s and 559 s.

``.ci/run`` on a clean clone of 990a46d, with an empty home and
``CI=true``, passed in 452 s on the same machine, and on one of 82194e4,
which holds this record, in 476 s.

Fifth run, dc0246a, release 1.1
-------------------------------

Release 1.1 shares the arithmetic that runs once a frame, reads back through
registers, and changes the flow's clock tree and repair
(``runs/recovery.rst``). ``make signoff`` ran in a fresh clone of dc0246a
beside the project's lock, with an empty ``build`` folder, an empty home
and ``SIGNOFF_JOBS=12``. It ended with exit 0 after 3,848 s::

    SIGNOFF PASS cavity: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS anhinga: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off DRC took 742 s for the partition and 1,487 s for the top, with
the extra rules. Sign-off's figures against release 1.0's run:

=========================================== ================ ================
Figure                                      cavity           anhinga
=========================================== ================ ================
Setup slack, slow corner (ns)               +0.869 to +0.413 +0.890 to +0.846
Hold slack, worst mode and corner (ns)      +0.071 to +0.042 +0.073 to +0.078
Power, typical corner (mW)                  12.88 to 13.00   65.07 to 62.87
Static IR drop (%)                          0.043 to 0.038   0.183 to 0.178
Placed cells                                27,144 to 22,151 31,936 to 20,572
Cell area (um2)                             398,489 to       455,458 to
                                            342,960          327,205
Mutants, all and control                    29/30, 18/20     27/30, 19/20
=========================================== ================ ================

The partition's worst setup ends are the read selects decoded from its
pins (+0.413 ns, ``rb_addr[8]`` to ``u_registers.read_select[4]``, within
the 3.4 ns that the north input budget leaves it), the capture buffer's
SRAM enable (+0.430 ns) and the tuning loop's CORDIC (+0.432 ns). At 1.0
the worst was the read-back multiplexer at +0.869 ns with every other path
further off, and setup repair now gives slack beyond its target back for
area, so the paths end nearer it. Hold repair now pads only the ends that
miss its margin of 0.03 ns, which leaves the partition at +0.042 ns.

The surviving mutants: in the partition the capture buffer's SRAM enable
held at 1 (all), and the calibration table's SRAM enable held at 1 and a
CORDIC busy flag held at 1 (control), as at 1.0; at the top the request
synchronizer's first stage without reset and a partial product's low bit
inverted, as at 1.0, a clock gate's clock inverted at the program setpoint
path's gain registers (which then load half a cycle early with the same
values, read by nothing at that edge), and the CORDIC busy flag (control).
The partition's read selects ignoring the write flag, which survived a run
of the first read stage, were not drawn in this run; ``make
check-readback`` fails on them.

The own checks, from the same log::

    SCAN PASS (both levels, 2 + 11 chains), RESET PASS (both levels)
    flat: func slow setup worst slack 0.346 ns, 0 violating endpoints
    flat: capture fast hold worst slack 0.078 ns, 0 violating endpoints
    hold share: cavity: 57 hold buffers, 415 um2, 0.12% of 342960 um2 of cells, within the limit of 10%
    hold share: anhinga: 340 hold buffers, 2562 um2, 0.78% of 327205 um2 of cells, within the limit of 10%
    check_spef_nets: PASS
    PASS antenna: 0 markers in 31 rules on anhinga
    build/cavity/final.v: 22155 cells (2359 flops, 67 clock gates, 4 macros) of 47 kinds, ..., 0 cells without load
    build/anhinga/final.v: 20578 cells (2522 flops, 26 clock gates, 6 macros) of 46 kinds, ..., 0 cells without load
    floorplan check of cavity: PASS (0 misses), starting utilization 49.68 %
    floorplan check of anhinga: PASS (0 misses)
    FIGURE image_ripple_pct_worst 0.3786 (sweep), 0.5237 (table at 0.998), 0.3786 (offset), 0.9841 (second harmonic)
    package: 27 files in the manifest of build dc0246a
    package: PASS

The pins that the chip sees were compared with those of release 1.0's
build (990a46d) by hand: the south pin list that ``scripts/south_pins.py``
writes from each top's routed DEF is the same file byte for byte (189 pins,
and the hand-off's copy equals it), the PINS sections of both levels' final
DEF agree in every pin's name, direction, layer, shape and place (310 at the
top, 235 in the partition), and so do the pins of the partition's LEF.

The routed layouts have these SHA-256 prefixes: partition ``final.def``
2e28cf5c, ``final.v`` 52dd7d34; top ``final.def`` dc32e7d3, ``final.v``
d275d036.

``signoff run signoff/NAME.toml --release -j 14`` then ran on the same
build, the partition first::

    SIGNOFF PASS cavity: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anhinga: 31 passed; not applicable: frozen, rebuilt, faults

They took 355 s and 482 s.

``.ci/run`` on a clean clone of dc0246a, with an empty home and
``CI=true``, passed in 522 s, and on one of 5246121, which holds these
records, in 451 s.

A run at c81d3fa, before it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make signoff`` of this work ran at c81d3fa, whose partition
decoded its read selects from its input registers and answered a register
read one edge later than 1.0. Its partition failed one check::

    FAIL  gatesim      20 of 22 items passed, 379 s
        fail synth/test=reset_core: fails from seed3: BENCH FAIL [reset_core] core cycle 68 ...:
            read of 4001 returned 00000000, model held 00000002 (compared under ffffffff)

The testbench's step "a request already pending when the reset starts"
reads CONTROL across a core reset. With the added cycle, the reset fell
before the acknowledge, so the port performed the read again after the
reset and got CONTROL's reset value, where 1.0 had answered before it. The
bench check on the RTL passed; the gate-level runs start every register
from a drawn state, and only seed 3 of the three seeds met the case. a1a7cef decodes the selects from
the pins, which removes the cycle; sign-off's gate-level runs then passed
all 22 items on the partition's netlists of that commit. The run was
stopped while the top's sign-off ran, and its own checks were not run.

Sixth run, 817b8b4, release 1.2
--------------------------------

Release 1.2 adds the ``REVISION`` register with its revision cells, 20
spare clusters a level, the partition's clock tree of drive 4 and 8, and
the metal-only change stage with its trial (``runs/spare_cells.rst``,
``runs/metal_eco.rst``). ``make signoff`` ran in a fresh clone of 817b8b4
with an empty ``build`` folder, an empty home and ``SIGNOFF_JOBS=10``. The
clone stood in a cache folder away from the project's lock, so sign-off
found no lock and gave ``lock`` as not applicable; ``signoff lock`` passes
in the working copy. It ended with exit 0 after 4,040 s::

    SIGNOFF PASS cavity: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS anhinga: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS cavity-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS anhinga-eco: 30 passed; not applicable: lock, rebuilt, faults, record

The sign-off DRC took 493 s for the partition and 1,014 s for the top, with
the extra rules, and as long again for the trial's levels. Sign-off's
figures against release 1.1's run:

=========================================== ================ ================
Figure                                      cavity           anhinga
=========================================== ================ ================
Setup slack, slow corner (ns)               +0.413 to +0.749 +0.846 to +0.322
Hold slack, worst mode and corner (ns)      +0.042 to +0.061 +0.078 to +0.087
Power, typical corner (mW)                  13.00 to 12.65   62.87 to 61.03
Static IR drop (%)                          0.038 to 0.038   0.178 to 0.173
Placed cells                                22,151 to 22,791 20,572 to 21,114
Cell area (um2)                             342,960 to       327,205 to
                                            351,036          332,463
Mutants, all and control                    29/30, 18/20     27/30, 19/20
=========================================== ================ ================

The top's worst setup path runs from ``frame_phase[2]`` to
``u_program_setpoint.g_shared.u_multiplier.high_partial[25]`` through 28
cells, in the middle of the strip where the spare clusters now take rows
(``runs/spare_cells.rst``). The trial's levels read the release's slacks
and power to the picosecond and microwatt, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0,
``nets_rerouted`` 10 in the partition and 4 at the top, and every frozen
item passing (ports, base layers, pins, pin order, outline, and Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 with 0 changes). The
surviving mutants are those of release 1.1.

The own checks, from the same log::

    SCAN PASS (both levels), RESET PASS (both levels)
    flat: func slow setup worst slack 0.258 ns, 0 violating endpoints
    flat: func fast hold worst slack 0.087 ns, 0 violating endpoints
    hold share: cavity: 93 hold buffers, 733 um2, 0.21% of 351036 um2 of cells, within the limit of 10%
    hold share: anhinga: 514 hold buffers, 4053 um2, 1.22% of 332463 um2 of cells, within the limit of 10%
    check_spef_nets: PASS
    PASS antenna: 0 markers in 31 rules on anhinga
    build/cavity/final.v: 22795 cells (2400 flops, 67 clock gates, 4 macros) of 44 kinds, ..., 344 cells without load (320 spare, 24 revision)
    build/anhinga/final.v: 21120 cells (2563 flops, 26 clock gates, 6 macros) of 48 kinds, ..., 344 cells without load (320 spare, 24 revision)
    build/eco/trial/cavity/final.v: ..., 342 cells without load (318 spare, 24 revision)
    floorplan check of cavity: PASS (0 misses), starting utilization 49.68 %
    floorplan check of anhinga: PASS (0 misses)
    spares: 20 clusters, 420 cells, 760 inputs tied, 5878.7 um2, 1.67 % of 351036 um2 of standard cells
    reach: 2360 registers, the farthest u_cic.g_channel[0].comb1[16]$_DFF_PN0_ at 226.7 um from cluster 16
    spares: 20 clusters, 420 cells, 760 inputs tied, 5878.7 um2, 1.77 % of 332463 um2 of standard cells
    reach: 2523 registers, the farthest u_post_mortem.held_sum_q[11]$_DFF_PP0_ at 231.9 um from cluster 08
    REVISION PASS (final netlists of both levels)
    FIGURE image_ripple_pct_worst 0.3786 (sweep), 0.5237 (table at 0.998), 0.3786 (offset), 0.9841 (second harmonic)
    package: 27 files in the manifest of build 817b8b4
    DEF comparison refuses the Metal5 wire taken off an untouched net as expected

The pins that the chip sees were compared with those of release 1.1's
layout, rebuilt from a clean checkout of dc0246a with its recorded
checksums: the south pin list that ``scripts/south_pins.py`` writes is the
same file byte for byte, the PINS sections of both levels' final DEF are
the same bytes, and so are the pin and obstruction sections of both levels'
LEF once the ``ANTENNA`` lines are left out. Those lines give each pin's
gate, diffusion and metal areas behind it, which follow the new wiring, so
the LEF files as a whole differ.

The routed layouts have these SHA-256 prefixes: partition ``final.def``
2a59e3ae, ``final.v`` 1cf3927c; top ``final.def`` 32504b8a, ``final.v``
b4b80bb6; the trial's ``final.def`` 8e71055d (partition) and d899b003 (top).
In the same session release 1.1 (dc0246a) and release 1.0 (10cd2a0) were
built again from clean checkouts and gave their recorded ``final.def``
checksums at both levels (2e28cf5c and dc32e7d3, d7a3ee85 and b4b02655).

``signoff run signoff/NAME.toml --release -j 14`` then ran on the same
build, moved into a folder beside the lock, the partition first::

    SIGNOFF PASS cavity: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anhinga: 31 passed; not applicable: frozen, rebuilt, faults

They took 255 s and 343 s, and ``lock`` passed in both.

``.ci/run`` on a clean clone of 817b8b4, with an empty home and
``CI=true``, passed in 337 s, and on one of 6246c63, which holds these
records, in 308 s.

Seventh run, 026a106, release 1.2.1
-----------------------------------

Release 1.2.1 is release 1.2 with the partition's saturation flag added by
a metal-only change (``runs/metal_eco.rst``). ``make signoff`` ran in a
fresh clone of 026a106 beside the project's lock, with an empty ``build``
folder, an empty home and ``SIGNOFF_JOBS=10``. It rebuilt release 1.2 from
817b8b4 with its recorded checksums, derived the patches again and found
them equal to ``eco/saturation``, built the change, signed both levels of it
off with ``--record`` and ran every own check, and ended with exit 0 after
2,447 s::

    SIGNOFF PASS cavity: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS anhinga: 31 passed; not applicable: rebuilt, faults, record

``lock`` and ``frozen`` passed at both levels: no cell added, removed,
resized or moved, 61 nets routed again in the partition and 4 at the top,
and the ports, base layers, pins, pin order, outline and Via4 to TopMetal2
as in release 1.2. The own checks on the change's folder passed: scan
shift (2 + 11 chains, the partition's two flag registers named off the
chains), reset, flat timing (setup +0.258 ns, hold +0.087 ns), hold share
(0.21% and 1.22%), SPEF nets, antennas (0 markers on the top's GDS), the
cells of both netlists (302 and 320 spare cells and 24 revision cells a
level without a load, by name), the hand-off package read back, REVISION
0x00010201 at both levels, the spares of both levels, the saturation flag
on the final netlists, and, on the rebuilt release, its floorplans, the
derived patches, the mask comparison (Metal1 to Metal4 and Via1 to Via3
alone at both levels) and the self-tests. The routed layouts of the change
have these SHA-256 prefixes: partition ``final.def`` 7ccdd57c, ``final.v``
6af77d32; top ``final.def`` d899b003, ``final.v`` 66d2b2d1.

A first run of the same target at c3e61fd passed both sign-off runs and
every other own check, and failed ``check-eco-patch``: a clean rebuild of
release 1.2 holds no slow-corner extraction of its final layouts, which the
derivation reads. 66125f7 has the rebuild make it. A second run, at
66125f7, passed both sign-off runs and every own check but
``check-eco-masks`` and its self-test: the path of the kit's layer map was
expanded before the flow's include had set the flow's home, and read
``/platforms/...``. 026a106 expands it where it is used, and the run above
passed.

``signoff run signoff/NAME.toml --release -j 14`` then ran on the same
build, the partition first::

    SIGNOFF PASS cavity: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anhinga: 32 passed; not applicable: rebuilt, faults

They took 308 s and 320 s, and ``lock`` and ``frozen`` passed in both.
The top's run, check by check (the partition's differs in the counts of
items and has ``levels`` not applicable)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  parasitics   3 of 3 items passed, 46 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  crossings    13 of 13 items passed, 49 s
    PASS  corners      15 of 15 items passed, 50 s
    PASS  electrical   28 of 28 items passed, 51 s
    PASS  slack        72 of 72 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  clocks       24 of 24 items passed, 74 s
    PASS  constrained  26 of 26 items passed, 75 s
    PASS  exceptions   3 of 3 items passed, 76 s
    PASS  sdc          30 of 30 items passed, 78 s
    PASS  frozen       11 of 11 items passed, 85 s
    PASS  macros       11 of 11 items passed, 111 s
    PASS  coverage     5 of 5 items passed, 115 s
    PASS  gatesim      24 of 24 items passed, 148 s
    PASS  power        4 of 4 items passed, 200 s
    PASS  routing      6 of 6 items passed, 223 s
    PASS  ir           2 of 2 items passed, 233 s
    PASS  rtl          7 of 7 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 265 s
    PASS  lvs          11 of 11 items passed, 314 s
    PASS  drc          3 of 3 items passed, 316 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s

Its ``frozen`` items were ports, base layers, pins, pin order, outline and
each of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, all with 0
changes, at both levels.

``.ci/run`` on a clean clone of 026a106, with an empty home and
``CI=true``, passed in 321 s, and on one of a2820d1, which holds these
records, in 333 s.

Releases 1.0 and 1.1 stay buildable: in the same session ``make
final-cavity final-anhinga`` in clean checkouts of 10cd2a0 and dc0246a,
with an empty home, ended with exit 0 after 146 s and 113 s and gave the
recorded ``final.def`` checksums of both levels (1.0: partition d7a3ee85,
top b4b02655; 1.1: 2e28cf5c and dc32e7d3). Release 1.2 was rebuilt by the
run above and held to ``eco/release-1.2.sha256``. The layout pictures in
``doc/images``, drawn again from the change's routed DEFs of this run, are
byte for byte those committed.

Eighth run, b23bcc8, release 1.2.1 with both flags
---------------------------------------------------

Release 1.2.1 is release 1.2 with both saturation flags added by a
metal-only change; the first build, 026a106 (Seventh run), had the
partition's alone and is withdrawn (``runs/metal_eco.rst``, The top's
flag). ``make signoff`` ran in a fresh clone of b23bcc8 beside the
project's lock, with an empty ``build`` folder, an empty home and
``SIGNOFF_JOBS=10``. It rebuilt release 1.2 from 817b8b4 with its recorded
checksums, derived the patches again and found them equal to
``eco/saturation``, built the change, signed both levels of it off with
``--record`` and ran every own check, and ended with exit 0 after
2,539 s::

    SIGNOFF PASS cavity: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS anhinga: 31 passed; not applicable: rebuilt, faults, record

``lock`` and ``frozen`` passed at both levels: no cell added, removed,
resized or moved, 61 nets routed again in the partition and 100 at the
top, and the ports, base layers, pins, pin order, outline and Via4 to
TopMetal2 as in release 1.2. The partition's layout is that of the first
build, byte for byte. The own checks on the change's folder passed: scan
shift (2 + 11 chains, with the partition's two and the top's five flag
registers named off the chains), reset, flat timing (setup +0.236 ns,
hold +0.087 ns), hold share (0.21% and 1.22%), SPEF nets, antennas (0
markers on the top's GDS), the cells of both netlists (302 and 289 spare
cells and 24 revision cells a level without a load, by name), the hand-off
package read back, REVISION 0x00010201 at both levels, the spares of both
levels (210 stuck-at faults of the top's 31 change cells outside the
chains' reach, 0.152% of the top's 138,200), both flags on the final
netlists, and, on the rebuilt release, its floorplans, the derived
patches, the mask comparison (Metal1 to Metal4 and Via1 to Via3 alone at
both levels) and the self-tests, the flag test failing on all 75 reads of
release 1.2 that expect a flag set. The routed layouts of the change have
these SHA-256 prefixes: partition ``final.def`` 7ccdd57c, ``final.v``
6af77d32; top ``final.def`` 48fada5b, ``final.v`` 76277851.

Against the first build, the top's setup slack rose from +0.322 to +0.343
ns and its power from 61.10 to 61.15 mW. The worst setup path ends at a
register of the program setpoint's multiplier below
``clknet_10_9__f_core_clk``, which the change loads with two flops, so
its capture edge comes later. Flat timing fell from +0.258 to +0.236 ns,
on the path into the D Q register, whose clock net lies two buffers above
the datapath's leaves.

``signoff run signoff/NAME.toml --release -j 14`` then ran on the same
build, the partition first::

    SIGNOFF PASS cavity: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anhinga: 32 passed; not applicable: rebuilt, faults

They took 282 s and 335 s, and ``lock`` and ``frozen`` passed in both. The
top's run, check by check::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  crossings    13 of 13 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 51 s
    PASS  electrical   28 of 28 items passed, 55 s
    PASS  slack        72 of 72 items passed, 56 s
    PASS  corners      15 of 15 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  clocks       24 of 24 items passed, 78 s
    PASS  constrained  26 of 26 items passed, 78 s
    PASS  exceptions   3 of 3 items passed, 80 s
    PASS  sdc          30 of 30 items passed, 83 s
    PASS  frozen       11 of 11 items passed, 85 s
    PASS  coverage     5 of 5 items passed, 87 s
    PASS  macros       11 of 11 items passed, 90 s
    PASS  gatesim      24 of 24 items passed, 157 s
    PASS  power        4 of 4 items passed, 208 s
    PASS  routing      6 of 6 items passed, 231 s
    PASS  ir           2 of 2 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 281 s
    PASS  rtl          7 of 7 items passed, 294 s
    PASS  lvs          11 of 11 items passed, 331 s
    PASS  drc          3 of 3 items passed, 333 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s

``.ci/run`` on a clean clone of b23bcc8, with an empty home and
``CI=true``, passed in 314 s, and on one of 65a5dea, which holds these
records, in 333 s. In the same session ``make final-cavity final-anhinga``
in clean checkouts of 10cd2a0 (release 1.0) and dc0246a (release 1.1),
with an empty home, ended with exit 0 after 145 s and 102 s and gave the
recorded ``final.def`` checksums of both levels (d7a3ee85 and b4b02655;
2e28cf5c and dc32e7d3). The top's picture in ``doc/images`` was drawn
from the change's routed DEF of a build whose ``final.def`` has the
checksum of this run's.

Ninth run, b65bf35, release 1.3
-------------------------------

Release 1.3 builds both levels from the RTL at 125 MHz. ``make signoff``
ran in a fresh clone of b65bf35 beside the project's lock, with an empty
``build`` folder, an empty home, ``FLOW_THREADS=8`` and
``SIGNOFF_JOBS=12``. The build to GDS with the hand-off package took 160 s,
and the sign-off runs with ``--record`` and every own check took 2,700 s
more, and the target ended without a failed step::

    SIGNOFF PASS cavity: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS anhinga: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC ran the kit's extra rules and took 975 s. The own checks all
passed: scan shift through 2 + 11 chains with every register but the 88
spare flops on them, reset from unknown at both levels, flat timing in
every mode and corner (setup +0.343 ns, hold +0.076 ns, the reset's
assertion into the SRAM enables +1.144 ns), the hold share (0.36% and
0.17%), the SPEF nets, antennas (0 markers on the top's GDS), the cells of
both netlists, the floorplans, the image check with the harmonic in 32
phases and its gain table, the hand-off package read back, ``REVISION``
0x00010300 on the final netlists, both flags on the final netlists, the
spares of both levels (every spare unused), ``timing-115`` (every level,
mode and corner at 8.695 ns, worst setup +1.038 ns and hold +0.041 ns),
the spare grid's control (0.057 ns, bound 0.10 ns), the model's flags edge
by edge and the step at exact tones (114, 40 and 42 frames). The routed
layouts have these SHA-256 prefixes: partition ``final.def`` 89cd252e,
``final.v`` 17a2df90; top ``final.def`` 5f1ceb0d, ``final.v`` 26787261.

``signoff run --release`` then ran on the same build, the partition first,
with ``-j 14``. As at every release of over 10,000 cells, it leaves out the
deck's extra rules, which the ``--record`` run had passed::

    SIGNOFF PASS cavity: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS anhinga: 31 passed; not applicable: frozen, rebuilt, faults

They took 359 s and 488 s.

In the same session ``make final-cavity final-anhinga`` in clean
checkouts of 10cd2a0 (release 1.0) and dc0246a (release 1.1), and ``make
release-base metal-eco-anhinga`` in one of b23bcc8 (release 1.2.1), with an
empty home and four threads, ended with exit 0 after 188, 123 and 244 s
and gave the recorded ``final.def`` checksums: d7a3ee85 and b4b02655,
2e28cf5c and dc32e7d3, release 1.2 rebuilt inside 1.2.1's build with
2a59e3ae and 32504b8a, and the change with 7ccdd57c and 48fada5b.

Not run or not covered
----------------------

* ``signoff run --release`` was not run on the layouts of bdcbdca and
  2a35bff, where the pending row failed it.
* The flat timing check reads the flow's SPEFs, not sign-off's.
* The top's ``parasitics`` item was open on the layout of bdcbdca and
  2a35bff and passes on that of 10cd2a0 (``route_order.rst``).
