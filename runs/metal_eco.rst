Metal-only change: the stage and its trial
==========================================

The stage ``make metal-eco-LEVEL ECO=NAME`` was first built on the routed
layouts of release 1.1 with patches that only swap the two inputs of a
NAND2, and then run with ``eco/trial`` on the build of f5e7ac9, whose
layouts are those of release 1.2 (817b8b4) and which holds
the spare cells and the revision cells of release 1.2 (scan-twin spare
flops with tied clock pins, a tie-high cell in each cluster) and the
partition's clock tree of drive 4 and 8. The trial sets the
metal revision to 1 at both levels and, in the partition, takes the carry
into ``u_cic.g_channel[1].integ2[23]`` through the two spare inverters of
cluster 17.

Why the stage routes in a scratch session
-----------------------------------------

The first form routed the touched nets in the release's database, as the
stock ECO does: ``global_route -start_incremental``, the edits, the wires
of the touched nets destroyed, ``global_route -end_incremental`` and
``detailed_route``. A swap on one NAND2 changed only its two nets. To see a
larger change, we destroyed the wires of 54 nets spread over the partition
and routed them again the same way. The DEF comparison then read::

    nets with other wiring: 25 ...
    items that differ by layer: Metal1 12, Metal2 275, Metal3 259, Metal4 71, Metal5 15, Via1 12, Via2 103, Via3 33, Via4 7
    FAIL net net14893 differs on Metal5

The router put two of the nets back on Metal5, with other wires than
before. It cannot be held below Metal5 for those nets alone, because its top
layer is one setting for every net, and with Metal4 as the top it routes
every net with Metal5 wire anew. The stage therefore turns every net that
the patch does not touch into a special net with fixed shapes, routes the
touched nets on Metal2 to Metal4, and splices their entries into the
release's DEF (``doc/floorplan.rst``, The metal-only change).

Two more faults showed on the way:

* With every other net held, the router found no way into the input of a
  spare inverter that stood where the release had a fill cell
  (``DRT-0073 No access point for spare_c00_inv_0/A``). A pin that was open
  in the release had no access kept for it, so the stage now routes again
  every net with a wire or via on Metal1 or Metal2 within 1 um of such a
  pin, unless it is a clock net or reaches above Metal4.
* The unused tie cell of a revision pair drives a net of its own without a
  load, where the plan expected no net, and the first form of
  ``revision metal`` refused the pair. It now moves that net to the other
  cell.

Sign-off's ``[frozen]`` section reads ``layers`` as the layers that must
not change. With Metal1 to Metal4 and Via1 to Via3 listed, the swap failed
``layer/Metal2`` and four more items, and with Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 listed it passed.

Results
-------

Each figure of the change is read from its own build in ``build/eco``.
Timing is the stage's report on the change's extraction, at the slow
corner for setup and the fast corner for hold, in ns. The release figures
come from the same reports on the release's ``9_eco``.

============================ ============== ============== ============== ==============
Figure                       Cavity, swap   Top, swap      Cavity, trial  Top, trial
                             on 1.1         on 1.1         on f5e7ac9     on f5e7ac9
============================ ============== ============== ============== ==============
Nets the patch touches       2              2              6              2
Neighbours routed again      0              0              5              3
Nets rerouted (sign-off)     2              not kept       10             4
Items changed by layer       M1 4, M2 45,   M1 6, M2 48,   M1 26, M2 163, M1 14, M2 102,
(start against result)       M3 36, M4 3,   M3 37, V1 6,   M3 164, M4 41, M3 84, M4 30,
                             V1 4, V2 17,   V2 18          V1 26, V2 61,  V1 14, V2 33,
                             V3 2                          V3 26          V3 16
Metal5, Via4 and above       unchanged      unchanged      unchanged      unchanged
Cells added, removed,        0              0              0              0
resized, moved
Router DRC (stage, sign-off) 0, 0           0, 0           0, 0           0, 0
Antenna violations           0              0              0              0
Setup WNS, release / change  0.415 / 0.415  not read /     0.748 / 0.748  0.321 / 0.321
                                            0.845
Hold WNS, release / change   0.040 / 0.040  not read /     0.060 / 0.060  0.087 / 0.087
                                            0.094
