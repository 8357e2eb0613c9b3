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

The top's worst paths at release 1.2
------------------------------------

At release 1.2 the top's setup slack at the slow corner fell from +0.845 to
+0.321 ns in the flow's own timing of ``9_eco`` (+0.846 to +0.322 ns at
sign-off). We read the 20 worst setup paths of the release, functional
mode, slow corner, with the flow's extraction of the routed layout, on the
build of 817b8b4 (top ``final.def`` 32504b8a). The same paths were read on
the rebuild of release 1.1 from a clean checkout of dc0246a (top
``final.def`` dc32e7d3, its recorded checksum), whose ``9_eco`` SPEF we
extracted again with ``flow/lib/extract.tcl``. Its worst path reads +0.845
ns, as recorded. ``scripts/top_paths.tcl``, run in the router's shell with
a stage's environment (``FLOW_STAGE=9_eco``, ``PATHS_OUT`` for its output
and ``PATHS_ENDPOINTS`` for another build's list), wrote the paths, every
cell on them and the place of every cell. The table's lengths and
distances are summed from its output along each path, cell centre to cell
centre (x plus y). Lengths at ``4_scan_stitch`` and the legalization's
moves are taken from the cell origins in the stages' DEF files.

All 20 paths start at the ``frame_phase`` registers and end in the program
setpoint's CORDIC, square root and shared multiplier, and in the sum loop's
multipliers. They run through the middle of the strip, between x = 1,526
and 2,380 um, over its whole height (y = 1,385 to 1,748 um):

==================================== ===== =========== ====== ============= =========== ============= ===========
Endpoints (bits)                     Paths Slack (ns)  Cells  Where (um)    Nearest     Control (ns)  Release 1.1
                                                                            cluster                   (ns)
==================================== ===== =========== ====== ============= =========== ============= ===========
shared multiplier (22-25)            4     +0.321 to   36-38  x 1,781-1,979 15, 44 um   +0.603 to     +1.024 to
                                           +0.531             y 1,506-1,748             +0.817        +1.243
CORDIC ``x`` (12, 13, 15-17)         5     +0.381 to   45-46  x 1,526-1,824 14, 43 um   +0.377 to     +0.937 to
                                           +0.555             y 1,567-1,718             +0.482        +1.130
CORDIC ``y`` (12, 13, 15-17)         5     +0.389 to   41-42  x 1,552-1,902 14, 57 um   +0.464 to     +0.845 to
                                           +0.552             y 1,567-1,748             +0.582        +1.031
sum loop ``u_multiplier_q`` (23-25)  3     +0.403 to   39-40  x 1,822-2,380 15, 127 um  +0.730 to     +1.306 to
                                           +0.476             y 1,385-1,589             +0.797        +1.521
sum loop ``u_multiplier_i`` (24, 25) 2     +0.487,     41     x 1,822-2,269 15, 127 um  +0.719,       +1.134,
                                           +0.566             y 1,563-1,627             +0.797        +1.142
square root ``remainder`` (17)       1     +0.553      41     x 1,827-1,975 05, 36 um   +0.617        +1.063
                                                              y 1,416-1,578
==================================== ===== =========== ====== ============= =========== ============= ===========

The shared multiplier's endpoints are
``u_program_setpoint.g_shared.u_multiplier.high_partial``. The nearest
cluster is measured (x plus y) from the cluster's own cells to the nearest
cell on any path of the row. The control column is the same endpoints in a
build of the release without the top's spares (below), and the last column
is the same endpoints at release 1.1, where the ``u_multiplier_q`` paths
start at ``u_sum_loop.gain_kp[9]``.

Where the slack went
~~~~~~~~~~~~~~~~~~~~

The clusters did not stretch these paths. The paths are longer than at 1.1
(the worst 805 um against 646 um, CORDIC ``x[17]`` 841 against 544 um), and
their cell delay is longer (7.10 against 6.53 ns on the worst path, with
0.04 ns in the wires). The clock adds little: the worst path's capture edge
is 0.04 ns earlier against its launch than at 1.1, and the pessimism
removed 0.02 ns less. The stretch was there before the spares were put in.
The clusters go in at ``5_place``, after global placement and the scan
stitch, and at ``4_scan_stitch`` the worst path was already 740 um long
against 625 um at 1.1, and CORDIC ``x[17]`` 819 um against 530 um. The
legalization at ``5_place`` moved the cells of the 20 paths by 2.03 um on
average (95% within 4.2 um, the largest 9.9 um), which is what it moved
them at 1.1 without spares (2.02 um, 4.2 um and 10.0 um). No cell on these
paths lies closer than 35.7 um to a cluster. At 1.1 the multiplier's carry
chain ran through the place where cluster 15 now stands, but global
placement never sees the clusters, so that is a placement of another
netlist and not a detour around them.

