Releases
========

A release of Anhinga-LLRF is named by its commit. Tags do not travel with
the repository as it lands, so the table below is the record.

======= ======== ========== =====================================================
Release Commit   Date       Figures from
======= ======== ========== =====================================================
1.0     10cd2a0  2026-12-21 ``make signoff`` from a clean checkout of 10cd2a0
                            (``runs/closure.rst``, Third run), confirmed at
                            990a46d on a replaced machine (Fourth run)
1.1     dc0246a  2026-12-21 ``make signoff`` from a clean checkout of dc0246a
                            (``runs/closure.rst``, Fifth run)
1.2     817b8b4  2026-12-21 ``make signoff`` from a clean checkout of 817b8b4
                            (``runs/closure.rst``, Sixth run)
1.2.1   b23bcc8  2026-12-22 ``make signoff`` from a clean checkout of b23bcc8
                            (``runs/closure.rst``, Eighth run). Its first
                            build, 026a106 (Seventh run), had the partition's
                            flag alone and is withdrawn
1.3     b65bf35  2026-12-22 ``make signoff`` from a clean checkout of b65bf35
                            (``runs/closure.rst``, Ninth run)
======= ======== ========== =====================================================

To rebuild a release, check out its commit into a clean folder and run
``make signoff`` there, with the kit and the tools at the versions that
``tools/README.rst`` of that commit names. Release 1.0, for example::

    git clone <repository> anhinga-1.0
    cd anhinga-1.0
    git checkout 10cd2a0
    make signoff

The commits after a release that change only documents, records and scripts
that ``make signoff`` does not run leave its build as it was. ``make signoff`` at
990a46d rebuilt release 1.0 with the same layout checksums
(``runs/closure.rst``, Fourth run).

Release 1.3
-----------

Release 1.3 is commit b65bf35, an all-layer build of both levels with
``core_clk`` at 125 MHz (8.000 ns). It keeps release 1.2.1's outlines,
pins, pin order, partition positions, SRAMs and function, both saturation
flags included, and every other budget in ns: the south ports' 3.1 ns, the
register port's 9 ns at 50 MHz, scan at 25 MHz, 0.26 ns of setup and 0.05
ns of hold uncertainty and 5% OCV. It changes:

* the core clock's period in the constraints of both levels, and with it
  the scan ports' functional budget of half a period (4.0 ns);
* ``REVISION`` minor 3, so both levels read 0x00010300 from their revision
  cells; no other RTL change;
* the saturation flags, which release 1.2.1 built on spare cells, now laid
  out from the RTL with every other register and on the scan chains;
* the top's hold repair, which no longer runs at global routing and gives
  the SRAM pins the clock's own margin after routing, so the top places 76
  hold buffers where release 1.2 placed 514;
* one spare cluster in each of the sum loop's I and Q datapaths at the top,
  beside the grid of 20 clusters, with every spare cell unused;
* the reference model, whose flags clear at the edge where the clearing
  write lands (design review row R32), and which loses a register write
  acknowledged in the last cycles of a core reset, as the RTL does (R37).

Every mask differs from release 1.2.1's, since both levels were placed and
routed again. To rebuild release 1.3, run ``make signoff`` in a clean
checkout of b65bf35 beside the project's lock. It synthesizes and lays out
both levels from the RTL into ``build/cavity`` and ``build/anhinga``, writes
the hand-off package into ``build/handoff``, signs off the partition and
then the top with ``--record``, and runs every own check.

============ ================================================ =================
Level        Run                                              Verdict
============ ================================================ =================
cavity       ``signoff run signoff/cavity.toml --record``     SIGNOFF PASS (29)
             in ``make signoff``
anhinga      ``signoff run signoff/anhinga.toml --record``    SIGNOFF PASS (30)
             in ``make signoff``
cavity       ``signoff run signoff/cavity.toml --release``    SIGNOFF PASS (30)
anhinga      ``signoff run signoff/anhinga.toml --release``   SIGNOFF PASS (31)
============ ================================================ =================

