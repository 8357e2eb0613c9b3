Closing at 125 MHz
==================

Release 1.3 runs ``core_clk`` at 8.000 ns with every other budget of
release 1.2.1. These runs read the paths of the present RTL at the new
period, found why the top placed so many hold buffers, and set the top's
spare grid by the rule of ``spare_cells.rst``. Each build is ``make
final-cavity final-anhinga handoff`` with eight threads, from the commit
named.

Paths at placement
------------------

``make path-groups-LEVEL`` times the placed database (``5_place``, slow
corner, functional mode, scan flops, clock gates, OCV and uncertainty in)
and gives the worst slack for each pair of units that a path joins. The
first build at 8.000 ns (f234092's content) read:

========= ============================================================ ==========
Level     Worst groups at ``5_place``                                   Slack (ns)
========= ============================================================ ==========
cavity    ``frame_phase`` into the tuning loop's product                +0.206
cavity    ``frame_phase`` into the image canceller's products           +0.539
cavity    the setpoint CORDIC within itself                             +0.565
cavity    the register file to ``rb_rdata``                             +0.576
anhinga   ``frame_phase`` into the program setpoint's CORDIC            +0.134
anhinga   ``frame_phase`` into its square root                          +0.169
anhinga   ``frame_phase`` into the shared multiplier                    +0.274
anhinga   program table and post-mortem SRAM reads                      +0.636
anhinga   ``frame_phase`` into the sum loop's multipliers               +0.644
========= ============================================================ ==========

Every group meets the period before the clock tree, so no group needed a
pipeline stage, a multicycle path or a placement region. The same groups
lead after detailed routing, at +0.432 ns (the setpoint CORDIC) in the
partition and, at the top, +0.785 ns on this first build and +0.623 ns on
the build with the hold fix and the sum loop's clusters below (both
``frame_phase`` into the CORDIC). The
timing plan in the floorplan document (Timing at 125 MHz) rests on these
figures.

Hold buffers at the top
-----------------------

Release 1.2's top placed 514 hold buffers. Its database, rebuilt from
817b8b4, shows where: 285 went in at global routing, 189 after routing and
40 at the clock tree. By the net that each chain of buffers starts from,
269 sit on 89 nets that the partitions drive to the top's output ports
(``cav*_drive``, ``cav*_tune``), up to five on each, 162 on the write data
of the two SRAMs, 67 behind input port buffers and 16 elsewhere.

The partitions' clock pins hang on a leaf of the tree's third level, 0.36
ns into the tree at the fast corner, while the register that the output
ports' budgets count from (the one nearest the mean clock arrival) is
clocked at 1.13 ns. A partition output therefore meets hold by only the
partition's clock-to-output less 0.77 ns. After the clock tree the four
``cav*_tune_valid`` ends read +0.07 to +0.12 ns, but global routing's
estimate puts the top's deep tree about 0.25 ns later than the extraction
does (``clkbuf_4_0_0_core_clk`` 0.239 against 0.161 ns) and leaves the
partitions' short branch almost as it is, so these ends read -0.05 to
+0.03 ns there and the repair put three buffers on each output. After
routing the same ends read +0.25 to +0.28 ns, with the buffers, so they
were not needed.

.. code-block:: text

   release 1.2, 6_clock database, global routes estimated, fast corner
   grt fast cavity1 hold at cav1_tune_valid -0.051
   grt fast cavity3 hold at cav3_tune_valid -0.015
   release 1.2, 9_eco, extraction
   fast cavity1 hold at cav1_tune_valid 0.273

The first build at 8.000 ns placed 261. Its partitions' outputs read +0.14
to +0.19 ns before the repair after routing, and its buffers were mostly
where the repair's own margins asked for them: 168 on the SRAMs' write
data, which met hold by +0.097 ns or more at the fast corner but were
repaired to the 0.10 ns of extra margin that the SRAM pins get for the
estimates before routing, and about 80 on partition inputs with the margins
that flat timing needs (``flow/anhinga/eco.tcl``). With the fix below, 27
buffers stand on 20 partition outputs, 49 on inputs and none on the SRAMs.

The top therefore repairs hold no more at global routing, and the repair
after routing, which reads the extraction that sign-off reads, gives the
SRAM pins the clock's own 0.05 ns. The partition keeps its settings.

=============================== ============ ============== ===========
Top                             release 1.2  first build    with the
                                             at 8.000 ns    fix
=============================== ============ ============== ===========
Hold buffers after the tree     40           23             27
Added at global routing         285          50             0
Added after routing             189          188            49
Hold buffers in all             514          261            76
Share of cell area              1.22%        0.57%          0.17%
Hold at fast, router's report   +0.075       +0.113         +0.101
Setup at slow, router's report  +0.322       +0.785         +0.623
=============================== ============ ============== ===========

The build with the fix also holds the sum loop's two new spare clusters,
which cost part of the setup (below).

Spare grid of the top
---------------------

The top keeps release 1.2's grid of 20 clusters and adds one cluster in each
of the sum loop's I and Q datapaths (four flops, four inverters, two
buffers and four tie cells each), placed at the middle of the cells that
feed the integrator and drive registers of its half. ``make
check-spares-anhinga`` finds cluster 20 within 28.6 and 38.0 um (x plus y)
of the middle of the I integrator's and drive's cones (230 and 149 cells)
and cluster 21 within 16.9 and 31.2 um of the Q cones, inside the 100 um
that the plan asks.

``make spare-control-anhinga`` places the top again from the same
scan-stitched database without any cluster and takes it through the repair
after routing. The grid stands, since the clusters cost 0.057 ns, inside the
bound of 0.10 ns:

.. code-block:: text

   spare control: worst setup 0.623 ns with the clusters, 0.680 ns without
   hold buffers: 109 cells, 798 um2, 0.24 % of 328845 um2 of cells
   spare control: the clusters cost 0.057 ns, bound 0.10 ns

The rule reads the worst path alone, which lies in the program setpoint,
away from the new clusters. By group (``path_groups.tcl`` at ``9_eco`` on
both databases) the sum loop pays more: its paths within itself read
+1.167 ns with the clusters and +1.580 ns without, and ``frame_phase`` into
the Q multiplier +0.764 and +0.910 ns. Both groups keep their slack well
above the worst path, so the grid stands, but the rule would not notice a
cluster that made the sum loop the worst group by a small margin. The
clusters lie 48 to 96 um from the drivers of the top bits of the integrator
and drive sums, whose cones spread over 253 um.

Scan chains through inverters
-----------------------------

The repair after routing now buffers some shift paths with a pair of
inverters (``rebuffer15728`` before ``sp_i[4]`` in the partition), which
the chain tracer of the floorplan and spare checks did not follow, so
``make check-spares-cavity`` first found no chain. The tracer now follows
inverters as well and fails a chain that reaches a scan input or scan
output inverted.
Moved onto the net between the two inverters (``_05951_``) with
``tests/cases/doctor_def.py --move-pin``, the scan input of ``sp_i[4]`` is
refused::

   FAIL scan: chain 0 reaches sp_i[4]$_DFF_PN0_ inverted
   spare check of cavity: FAIL (1 misses)

That case has no self-test target, because the nets of the pair are named
anew in every build.
