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
Release 1.2.1 (below) has since joined seven spare flops to the clock and
the reset, derived its patches from the RTL by script, and tapped eight of
the top's nets with Metal5 wiring by branches, first run in their own
trial (Branch routing of tapped nets). What neither shows:

* A change at the top that reaches into a partition. The partition's
  patch is its own, and the top's touches only its revision cells, so a
  change whose cone crosses the partition's pins, which would need both
  patches to agree on a port's function, was not made.
* A cell left without a load by a change, which the rules tie and list,
  and a spare buffer that mends an antenna fault. No change retired a
  cell, and none met an antenna fault.
* A spare flop spliced into a scan chain through its scan pins.

Branch routing of tapped nets
-----------------------------

A spare flop that joins the design gains a clock, a reset and a data pin
on nets that must not lose their routing, and a clock leaf or a long data
net often has Metal5 wiring. The stage now keeps the release wiring of a
net that only gains pins and adds a branch to each new pin. We ran
``eco/branchtrial`` on 1.2's layouts (a copy of the release build): spare
flop 0 of cluster 06 on the clock leaf ``clknet_leaf_170_core_clk`` (four
sinks, with Metal5 wiring), on the core reset net ``net16944`` and, through
the cluster's spare inverter, on the inverse of the write data register
``u_calibration.u_table.wdata_q[9]`` of the same leaf, with its Q open, and
a spare NAND2 input on the write data net ``net16044``, which has Metal5
wiring. The top's patch sets the metal revision alone.

How the branch is routed
~~~~~~~~~~~~~~~~~~~~~~~~

Three forms were tried on this patch before the one that the stage keeps:

* The tapped net left as a plain routed net, with all its pins. With
  Metal4 as the top layer the router routed the two nets with Metal5
  wiring anew, and the comparison refused them (26 of 36 and 82 of 95
  release items lost, with Metal5 and Via4 changed). With Metal5 as the
  top layer and the nets held to Metal2 to Metal4, it still moved a Metal5
  jog and its Via4 on the clock leaf, and split a release Metal3 wire of
  ``wdata_q[9]`` in two at the new joint.
* The release wiring as special wires of the tapped net itself. The router
  takes such shapes for foreign metal even on the net's own pins: with
  every pin kept, 12 pins of the four nets had no way in (DRT-0073), and
  with only the anchor kept, the held vias on the other pins became
  shorts against pins without a net (30 markers).
* The tapped net held like any untouched net, with its pins, and a
  separate branch net made of one anchor pin and the new pins. This works
  and is what the stage does. The router keeps the spacing of two nets
  between the branch and the held wiring, so the spliced net meets the
  rules of one net. It marks the held via on the anchor as a short with
  the branch (9 markers here, between each tapped net and its own branch
  alone), which the stage leaves out of its count. The spliced DEF is then
  checked in full. Leaving the anchor's own Metal1 and Metal2 shapes out of
  the hold instead gave the router a way in, but the branch's via then
  stood beside the release via, and the spliced DEF failed on a Metal2
  spacing of that net.

The router found no way into five anchors (two pins of one flop under the
Metal2 of both nets, then the next pin of each, then one more of
``net16944``), and the stage moved to the next pin of the net each time.
``net16944`` ended on its driver 49 um away, and ``net16044`` on its
driver 236 um away, so that branch runs alongside the release route.

Results
~~~~~~~

============================================ ================== ==============
Figure                                       Cavity             Top
============================================ ================== ==============
Nets touched, of them tapped                 12, 4              5, 0
Neighbours routed again                      2                  3
Tapped net, release items kept of all, new   clock leaf 36 of   none
items (Metal1 to Metal4, Via1 to Via3)       36, 7; net16944
                                             33 of 33, 11;
                                             wdata_q[9] 10 of
                                             10, 12; net16044
                                             95 of 95, 43