=========================================== ================ ================
Figure, release 1.2.1 to 1.3                cavity           anhinga
=========================================== ================ ================
Period of core_clk (ns)                     8.695 to 8.000   8.695 to 8.000
Setup slack, slow corner (ns)               +0.753 to +0.433 +0.343 to +0.623
Hold slack, worst mode and corner (ns)      +0.061 to +0.041 +0.087 to +0.076
Power, typical corner (mW)                  12.67 to 13.71   61.15 to 66.32
Static IR drop, worst rail                  0.038% to 0.055% 0.173% to 0.236%
Cells after synthesis                       19,274 to 19,624 15,505 to 15,635
Cell area (um2)                             351,036 to       332,463 to
                                            351,410          333,150
Hold buffers                                92 to 164        514 to 76
=========================================== ================ ================

Timing at 115 MHz
~~~~~~~~~~~~~~~~~

``make timing-115`` times release 1.3's routed layouts of both levels and
the flat design at 8.695 ns, with the release's constraints in every mode
and only the functional period of ``core_clk`` changed. It reads the
hand-off netlists and the flow's SPEF files, and the top alone reads the
partition's LEF and timing views, as sign-off times it. Slack in ns, from
the run in ``make signoff`` of b65bf35:

========= ======= ====== ========= ======= =========================
Level     Mode    Corner Setup     Hold    Note
========= ======= ====== ========= ======= =========================
cavity    func    slow   +1.038    +0.236
anhinga   func    slow   +1.239    +0.267
flat      func    slow   +1.038    +0.267  reset assertion +1.839
cavity    func    fast   +1.913    +0.041
anhinga   func    fast   +3.208    +0.100
flat      func    fast   +3.235    +0.076  reset assertion +5.851
cavity    shift   slow   +27.660   +0.236
anhinga   shift   slow   +23.283   +0.243
flat      shift   slow   +23.364   +0.243
cavity    shift   fast   +28.867   +0.041
anhinga   shift   fast   +27.215   +0.076
flat      shift   fast   +27.231   +0.076
========= ======= ====== ========= ======= =========================

The capture mode reads as the shift mode, since both run at 40 ns and only
the functional period changed. Every row passes. The figures rest on the
flow's extraction, not sign-off's, which read setup about 0.09 ns higher at
8.000 ns on the same layouts.

Release 1.3 is also the base of the metal-only stage: ``make
release-base`` rebuilds it from b65bf35 and holds it to
``eco/release-1.3.sha256``. A revision-only change on it (``eco/revision1``,
metal revision 1 at both levels, ``REVISION`` 0x00010301) passed sign-off
with the ``[frozen]`` configurations at both levels (``runs/metal_eco.rst``,
Release 1.3: metal revision 1). It is not released.

What 1.3 leaves open:

* The locked testbench's ``table_reset`` uses core resets shorter than the
  specification's minimum and fails at core periods near 8 ns other than
  exactly 8.000 ns (design review row R38).
* A second harmonic of 0.5% breaks the image ripple limit in some phases;
  the limit holds up to 0.40% (R39).
* The other open items of the README, What is open.

Release 1.2.1
-------------

Release 1.2.1 is commit b23bcc8, a metal-only change of release 1.2. It
adds the saturation flags (Specification, Saturation flags). Bit 2 of each
cavity's ``STATUS``, ``drive_sat``, is set whenever the upconverter clips a
drive sample, and bit 3 of the top's ``STATUS``, ``loop_sat``, one edge
after a loop update at which the integrator or D saturated, for I or Q.
Each is cleared by a write of 1 to its bit. The change raises the metal
revision to 1 at both levels, so both read ``REVISION`` 0x00010201, and
keeps ``ID``. Every cell, the base layers, the pins, their order, the
outline, Metal5 and above, the LEF pins and the south pin list are release
1.2's. The masks that change, from a comparison of each level's GDS with
release 1.2's, are Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3, at
the partition and at the top (whose GDS holds the partition's).

The first build of 1.2.1, 026a106, had ``drive_sat`` alone and already read
0x00010201 at both levels, so software cannot tell its top from this
release's. It is withdrawn, and its top must not go to masks (design
review row R34). Its partition is this release's, with the same layout
checksums (``final.def`` 7ccdd57c, ``final.v`` 6af77d32).

