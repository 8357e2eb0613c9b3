Runs
====

One row per run that decided something, newest last. Timing is at the slow
corner for setup and at the worst of the slow and fast corners for hold,
in ns. Area is standard-cell area without macros. A record of each run, with
the reports it rests on, is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 77d4cc3
     - both
     - synthesis at R = 8 and R = 4
     - synthesis
     - R = 8 met, R = 4 -1.61 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 262,343 (cavity, R = 8)
     - ``loop_ratio.rst``
   * - b0f100a
     - both
     - first placement
     - placement
     - cavity +0.711, top -0.210
     - top -0.909
     - \-
     - \-
     - \-
     - \-
     - ``placement.rst``
   * - df52b97
     - cavity
     - flow to GDS, whole sign-off
     - GDS
     - +0.865 (router), +0.849 (sign-off)
     - 0
     - +0.032 (router), +0.067 (sign-off)
     - 0 over physical capacity
     - 0
     - 330,194
     - ``cavity_to_gds.rst``
   * - 8370d88
     - anhinga
     - demodulation image, nine sweep points
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``image.rst``
   * - 80b7f88
     - anhinga
     - flow to GDS, first whole run (stopped in DRC)
     - GDS
     - +0.954 (router)
     - 0
     - +0.093 (router)
     - 0 over physical capacity
     - 0 (router)
     - 466,373
     - ``top_to_gds.rst``
   * - 6535e7b
     - cavity
     - whole sign-off with ``--record``
     - GDS
     - +0.038
     - 0
     - +0.079
     - \-
     - 0
     - 334,744
     - ``top_to_gds.rst`` (scan fix), ``signoff.csv``
   * - 6535e7b
     - anhinga
     - ``--only`` runs: timing, and all but bench, DRC and gate simulation
     - GDS
     - +1.000
     - 0
     - +0.013
     - \-
     - not run
     - 464,122
     - ``top_to_gds.rst``
   * - a31f552
     - cavity
     - extraction as sign-off reads it, repair after routing, whole sign-off
       with ``--record``
     - GDS
     - +0.172
     - 0
     - +0.112
     - 0 over physical capacity
     - 0
     - 335,902
     - ``routed_repair.rst``, ``signoff.csv``
   * - a31f552
     - anhinga
     - whole sign-off with ``--record`` (run at ce2bcc5, same layout)
     - GDS
     - +0.668
     - 0
     - +0.101
     - 0 over physical capacity
     - 0
     - 463,505
     - ``routed_repair.rst``, ``signoff.csv``
   * - 5cb9183
     - both
     - image canceller, nine sweep points
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``image.rst``
   * - 4c439a3
     - cavity
     - whole sign-off with ``--record``, with the image canceller
     - GDS
     - +0.957
     - 0
     - +0.066
     - 0 over physical capacity
     - 0
     - 396,243
     - ``signoff.csv``, ``doc/floorplan.rst``
   * - 5742d9b
     - anhinga
     - whole sign-off with ``--record``, with the image canceller
     - GDS
     - +0.862
     - 0
     - +0.117
     - 0 over physical capacity
     - 0
     - 466,653
     - ``signoff.csv``, ``doc/floorplan.rst``
   * - 79fe95f
     - anhinga
     - image check with the table at 0.998, a sample offset and a second
       harmonic, before and after the offset removal, and once at R = 4
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``image.rst``, ``loop_ratio.rst``
   * - c5028af
     - anhinga
     - sum-loop step response at 2, 5 and 10 MHz with the image canceller
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``step_response.rst``
   * - af1ecfb + top grid
     - anhinga
     - Metal5 and lane stripes in the top's grid, sign-off ``grid,ir,routing``
     - GDS
     - +0.376 (router)
     - 0
     - +0.101 (router)
     - 7 edges with more wires than free tracks
     - 0
     - 469,064
     - ``top_grid.rst``
   * - af1ecfb + wire model
     - both
     - wire model before routing from the extraction, sign-off's cell
       Liberty in the flow, sample-pin hold margin at the top, sign-off
       ``--only timing``
     - GDS
     - cavity +0.935, top +0.987 (sign-off)
     - 0
     - cavity +0.076, top +0.100 (sign-off)
     - \-
     - \-
     - \-
     - ``wire_model.rst``
   * - bdcbdca
     - both
     - ``make signoff`` from a clean checkout: partition SIGNOFF PASS, top
       SIGNOFF FAIL (``gatesim``, ``parasitics``)
     - GDS
     - cavity +1.006, top +0.833
     - 0
     - cavity +0.064, top +0.074
     - 11 edges over free tracks (top)
     - 0
     - 405,165 (cavity), 462,939 (top)
     - ``closure.rst``, ``route_order.rst``
   * - 2a35bff
     - both
     - ``make signoff`` from a clean checkout: partition SIGNOFF PASS, top
       SIGNOFF OPEN (``parasitics`` pending as a tool fault)
     - GDS
     - cavity +1.006, top +0.833
     - 0
     - cavity +0.064, top +0.074
     - 11 edges over free tracks (top)
     - 0
     - 405,165 (cavity), 462,939 (top)
     - ``closure.rst``, ``signoff.csv``
   * - 96097bc
     - both
     - hand-off trial from a fresh clone: ``make handoff`` and the package
       read back in the open timer
     - GDS
     - cavity +0.900, top +0.782 (read-back)
     - 0
     - cavity +0.053, top +0.063 (read-back)
     - \-
     - \-
     - \-
     - ``handoff_trial.rst``
   * - 345a3b3
     - both
     - estimates from the extraction rules at ``6_clock`` and
       ``7_global_route``, timed on the saved stages only, sign-off
       ``--only timing``
     - GDS (unchanged)
     - cavity +0.869, top +0.890 (sign-off)
     - 0
     - cavity +0.071, top +0.073 (sign-off)
     - \-
     - \-
     - \-
     - ``wire_model.rst``
   * - 10cd2a0
     - both
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels,
       every own check passing; then ``signoff run --release`` at both
       levels: SIGNOFF PASS at both
     - GDS
     - cavity +0.869, top +0.890
     - 0
     - cavity +0.071, top +0.073
     - 36 edges over free tracks (top)
     - 0
     - 398,489 (cavity), 455,458 (top)
     - ``closure.rst``, ``signoff.csv``
   * - 10cd2a0 layout
     - top
     - ``make check-antenna``: the top's GDS in a copy of the kit's antenna
       deck where a diode protects only from the layer that joins it, no
       marker; 478 markers on 116 nets with the partition diodes taken out
       (self-test)
     - GDS (unchanged)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure.rst``
   * - 10cd2a0 layout
     - both
     - capacitance of every net, global-route estimate against sign-off's
       extraction, with guide occupancy and coupled share
       (``make wire-spread-LEVEL``), no build change
     - GDS (unchanged)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``wire_model.rst``

   * - 990a46d
     - both
     - ``make signoff`` from a clean checkout on a replaced machine, with the
       antenna check among the own checks: SIGNOFF PASS at both levels,
       every own check passing, the record unchanged; then
       ``signoff run --release`` at both levels: SIGNOFF PASS at both
     - GDS
     - cavity +0.869, top +0.890
     - 0
     - cavity +0.071, top +0.073
     - 36 edges over free tracks (top)
     - 0
     - 398,489 (cavity), 455,458 (top)
     - ``closure.rst``, ``signoff.csv``
   * - 5e277ba
     - cavity
     - shared multipliers in the canceller, calibration and tuning loop:
       synthesis, equivalence, unit testbenches, sign-off testbench and
       mutants at both levels
     - synthesis
     - +0.04 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 278,014 (319,331 at d9cf1ec)
     - ``shared_multipliers.rst``
   * - 4d18418
     - both
     - candidate A: the flow's SRAM clock advance, hold and setup repair
       settings and transition limits on the RTL of 1.0, to GDS
     - GDS
     - placement: cavity +0.527, top +0.298
     - 0 (placement)
     - \-
     - \-
     - \-
     - 386,650 (cavity), 459,597 (top); hold buffers 53 and 291
     - ``recovery.rst``, ``area.rst``
   * - 8e2985d, 4e2f136
     - both
     - candidates B and C: the shared multipliers of the partition, then of
       the top as well, with the flow of 1.0, to GDS
     - GDS
     - placement: cavity +0.475, top -0.788 (B), -0.632 (C)
     - top -4.202 (B), -2.035 (C) at placement
     - \-
     - \-
     - \-
     - 359,177 (cavity), 467,335 (top, B), 332,639 (top, C)
     - ``recovery.rst``, ``area.rst``
   * - c81d3fa
     - both
     - ``make signoff`` from a clean checkout, stopped during the top's
       sign-off: the partition failed ``gatesim`` (reset_core, seed 3) on
       its first read stage
     - GDS
     - cavity +0.361 (sign-off, earlier build of 677edc2)
     - 0
     - cavity +0.044
     - 0 edges over free tracks
     - 0
     - \-
     - ``closure.rst``
   * - dc0246a
     - both
     - release 1.1: ``make signoff`` from a clean checkout, SIGNOFF PASS at
       both levels with every own check; then ``signoff run --release``
     - GDS
     - cavity +0.413, top +0.846
     - 0
     - cavity +0.042, top +0.078
     - 0 edges over free tracks
     - 0
     - 342,960 (cavity), 327,205 (top)
     - ``closure.rst``, ``recovery.rst``, ``area.rst``, ``signoff.csv``
   * - 192b050
     - both
     - spare cells in the placement stage, on the RTL of release 1.1 (top
       also built without its spares as a control)
     - GDS
     - cavity +0.389, top +0.400 (control +0.658)
     - 0
     - cavity +0.029, top +0.075
     - 131 (cavity), 73 (top) edges into the reserve
     - 0
     - 347,873 (cavity), 332,349 (top)
     - ``spare_cells.rst``
   * - f5e7ac9
     - both
     - metal-only change trial: metal revision 1 at both levels, and a
       carry of the partition through two spare inverters
     - GDS of the change
     - cavity +0.748, top +0.321 (as the release)
     - 0
     - cavity +0.060, top +0.087 (as the release)
     - \-
     - 0
     - as the release, no cell added
     - ``metal_eco.rst``
   * - 301c9b1
     - cavity
     - the partition's clock tree from buffers of drive 4 and 8 below the
       root, judged in sign-off's timing and power groups
     - GDS
     - cavity +0.749 (first build +0.367)
     - 0
     - cavity +0.061
     - \-
     - 0
     - 351,036 (cavity); power 12.65 mW (first build 13.20)
     - ``spare_cells.rst``
   * - 817b8b4
     - both
     - release 1.2: ``make signoff`` from a clean checkout, with the trial
       of the metal-only change at both levels; then ``signoff run
       --release``
     - GDS
     - cavity +0.749, top +0.322
     - 0
     - cavity +0.061, top +0.087
     - not read
     - 0
     - 351,036 (cavity), 332,463 (top)
     - ``closure.rst``, ``area.rst``, ``metal_eco.rst``, ``signoff.csv``
   * - 026a106
     - both
     - release 1.2.1: ``make signoff`` from a clean checkout, release 1.2
       rebuilt from 817b8b4 and the metal-only change of the partition's
       saturation flag built on it; then ``signoff run --release``
     - GDS
     - cavity +0.753, top +0.322
     - 0
     - cavity +0.061, top +0.087
     - not read
     - 0
     - 351,036 (cavity), 332,463 (top)
     - ``closure.rst``, ``metal_eco.rst``, ``area.rst``, ``signoff.csv``
   * - b23bcc8
     - both
     - release 1.2.1 with both flags: ``make signoff`` from a clean
       checkout, release 1.2 rebuilt from 817b8b4 and the metal-only change
       of both saturation flags built on it; then ``signoff run --release``
     - GDS
     - cavity +0.753, top +0.343
     - 0
     - cavity +0.061, top +0.087
     - not read
     - 0
     - 351,036 (cavity), 332,463 (top)
     - ``closure.rst``, ``metal_eco.rst``, ``area.rst``, ``signoff.csv``

   * - f234092
     - both
     - first all-layer build at 8.000 ns; path groups at placement
     - GDS
     - cavity +0.433, top +0.785 (router); placed +0.206, +0.134
     - 0
     - cavity +0.038, top +0.113 (router)
     - 0
     - 0
     - 351,406 (cavity), 334,554 (top)
     - ``timing_125.rst``
   * - 5e8633f
     - anhinga
     - hold repaired after routing only, the sum loop's two spare
       clusters, and the spare grid's control run
     - GDS
     - +0.623 (router), control +0.680
     - 0
     - +0.101 (router), 76 hold buffers
     - 0
     - 0
     - 333,149
     - ``timing_125.rst``
   * - b65bf35
     - both
     - release 1.3: ``make signoff`` from a clean checkout; then
       ``signoff run --release``
     - GDS
     - cavity +0.433, top +0.623
     - 0
     - cavity +0.041, top +0.076
     - not read
     - 0
     - 351,406 (cavity), 333,149 (top)
     - ``closure.rst``, ``timing_125.rst``, ``area.rst``, ``signoff.csv``

   * - 8834f8d
     - both
     - metal revision 1 on release 1.3: ``make signoff-metal`` from a clean
       checkout, release 1.3 rebuilt from b65bf35 with its checksums
     - GDS
     - cavity +0.433, top +0.623
     - 0
     - cavity +0.041, top +0.076
     - not read
     - 0
     - 351,406 (cavity), 333,149 (top)
     - ``metal_eco.rst``

``signoff.csv`` is written by ``signoff run signoff/NAME.toml --record`` and
holds each level's main figures from its last whole run (both from ``make
signoff`` at b65bf35, release 1.3), which later runs are compared with. The
run at b23bcc8 wrote it for release 1.2.1, whose levels are the metal-only
change, and the run at 026a106 those of its withdrawn first build. The run at 817b8b4 wrote it
for release 1.2 with the trial's levels as ``cavity-eco`` and
``anhinga-eco``; those rows were taken out at 1.2.1, whose sign-off
configurations no longer hold the trial's levels.
The run at dc0246a wrote it for release 1.1. The run at 10cd2a0 wrote it for release 1.0, and the one at 990a46d
wrote the same figures again.