Items changed by layer (start against        M1 29, M2 134,     M1 14, M2 102,
result)                                      M3 139, M4 54,     M3 84, M4 30,
                                             V1 29, V2 45,      V1 14, V2 33,
                                             V3 32              V3 16
Metal5, Via4 and above                       unchanged          unchanged
Router DRC (stage, spliced DEF), antenna     0, 0, 0            0, 0, 0
Clock sinks added                            clknet_leaf_170:   none
                                             4 to 5
Setup WNS core_clk, release / change (ns)    0.748 / 0.748      0.321 / 0.321
Hold WNS core_clk fast, release / change     0.060 / 0.060      0.087 / 0.087
============================================ ================== ==============

The clock sink report of the partition::

    clock net                 driver                    master        release change new sinks
    clknet_leaf_170_core_clk  clkbuf_leaf_170_core_clk  sg13g2_buf_8        4      5 spare_c06_sdfrbpq_0/CLK

Setup and hold through the tapped and new nets, from the stage's report
(``9_eco_nets_timing.rpt``, worst over modes, slow setup and fast hold)::

    eco_branchtrial_data                setup    7.573  hold    0.231
    net16044                            setup    6.625  hold    0.407
    net16944                            setup    1.252  hold    0.574
    u_calibration.u_table.wdata_q\[9\]  setup    7.556  hold    0.163

The clock leaf itself reads untimed there, as every clock net does.
``signoff run signoff/cavity_eco.toml -D eco=branchtrial --only frozen``
passed 11 of 11 items (ports, base layers, pins, pin order, outline and
Via4 to TopMetal2 unchanged), with 0 cells added, removed, resized or
moved and 11 nets rerouted. ``eco/trial`` gives the same DEF as before at
both levels, byte for byte, and the stage refused a patch that put both
spare flops of cluster 00 on ``clknet_leaf_72_core_clk`` (7 sinks)::

    patch: loads above the Liberty max_fanout of 8 on clknet_leaf_72_core_clk (driver clkbuf_leaf_72_core_clk, sg13g2_buf_4, 9 loads)

``make metal-eco-tap-selftest`` passes a tap that keeps its release items
and refuses one with a release Metal3 wire moved by 0.48 um or dropped. With
the rule taken out of the comparison it failed, as it should.

What was not run or shown
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran only ``frozen`` on the partition's trial. Equivalence and the
RTL check cannot pass on it, because the RTL holds no such change, and the
top's trial, timing with extracted parasitics in sign-off, DRC and LVS were
not run on it. The anchor is always a cell pin. A branch to a point on the
net's Metal2 to Metal4 wiring, which would have kept ``net16044``'s branch
a few microns long, was not built. The hold of a path into the new flop
(0.231 ns here) is the stage's figure only, and the scan pins of the spare
flop stay tied.

Release 1.2.1: the saturation flags
-----------------------------------

Release 1.2.1 is release 1.2 with ``drive_sat`` in the partition's
``STATUS`` and ``loop_sat`` in the top's (Floorplan and power grid, Release
1.2.1: the saturation flags). Its patches come from ``make eco-patch
ECO=saturation``: the partition's adds the clamp register and the flag
register on spare flops and 16 spare gates and buffers in clusters 08, 10,
11 and 14, and the top's adds the four saturation registers and the flag
register on spare flops and 26 spare gates and buffers in clusters 04, 05,
06, 07, 14 and 15. Both move their level's eight metal bits. The first
build of 1.2.1 (026a106) had the partition's patch as it stands and a top
patch that moved the metal bits alone. The derivation proved 21 of 21 cut
nets in the partition, and 60 of the 71 matches that it tried at the top.
The 11 refused were candidates that the random patterns could not tell
from the right net, and each refused care-set match gave a counterexample
that struck the candidates it contradicted. The
figures of the change next to the trial's, each from the stage's own
reports on its build in ``build/eco``:

============================ ============== ============== ============== ============== ==============
Figure                       Cavity, trial  Top, trial     Cavity, 1.2.1  Top, 026a106   Top, 1.2.1
============================ ============== ============== ============== ============== ==============
Spare cells used             2              0              18             0              31
Nets the patch touches       6              2              45             2              87
Neighbours routed again      5              3              20             3              17
Tapped nets kept as branches 0              0              0              0              8, with 605
                                                                                         release items
Items changed by layer       M1 26, M2 163, M1 14, M2 102, M1 130,        M1 14, M2 102, M1 247,
(start against result)       M3 164, M4 41, M3 84, M4 30,  M2 857,        M3 84, M4 30,  M2 1479,
                             V1 26, V2 61,  V1 14, V2 33,  M3 791,        V1 14, V2 33,  M3 1266,
                             V3 26          V3 16          M4 233, V1     V3 16          M4 311, V1
                                                           130, V2 277,                  247, V2 455,
                                                           V3 124                        V3 174
Metal5, Via4 and above       unchanged      unchanged      unchanged      unchanged      unchanged
Router DRC, antenna          0, 0           0, 0           0, 0           0, 0           0, 0
Clock sinks added            0              0              2 (7 to 8 on   0              5 (6 to 8, and
                                                           each net)                     7 to 8 on three
                                                                                         nets)
Setup WNS core_clk, slow     0.748          0.321          0.753          0.321          0.342
Hold WNS core_clk, fast      0.060          0.087          0.061          0.087          0.087
============================ ============== ============== ============== ============== ==============

The same patch derived with the team's synthesis tool mapping the cones
(every cell but the spare types dont-use) was built twice, with the cone reaching past a weak cut net at most four and
at most six spare cells further, and the stage's limit check refused both
(seven pins over 0.87 ns, up to 1.17 and 1.06 ns), so the released patch
keeps the mapping by Yosys and ABC.

In the partition, the two clock nets and both reset nets have no wiring
above Metal4, so the stage routed them again whole, as it may; their other
sinks' slack is in the level's figures above. Every touched net of the
partition has at least 4.7 ns of setup slack and 0.36 ns of hold slack
through it, from the stage's report in every mode at the slow and fast
corners. At the top, eight tapped nets have Metal5 wiring and kept all of
it, 605 release items, with a branch to their new pins: three clock nets,
two phase decodes, an enable, the write data copy ``net27958`` and
``_04193_``. The least slack through a touched net of the top is 0.347 ns
of setup (into the D Q register, whose clock net lies two buffers above
the datapath's leaves) and 0.121 ns of hold (a neighbour routed again;
0.143 ns out of the new flops), in every mode at the slow and fast
corners.

The top's flag
--------------

The top's ``loop_sat`` was left out of the first build of release 1.2.1
(026a106). Its condition is the overflow of the loop's four sums, the
integrator's 33-bit and the drive's 23-bit sum for I and Q. The
derivation then cut only where a release net equals a node of the new
logic everywhere, and release 1.2 has no such net for an overflow: the
clamps' comparisons are merged into the logic of each register bit, so
the cut fell on the last bits of the adders (two of each integrator sum,
six of each drive sum). Those bits are driven by drive-1 cells with almost
no load, 150 to 300 um from the nearest spare cluster, and each must be
read twice to tell all ones from all zeros. Every form that the stage
built on them broke the 0.87 ns transition limit of the constraints:

========================================================== ================ ===================
Form of the top's change                                   Pins over 0.87   Worst transition
                                                           ns               (ns)