Stage alone, whole target    not timed,     not timed,     7 s, 33 s      8 s, 56 s
(seconds)                    40 s           58 s
============================ ============== ============== ============== ==============

The whole target includes the views, extraction, reports and GDS, and at
the top a pass over the partition's change that finds it up to date. The
stage gives the same DEF byte for byte when it runs again.

In the trial the carry's net ``_11584_`` has 7.029 ns of setup slack and
0.336 ns of hold slack in the release, and 6.911 and 0.376 ns through the
two inverters. The five neighbours in the partition moved by at most
0.011 ns of setup and 0.003 ns of hold, and the three at the top by at most
0.045 ns of setup and 0.008 ns of hold. The partition's LEF is the
release's pin by pin.

Sign-off ran ``--only frozen,routing,antenna,equiv,rtl`` on both trial
levels (``build/so_eco_cavity``, ``build/so_eco_anhinga``, about 4 minutes
each), and every item passed, with ``nets_rerouted`` of 10 and 4, every
cell figure 0 and no router violation. ``rtl`` left 256 of 7,923
(partition) and 113 of 8,830 (top) compare points on random cycles, the
shared multipliers' partial products. Earlier runs of the same trial on
the builds of 5a5f922 and f256df3, before the spare flops became scan twins
and before the partition's new clock tree, passed the same checks. On
5a5f922, as a control, ``equiv`` of the partition's change against the
release's netlist failed on ``u_registers.rb_rdata[0]`` alone, the read of
the metal bit that the trial sets. ``make metal-eco-check-cells`` passed on
both netlists of the change, with 318 spare cells without a load in the
partition, two fewer than the release's 320, and 320 at the top.

The whole sign-off of the trial
-------------------------------

``make signoff`` at 817b8b4 built the trial on the release's layouts and
ran sign-off whole on both of its levels (``runs/closure.rst``, Sixth
run)::

    SIGNOFF PASS cavity-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS anhinga-eco: 30 passed; not applicable: lock, rebuilt, faults, record

Bench, mutants, coverage and gate-level runs, equivalence with the RTL
built with the metal revisions of the patches, the RTL check, structure,
crossings, timing, power, IR drop, DRC with the top's extra rules, LVS, and
the top's levels check on the partition's trial all passed. The frozen
figures, against the release's final DEF of each level:

============================ ========== ==========
Figure                       cavity-eco anhinga-eco
============================ ========== ==========
Cells added                  0          0
Cells removed                0          0
Cells resized                0          0
Cells moved                  0          0
Nets rerouted                10         4
Frozen items (ports, base    11 of 11   11 of 11
layers, pins, pin order,     pass       pass
outline, Via4 and up)
Setup slack (ns), release    +0.749,    +0.322,
and change                   +0.749     +0.322
Hold slack (ns), release     +0.061,    +0.087,
and change                   +0.061     +0.087
Power, typical (mW),         12.650,    61.027,
release and change           12.651     61.028
============================ ========== ==========

The layers that changed are Metal1 to Metal4 and Via1 to Via3, as the
stage's comparison above gives them. ``lock`` was not applicable because the
clone stood away from the project's lock.

What the trial could not show
-----------------------------

The trial passes one net through two spare gates and moves revision bits.
It does not show:

* A spare flop joined to the clock. No spare flop is on the tree, so the
  trial neither adds a sink to a leaf net nor meets the hold of a path into
  such a flop, whose clock arrives with the leaf's latency. The rules for
  it are in ``doc/floorplan.rst`` (The metal-only change), untried.
* A change at the top that reaches into a partition. The partition's
  patch here is its own, and the top's touches only its revision cells, so
  a change whose cone crosses the partition's pins, which would need both
  patches to agree on a port's function, was not made.
* A cell left without a load by a change, which the rules tie and list,
  and a spare buffer that mends an antenna fault. The trial retires no cell
  and met no antenna fault.
* A net with wiring above Metal4. The stage refuses such a net, so a change
  that must touch one (about one partition net in fifteen) cannot be made
  metal-only within Metal1 to Metal4, and would need Metal5 opened in the
  frozen set.
* A spare flop spliced into a scan chain through its scan pins.
* The mapping of a synthesized cone onto the spare mix: the trial's patch
  was written by hand.