To rebuild release 1.2.1, run ``make signoff`` in a clean checkout of
b23bcc8. It rebuilds release 1.2 from 817b8b4 inside its build folder and
holds the final DEF and netlists of both levels to the checksums recorded
in ``eco/release-1.2.sha256``, derives the patches again and compares them
with ``eco/saturation``, builds the change with ``make metal-eco-anhinga``
into ``build/eco/saturation``, and signs both levels off with the
``[frozen]`` section against release 1.2's layout. The hand-off views of
the change are its ``final.gds``, ``final.v``, LEF, Liberty and SPEF there.

``make signoff`` ran from a clean checkout of b23bcc8 beside the project's
lock (``runs/closure.rst``, Eighth run), and ``signoff run --release``
then ran on the same build at both levels:

============ ================================================ =================
Level        Run                                              Verdict
============ ================================================ =================
cavity       ``signoff run signoff/cavity.toml --record``     SIGNOFF PASS (30)
             in ``make signoff``
anhinga      ``signoff run signoff/anhinga.toml --record``    SIGNOFF PASS (31)
             in ``make signoff``
cavity       ``signoff run signoff/cavity.toml --release``    SIGNOFF PASS (31)
anhinga      ``signoff run signoff/anhinga.toml --release``   SIGNOFF PASS (32)
============ ================================================ =================

Every own check of ``make signoff`` passed as well, and ``signoff/pending``
is empty. What 1.2.1 changes against 1.2, both from their ``make signoff``
runs:

=========================================== ================ ================
Figure                                      cavity           anhinga
=========================================== ================ ================
Cells added, removed, resized, moved        0                0
Nets routed again                           61               100
Spare cells in use                          18 of 420        31 of 420
Setup slack, slow corner (ns)               +0.749 to +0.753 +0.322 to +0.343
Hold slack, worst mode and corner (ns)      +0.061 to +0.061 +0.087 to +0.087
Power, typical corner (mW)                  12.65 to 12.67   61.03 to 61.15
Static IR drop, worst rail                  0.038% to 0.038% 0.173% to 0.173%
=========================================== ================ ================

Flat timing of the whole design falls from +0.258 to +0.236 ns of setup,
on the path from ``u_sum_loop.u_multiplier_q.product[9]`` into the D Q
register (``spare_c06_sdfrbpq_0``), whose clock net lies two buffers above
the datapath's leaves, and stays at +0.087 ns of hold. The partition's
power rises by 0.02 mW: its two new registers take the clock at every
edge, and the flag's gates switch with the register accesses. The top
counts four partitions, which bring 0.08 mW, and its own
five new registers and their gates 0.04 mW. The partition's setup slack
moves by 0.004 ns with the wiring routed again near the new cells. The
top's rises by 0.021 ns: its worst path ends at a register of the program
setpoint's multiplier below ``clknet_10_9__f_core_clk``, and the two
flops that the change adds to that clock net delay its capture edge.

What 1.2.1 leaves open:

* The registers of both flags are off the scan chains, so scan does not
  reach them or their gates (110 stuck-at faults in the partition, 210 at
  the top).
* The model clears a flag when the locked testbench sees the clearing
  write acknowledged, not at the edge at which it lands (design review
  row R32).
* Three of the top's flag registers are clocked up to 0.7 ns early, from
  nets above the datapath's leaves (design review, The top's flag).
* The open items of release 1.2 below still hold.

Release 1.2
-----------

Release 1.2 is commit 817b8b4. It holds the block of release 1.1 with the
same outlines, pins, clocks, modes, LEF pins and south pin list, so it
drops into the chip where 1.1 stands, and every pin behaves as at 1.1. It
is ready for a functional change after the masks are made:

* A read-only ``REVISION`` register at both levels (top address 0x0013,
  offset 0x00D in each cavity) gives the release and the metal revision of
  its level, and reads 0x00010200. Each of its 24 bits comes from a
  revision cell, a tie-high and a tie-low cell side by side, whose value a
  change of the wiring sets (Specification, Identification and revision).
  ``ID`` keeps its value and names the register map.