To tell the clusters apart from the rest we built the top again in a
scratch folder from the release's own ``4_scan_stitch`` with the flow's
stage scripts, once as released and once without the top's clusters
(``spare_rows`` 0, and the clock stage's stop on a missing spare flop
lifted, in a scratch copy only). The run as released wrote the release's
``9_eco.def`` byte for byte (32504b8a), so the stages repeat and the
control differs in the clusters alone. The slack of the two worst endpoints
at each stage (``scripts/stage_slack.tcl``, functional mode, slow corner,
each stage's own parasitics):

====================== ============= ======= ======= ======= ======== =======
Endpoint               Build         4 scan  5 place 6 clock 7 global 9 eco
                                     stitch                  route
====================== ============= ======= ======= ======= ======== =======
multiplier bit 25      release 1.1   +0.538  +0.721  +0.649  +0.849   +1.024
multiplier bit 25      release 1.2   +0.368  +0.615  +0.313  +0.220   +0.321
multiplier bit 25      control       +0.368  +0.619  +0.390  +0.430   +0.603
CORDIC ``x[17]``       release 1.1   +0.538  +0.778  +0.796  +0.893   +1.030
CORDIC ``x[17]``       release 1.2   +0.247  +0.584  +0.317  +0.247   +0.381
CORDIC ``x[17]``       control       +0.247  +0.560  +0.454  +0.267   +0.437
====================== ============= ======= ======= ======= ======== =======

With the clusters placed and legalized (``5_place``) the release and the
control read within 0.04 ns of each other on all 29 endpoints that we
followed (the 20 above and the worst of release 1.1). They part at the
clock tree and global routing stages, whose setup repair gives slack beyond
its target back for area, and at ``9_eco`` the control is better on the
multipliers (by 0.28 ns on the worst path) and worse on five of the seven
CORDIC ``x`` endpoints (by up to 0.07 ns). The control's worst path is
CORDIC ``x[16]`` at +0.377 ns, against +0.321 ns for the release, so the
top's clusters cost 0.056 ns of worst slack at 1.2, and the other 0.47 ns
of the fall from 1.1 were lost before they went in: at ``4_scan_stitch``
the CORDIC endpoint was already 0.29 ns and the multiplier 0.17 ns below
1.1, on longer paths. The control also needed 318 hold buffers against the
release's 514. The control of the first spare build, on the layout of
192b050, had read +0.658 against +0.400 ns (above). Its folder is no longer
in the build cache and was not read again.

The grid for the next all-layer release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid should stand where it stands at 1.2: 20 clusters in ten
columns and two rows over the strip, the rows 50 um inside it and the north
row shifted by half a column, every register within 300 um (x plus y) of a
cluster centre. We do not move the clusters out of the middle of the strip.
The clusters between x = 1,500 and 2,400 um, where every one of the 20
paths runs, cannot go without breaking the reach bound: with the five whose
centres lie in that range (05, 06, 14, 15 and 16) taken out of the
release's grid, ``u_program_setpoint.radicand[27]`` lies 744.5 um from the
nearest remaining cluster, against 231.9 um for the farthest register now.
Nor are there rows clear of the paths to move them to, because the paths
fill the strip's whole height.

Instead, an all-layer release of the top takes the grid with one check: its
placement stage is run a second time from the same ``4_scan_stitch``
without the top's clusters, through ``9_eco``, and the grid stands when the
worst setup slack with the clusters is within 0.10 ns of that control. If
it is not, the columns move by half a pitch and the check runs again. At
1.2 the grid passes with 0.056 ns. The rule costs no area and no reach (the
spares stay at 5,879 um2, 1.77% of the top's cells), and one more run of
the top from ``5_place`` to the extraction, which took under a minute here.
The flow needs a setting for that run that leaves the top's clusters out
(here it was a scratch copy). The bound of 0.10 ns stands above the 0.07 ns
by which single CORDIC endpoints moved either way between the release and
the control. The loss on these paths that this section leaves open is
upstream of the spares, in the global placement of the program setpoint and
sum loop logic of 1.2's netlist.

Release 1.2.1 adds a second reason to revise the grid (Metal-only change,
The top's flag). The top's saturation flag needs the last bits of the sum
loop's four adders, which drive-1 cells leave 150 to 300 um from the
nearest cluster at 1.2, and no metal-only form of it met the 0.87 ns
transition limit. The next all-layer release should therefore add, beside
the grid above, one cluster inside each of the sum loop's I and Q
datapaths, within 100 um of the integrator's and the drive's adders, with
four flops, four inverters and two buffers each, so that a change can read
eight weak bits once each within reach of their drivers. Their area was
not worked out, and such a grid was not built; a cluster of the 1.2 mix
takes 294 um2 (5,879 um2 for 20).

Not read or not run: the sign-off run folders of 1.2 (only the sign-off
log's figure, ``setup_slack_ns=0.32239``, was in the cache), the test modes
and the fast corner on these paths, and any other grid than the released
one and none. Half a column's shift in the rule above is a proposal and was
not built.