========================================================== ================ ===================
Flag set from the sums directly, 23 spare cells            110 (the         2.56, and setup
                                                           review's run)    -4.846 ns
Saturation registered per update, four registers           21               1.94
The same, gates placed by their inputs, spare buffers      18               2.62
on long hops
One register per datapath (I, Q)                           18               2.34
The four registers joined in a fifth                       25               1.77
Overflow registered per sum at every edge, with the        34               2.79
update, each in the cluster nearest its adder
========================================================== ================ ===================

A sum's last bit read at 150 um from a drive-1 cell already reaches about
0.8 ns, and only two clusters lie that close to the I datapath's adders,
with two flops, two inverters and one buffer each, where eight bits need
reading.

The clamps do carry the overflow, split in two. Each clamp reads one net
that is high when its sum lies above the range and one that is high when
it lies below, and several of these are buffered nets that fan out to the
register bits, 50 to 200 um from a cluster. Some carry the condition only
while the loop is enabled, because the clamp also clears the register
when the loop is off. A flag register reads the overflow only at an
enabled update, so such a net serves it there. The derivation now cuts at
a net (or an OR of two) that agrees with the new node wherever the
register can see the node, proves each cut on the register's whole next
state, and counts a branch from the tapped net's nearest pin. Built on
those nets, the registered form of the second row above passed the
stage's limit check with no pin over a limit, and sign-off's electrical
check with it: the 31 spare cells of the table above, on the clamps'
own overflow and enable nets. The grid that places clusters inside the sum
loop's datapath (Spare cells, The top's worst paths at release 1.2) is
still asked for the next all-layer release, since this change used five of
the clusters near the loop.

Release 1.3: metal revision 1
-----------------------------

From release 1.3 the stage starts from release 1.3's layout. ``make
release-base`` takes b65bf35 into ``build/release-1.3``, builds both levels
there with that commit's own make and holds their final DEFs and netlists
to ``eco/release-1.3.sha256``, which ``make release-base-sums`` wrote from
the build of the release's ``make signoff`` run. The changes of release 1.2
(``eco/saturation``, ``eco/trial``, ``eco/branchtrial``) name release 1.2's
nets and are refused in this tree; they are built from b23bcc8, whose own
``make signoff`` rebuilt them on this machine with their recorded
checksums. The saturation check's self-test, which ran on release 1.2's
netlists, went with that base.

``eco/revision1`` is a change of release 1.3 that raises the metal revision
to 1 at both levels and does nothing else, so both read ``REVISION``
0x00010301. It is not a release. ``make signoff-metal`` ran in a fresh clone
of 8834f8d beside the project's lock, with an empty home,
``FLOW_THREADS=8`` and ``SIGNOFF_JOBS=12``, and ended with exit 0 after
2,186 s. The rebuilt base gave its four checksums (``OK`` for each), and
the stage moved one revision bit at each level, routing four nets whole
and holding the rest (22,951 in the partition, 20,203 at the top)::

    revision: bit 0 (u_registers.g_revision\[0\].u_revision.level) moves to u_registers.g_revision\[0\].u_revision.u_high
    metal eco: 4 nets to route whole, 0 tapped nets to route as branches, 22951 held
    SIGNOFF PASS cavity: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS anhinga: 32 passed; not applicable: rebuilt, faults

Sign-off ran the ``[frozen]`` configurations (``signoff/cavity_metal.toml``,
``signoff/anhinga_metal.toml``) against the rebuilt release, with the
kit's extra DRC rules. ``frozen`` found no change to the ports, base
layers, pins, pin order, outline or Via4 to TopMetal2 at either level, and
the timing, power and IR figures are the release's (setup +0.433 and
+0.623 ns, hold +0.041 and +0.076 ns, 13.71 and 66.32 mW). The change's own
checks passed: the masks that differ from the release's GDS are Metal1 to
Metal4 and Via1 to Via3 at both levels, the DEF comparison finds only the
touched nets changed (Metal2 35 and 74 items, Metal3 35 and 54), the cells
of both netlists, ``REVISION`` 0x00010301 on the final netlists, the spares,
both saturation flags on the final netlists, and the self-tests of the
mask and DEF comparisons, which refused a Metal5 box, a Metal5 wire taken
off an untouched net and a changed item of a tapped net.

Not run: ``signoff run --release`` on the change, which is not a release,
and the hand-off package of the change.