* Each level holds 20 clusters of spare cells, 420 cells and 5,879 um2, with
  every register within 300 um of a cluster (``doc/floorplan.rst``, Spare
  cells). Their inputs and clock pins are tied, their outputs open, and
  they are off the scan chains and the clock tree.
* ``make metal-eco-LEVEL ECO=NAME`` applies a patch to the release's routed
  layout and reroutes only the nets it touches on Metal1 to Metal4, and
  ``signoff/cavity_eco.toml`` and ``signoff/anhinga_eco.toml`` sign the
  change off with a frozen check against the release. The trial patch in
  ``eco/trial`` sets the metal revision to 1 at both levels and passes a
  partition net through two spare inverters (``runs/metal_eco.rst``). It is
  not a release.
* The partition's clock tree takes buffers of drive 4 and 8 below its root,
  which lowers its power (``runs/spare_cells.rst``).
* The floorplan check holds the partition's start within a point of the
  49.68% recorded for its frozen outline.

``make signoff`` ran from a clean checkout of 817b8b4 (``runs/closure.rst``,
Sixth run), and ``signoff run --release`` then ran on the same build at
both levels:

============ ================================================ =================
Level        Run                                              Verdict
============ ================================================ =================
cavity       ``signoff run signoff/cavity.toml --record``     SIGNOFF PASS (28)
             in ``make signoff``
anhinga      ``signoff run signoff/anhinga.toml --record``    SIGNOFF PASS (29)
             in ``make signoff``
cavity-eco   ``signoff run signoff/cavity_eco.toml --record`` SIGNOFF PASS (29)
             in ``make signoff``, the trial
anhinga-eco  ``signoff run signoff/anhinga_eco.toml           SIGNOFF PASS (30)
             --record`` in ``make signoff``, the trial
cavity       ``signoff run signoff/cavity.toml --release``    SIGNOFF PASS (30)
anhinga      ``signoff run signoff/anhinga.toml --release``   SIGNOFF PASS (31)
============ ================================================ =================

The clean checkout stood apart from the project's lock, so the runs of
``make signoff`` found no lock to compare and give ``lock`` as not
applicable. ``signoff lock`` passes in the working copy, and the release
runs ran in a checkout beside the lock. Every own check of ``make signoff``
passed as well, and ``signoff/pending`` is empty.

What 1.2 changes against 1.1, both from their ``make signoff`` runs:

=========================================== ================ ================
Figure                                      cavity           anhinga
=========================================== ================ ================
Cells after synthesis                       19,185 to 19,336 15,282 to 15,295
Standard cells in the final layout          22,151 to 22,791 20,572 to 21,114
Standard-cell area in the final layout      342,960 to       327,205 to
(um2)                                       351,036 (+2.4%)  332,463 (+1.6%)
Spare and revision cells, area (um2)        6,227            6,227
Hold buffers                                57 to 93         340 to 514
Power, typical corner (mW)                  13.00 to 12.65   62.87 to 61.03
Spare and revision cells' leakage           69 nW            69 nW
Setup slack, slow corner (ns)               +0.413 to +0.749 +0.846 to +0.322
Hold slack, worst mode and corner (ns)      +0.042 to +0.061 +0.078 to +0.087
Static IR drop, worst rail                  0.038% to 0.038% 0.178% to 0.173%
=========================================== ================ ================

Over the whole design the placed standard cells rise from 109,176 to
112,278 (+2.8%) and their area from 1,699,044 to 1,736,606 um2 (+2.2%)
(``runs/area.rst``). The top's power counts its four partitions.

What 1.2 leaves open:

* The top's setup slack falls from +0.846 to +0.322 ns, on the program
  setpoint path's shared multiplier in the middle of the strip, where the
  spare clusters now take rows. A build of the top on the new partition
  views without its own spares had +0.658 ns (``runs/spare_cells.rst``).
  Flat timing falls from +0.346 to +0.258 ns.
* The top places 514 hold buffers (1.22% of its cell area) against 340,
  mostly on the partitions' outputs, whose timing views changed with the
  partition.
