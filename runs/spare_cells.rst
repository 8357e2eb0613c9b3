Spare cells in the flow
=======================

Release 1.2 puts 20 clusters of spare cells into each level, and a revision
cell for each bit of the REVISION register (Floorplan and power grid, Spare
cells and metal-only changes). This run builds both levels to GDS with the
spares, on the RTL of release 1.1, which has no revision cells yet. We judged
it against the build of release 1.1 and against a control run of the top.

The build is ``make final-cavity`` and then ``make final-anhinga`` at
192b050 (four threads). The placement stage inserts the clusters after the
scan stitch, so the partition is placed, routed and repaired again from
``5_place``, and the top from its floorplan, because the partition's views
changed. The flow is deterministic: a second run of ``5_place`` wrote the
same database, and no later stage ran again.

Placement
---------

Every level reports its grid points in ``5_place.log``, and the legalizer
moves each cell a few microns (clusters spread over about 21 to 44 um by 15
to 23 um). In the partition the points over the calibration table moved to
y = 468.65 um, in the channel above it, and at the top the four north-row
points under the SRAMs moved to y = 1,547.69 um.

.. code-block:: text

   spares: 20 clusters, 400 cells, 5152.9 um2, 34 inputs on 5 tie cells each
   revision cells: none match *revision*, which the settings allow
   spares: 40 spare flop clock pins on their tie nets

``make check-spares-cavity`` and ``make check-spares-anhinga`` on the final
DEF:

============================= ====================== ======================
Figure                        cavity                 anhinga
============================= ====================== ======================
Clusters, cells               20, 400                20, 400
Spare area                    5,152.9 um2            5,152.9 um2
Share of standard-cell area   1.48% of 347,873 um2   1.55% of 332,349 um2
Largest register distance     232.4 um (2,359        231.1 um (2,522
(x plus y)                    registers)             registers)
Scan chains                   1,179 and 1,180 flops, 1,215, 1,215 and 92
                              no spare               flops, no spare
Spare pins on clock nets      0                      0
============================= ====================== ======================

The farthest register of the partition is
``u_tuning.u_setpoint_angle.y[14]`` (cluster 05), and of the top
``u_post_mortem.u_buffer.rdata[2]`` (cluster 17). The leakage of a cluster at
the typical corner is 2.96 nW by the Liberty's cell leakage, 59 nW a level.