* The trial leaves untried a spare flop joined to the clock tree, a change
  at the top that reaches into a partition, a cell retired by a change and
  a net with wiring above Metal4, which the stage refuses
  (``runs/metal_eco.rst``).
* The partition's start of 49.68% stays below the 53% at which its
  outline was drawn, and the open items of releases 1.1 and 1.0 below still
  hold, but for the partition's power, which is now under 1.0's.

Release 1.1
-----------

Release 1.1 is commit dc0246a. It holds the same block as release 1.0, with
the same outlines, pins, clocks, modes, LEF pins and south pin list, so it
drops into the chip where 1.0 stands. Every pin behaves cycle for cycle and
bit for bit as at 1.0, but that a read of the capture buffer, program table
or post-mortem buffer can be acknowledged one reg_clk cycle later. It
recovers area and power
(``runs/recovery.rst``):

* The image canceller and the calibration share one pair of multipliers, the
  tuning loop's two gain products one multiplier, and the program setpoint
  path all its products one multiplier, each across the frame of eight
  cycles (Anhinga-LLRF specification, the units' sections).
* Every input of the read-back multiplexers is a register, which took them
  off the worst setup paths of both levels (Specification, Register
  read-back). A capture buffer, program table or post-mortem read is
  answered one core cycle later (Interface, Read latency).
* The flow builds the SRAM clock pins 1.1 ns ahead of the registers, pads
  hold only where it misses, gives spare setup slack back for area, and
  repairs the scan enable's transitions. The constraints limit transitions
  to 0.87 ns on data and 0.35 ns on clocks.

``make signoff`` ran from a clean checkout of dc0246a, and
``signoff run --release`` then ran on the same build at both levels
(``runs/closure.rst``, Fifth run):

============ ============================================ =================
Level        Run                                          Verdict
============ ============================================ =================
cavity       ``signoff run signoff/cavity.toml --record`` SIGNOFF PASS (29)
             in ``make signoff``
anhinga      ``signoff run signoff/anhinga.toml           SIGNOFF PASS (30)
             --record`` in ``make signoff``
cavity       ``signoff run signoff/cavity.toml            SIGNOFF PASS (30)
             --release``
anhinga      ``signoff run signoff/anhinga.toml           SIGNOFF PASS (31)
             --release``
============ ============================================ =================

Every own check of ``make signoff`` passed as well (scan shift, reset from
an unknown state, flat timing in every mode and corner, the hold-buffer
share, the SPEF nets, antennas across the partitions' edges, the cells of
both levels, the floorplans, the image check and the hand-off read-back),
and ``signoff/pending`` is empty.

What 1.1 changes against 1.0, both from their ``make signoff`` runs:

=========================================== ================ ================
Figure                                      cavity           anhinga
=========================================== ================ ================
Cells after synthesis                       22,620 to 19,185 25,680 to 15,282
Standard cells in the final layout          27,140 to 22,151 31,930 to 20,572
Standard-cell area in the final layout      398,489 to       455,458 to
(um2)                                       342,960 (-13.9%) 327,205 (-28.2%)
Hold buffers                                1,636 to 57      1,468 to 340
Power, typical corner (mW)                  12.88 to 13.00   65.07 to 62.87
Setup slack, slow corner (ns)               +0.869 to +0.413 +0.890 to +0.846
Hold slack, worst mode and corner (ns)      +0.071 to +0.042 +0.073 to +0.078
Static IR drop, worst rail                  0.043% to 0.038% 0.183% to 0.178%
=========================================== ================ ================

Over the whole design (four partitions and the top) the placed standard
cells fall from 140,490 to 109,176 (-22.3%) and their area from 2,049,416
to 1,699,044 um2 (-17.1%), and the cells after synthesis from 116,160 to
92,022 (``runs/area.rst``). The top's power counts its four partitions.

What 1.1 leaves open:

* The partition uses 0.12 mW (0.9%) more at the typical corner than at 1.0.
  Its read stages (the capture buffer's 32 flops and the twelve register
  selects, clocked in every cycle) cost about 0.22 mW, which the shared
  multipliers and the tuning loop only partly make up, and the partition's
  clock tree came out between 3.83 and 4.32 mW in builds that differ only
  in those stages. Three builds were measured (``runs/recovery.rst``), and
  this release's is the best.
* The partition starts at 49.68% of its frozen outline, below the 53% at
  which it was drawn, and the floorplan check holds the start only to at
  most 53%.
* The setup slack of the partition and the hold slack of both levels are
  thinner than at 1.0, by design of the repair (``runs/recovery.rst``).
* The open items of release 1.0 below still hold. Global routing now ends
  with no gcell edge over its free tracks at either level, where 1.0's top
  had 36.


Release 1.0
-----------

Release 1.0 of Anhinga-LLRF is commit 10cd2a0, tagged ``v1.0`` in the working
copy where it was made. It holds the
block of the specification at a core clock of 115 MHz, the top ``anhinga``
with its four ``cavity`` partitions, closed on IHP SG13G2 with the approved
cell list. ``make signoff`` ran from a clean checkout of that commit, and
``signoff run --release`` then ran on the same build at both levels
(``runs/closure.rst``).

Contents
~~~~~~~~

The repository holds the RTL, the testbench, the constraints, the flow and
the documents. ``make handoff`` builds the package for the chip from a clean
checkout into ``build/handoff``, and ``make check-handoff`` reads it back:

* GDS, final scan-inserted netlist and LEF abstract of each level;
* Liberty views of each level at the slow, typical and fast corners;
* SPEF of each level at each corner, and the constraints of each mode
  (func, shift, capture);
* the approved-list report of each level, the south pin list, and a
  manifest with each file's size, SHA-256 and build.

None of these files is committed. :doc:`integration` describes the package
for the chip integrator, :doc:`interface` the register port and its map, and
:doc:`specification` the design.

Sign-off
~~~~~~~~

============ ============================================ =================
Level        Run                                          Verdict
============ ============================================ =================
cavity       ``signoff run signoff/cavity.toml --record`` SIGNOFF PASS (29)
             in ``make signoff``
anhinga      ``signoff run signoff/anhinga.toml           SIGNOFF PASS (30)
             --record`` in ``make signoff``
cavity       ``signoff run signoff/cavity.toml            SIGNOFF PASS (30)
             --release``
anhinga      ``signoff run signoff/anhinga.toml           SIGNOFF PASS (31)
             --release``
============ ============================================ =================

Every own check of ``make signoff`` passed as well, and ``signoff/pending``
is empty.

Main figures of the ``make signoff`` run at 10cd2a0:

================================== ================== ==================
Figure                             cavity             anhinga
================================== ================== ==================
Setup slack, slow corner           +0.869 ns          +0.890 ns
Hold slack, worst mode and corner  +0.071 ns          +0.073 ns
Static IR drop, worst rail         0.043%             0.183%
DRC markers, LVS                   0, clean           0, clean
Power, typical corner              12.9 mW            65.1 mW
Cells after synthesis              22,620             25,680
================================== ================== ==================

Loop latency is 33 cycles against 43, and the image ripple 0.38% at 2 MHz
against 1%. Every own check passed in the same run: scan shift, reset from
an unknown state, flat timing in every mode and corner, the hold-buffer
share, the SPEF nets, the cells of both levels, the floorplans, the image
check and the hand-off read-back.

What it leaves open
~~~~~~~~~~~~~~~~~~~

The README's list of open items holds at this release. In short:

* The image canceller needs NCO table words of magnitude 0.998 to 1, and the
  ripple limit holds for a second harmonic of the gap voltage up to 0.5%.
* The step-response bound holds for the testbench's cavities at R = 8.
* Timing before routing reads long, tightly coupled nets light, by up to
  0.6 ns at global routing; the repair after routing works on the same
  extraction as sign-off.
* Sign-off's DEF reader has cut a net of an earlier layout; this layout
  reads whole, but a new layout can meet the fault again.
* Six mutants survive, three at each level, and the testbench notes give for
  each why no test written from the specification sees it
  (``tb/README.rst``).