In a scratch session every spare cell and tie net was still dont_touch in
every saved stage from ``5_place`` to ``9_eco`` at both levels, and the
masters were those of the plan. Repair added no buffer behind the spare tie
cells (the partition's repair added 599 behind other tie cells, as in 1.1).

Timing and hold buffers
-----------------------

From ``flow/lib/report.tcl`` at ``9_eco``, on the flow's extraction of the
routed layout (slow corner for setup, functional mode, as the figures of 1.1
in the floorplan are given). The control run
builds the top from this build's partition views without the top's spares,
in a scratch folder, so that the two effects can be told apart.

=================== =========== =========== ============ ============ ============
Figure              cavity 1.1  cavity      anhinga 1.1  anhinga      anhinga,
                                with spares              with spares  control
=================== =========== =========== ============ ============ ============
Setup, slow (ns)    +0.415      +0.389      +0.845       +0.400       +0.658
Hold, slow (ns)     +0.173      +0.191      +0.285       +0.303       +0.329
Hold, fast (ns)     +0.040      +0.029      +0.094       +0.075       +0.101
Hold buffers        57          92          340          449          613
Standard cells      22,151      22,560      20,572       21,097       20,859
Cell area (um2)     342,960     347,873     327,205      332,349      327,757
=================== =========== =========== ============ ============ ============

Both levels meet timing, and the hold buffers take 0.20% (cavity) and 1.01%
(top) of the cell area. The test modes read the same at the partition and
down to +0.267 ns (slow) and +0.075 ns (fast) at the top. The top's hold buffers went up with the partition's new views, not with
its own spares: at the clock tree the top's worst hold end moved from
+0.022 ns (``cav0_drive[7]``) to -0.072 ns (``cav2_tune_valid``), on output
ports that the partitions drive, and the control run without the top's spares
needed 613. The top's setup slack is 0.26 ns lower than the control's. Its
worst path runs from ``frame_phase[2]`` into
``u_program_setpoint.u_cordic.x[12]`` in the middle of the strip, about
120 um from the nearest cluster. Setup repair gives slack beyond its target
back for area, so the slack left at sign-off moves with every change of
placement; we did not look further.

Global routing leaves 131 gcell edges of the partition and 73 of the top
over the capacity that the layer adjustments leave, as counted in
``7_congestion_repaired.rpt``, against 126 and 46 in a build of release 1.1
counted the same way. Both routes end with no violation of the router's rules
and no antenna violation.

Checks
------

=============================== ===============================================
Check                           Result
=============================== ===============================================
``check-spares-*``              pass at both levels
``check-spares-selftest``       refuses the partition without cluster 07 and
                                with a spare input on the clock tree (19
                                clusters, the input, the clock net, a register
                                311.7 um from a cluster)
``check-cells-*``               pass, 300 spare cells a level listed without
                                load by design
``check-unloaded-selftest``     pass
``check-scan``                  SCAN PASS at both levels, 40 spare flops a
                                level outside the chains
``check-scan-selftest``         pass
``check-floorplan-*``           pass, the partition starts at 49.68%
``check-floorplan-selftest``    pass, a start without the image canceller's
                                registers (47.70%) is refused
``check-reset``                 RESET PASS at both levels
``check-hold-share``            0.20% (cavity) and 1.01% (top)
``check-flat-timing``           pass in every mode and corner, worst setup
                                +0.296 ns (functional, slow), worst hold
                                +0.063 ns (fast)
``check-spef-nets``             pass, after ``make handoff-cavity
                                handoff-anhinga``
``equiv-placed``                equivalent, the spares in the placed netlist
``signoff-early``               4 of 4 groups pass at both levels
``area-table-selftest``         pass
=============================== ===============================================

Not run: the whole sign-off command on this layout, and the revision cells,
which the RTL does not hold yet. The revision step was run only in a scratch
session on a copy of the partition's ``4_scan_stitch`` with 24 made-up pairs,
where it moved each unused cell beside its pair and set both dont_touch, and
with 23 pairs, where it stopped as it should.

The release build
-----------------

After the plan's reading the mix changed (scan-twin spare flops, a tie-high
cell in each cluster), the spare check's bound became 300 um, and the RTL
brought the revision cells, so the layout above is not release 1.2's. The
build of 301c9b1 has the revision cells and the final mix, and a first
build before it showed the partition's power at 13.20 mW in sign-off's
timing and power groups, against 13.00 mW at release 1.1. Its clock tree
alone had grown by 0.17 mW: the tree builder had placed 85 buffers of drive
16 (53 at release 1.1), each with twice the internal power of one of drive
8, on leaves that drive 8 serves. With the partition's tree built from
buffers and inverters of drive 4 and 8 below its root, the same groups
read:

============================== ============== ============== ==============
Figure (partition)             1.1, dc0246a   first build    301c9b1
============================== ============== ============== ==============
Power, typical corner (mW)     13.00          13.20          12.65
Clock tree cells' power (mW)   4.08           4.25           3.69
Drive-16 clock buffers         53             85             39
Setup slack, slow (ns)         +0.413         +0.367         +0.749
Hold slack, fast (ns)          +0.042         +0.041         +0.061
============================== ============== ============== ==============

The release's ``make signoff`` at 817b8b4 has the same layout as 301c9b1
and gave the same figures (``runs/closure.rst``, Sixth run). Its spare
figures:

============================== ============== ==============
Figure                         cavity         anhinga
============================== ============== ==============
Spare cells, clusters          420, 20        420, 20
Spare area (um2), share        5,879, 1.67%   5,879, 1.77%
Revision cells                 48             48
Farthest register from a       226.7 um       231.9 um
cluster centre (x plus y)
Spare and revision leakage     69 nW          69 nW
============================== ============== ==============

The top's setup slack is +0.322 ns at sign-off, against +0.846 at release
1.1. The worst path runs from ``frame_phase[2]`` through the program
setpoint path's shared multiplier, in the middle of the strip where the
spare clusters now take rows, as the control build above showed (+0.658
ns without the top's spares).
