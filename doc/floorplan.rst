Floorplan and power grid
========================

The cavity partition is a tall block with its SRAMs in an L along the south
and east edges and its logic in the west half and the whole north part. The
four copies stand in a row along the south edge of the top, and the top's own
logic and its two SRAMs fill the strip above them. This document derives the
outlines, the macro positions, the pins and the grid, and gives the scan
chains. The scripts are ``flow/cavity/floorplan.tcl`` and
``flow/anhinga/floorplan.tcl`` with their ``setup.tcl`` and ``pins.tcl``, and
the shared stages in ``flow/lib``.

All positions are in micrometres from the die's lower left corner. Widths and
x positions lie on the 0.48 um site and track pitch, heights and y positions
of rows on the 3.78 um row. The routing tracks of Metal1 to Metal5 are set to
0.48 um in x and 0.42 um in y, which matches the cells' pin grid.

Cavity partition
----------------

Outline
~~~~~~~

The width is set by the 256 x 64 capture buffer (784.48 um), a west corridor
of about 50 um for the cavity pins and a core margin of 2.88 um (six sites) on
each side, which gives a die width of 844.80 um. The height follows from a
starting utilization of 53%, counted as the area of all cells, with every
flop already swapped for its scan twin, plus the four macros, over the core.
Counting the scan flops matters: each swap adds about 14.5 um2, and an
outline sized without them would start about 3 points higher.

With the first synthesized netlist (18,108 cells, 2,169 flops) the floorplan
run gives:

=============================== ==========================================
Quantity                        Value
=============================== ==========================================
Cells, scan flops counted       293,924 um2
Macros (3 x 256 x 32, 256 x 64) 241,646 um2
Core width                      844.80 - 2 x 2.88 = 839.04 um
Core height                     535,570 / 0.53 / 839.04 = 1,204.4 um,
                                rounded up to 319 rows = 1,205.82 um
Die                             844.80 x 1,213.38 um (one row of margin
                                at the south and north edges)
Starting utilization            52.94%
=============================== ==========================================

The outline is recomputed by the floorplan stage from each new netlist, so
these figures move with the RTL until the outline is frozen.

Macros
~~~~~~

The IHP SRAMs have all their signal pins on one long edge (the bottom edge
in R0). We place them so that each pin edge faces a channel of at least
40 um that opens into the logic, and we pair the macros so that two pin
edges share a channel:

======================================= ================ ================ ====== ==================
Macro (instance pattern)                Size (um)        Origin (um)      Orient Pins face
======================================= ================ ================ ====== ==================
capture buffer (``*capture*``)          784.48 x 118.78  57.12, 3.78      MX     north, channel A
NCO table (``*nco*``)                   416.64 x 118.78  425.28, 170.10   R0     south, channel A
calibration table (``*calibration*``)   416.64 x 118.78  425.28, 291.06   MX     north, channel B
bias table (``*tuning*``)               416.64 x 118.78  425.28, 457.38   R0     south, channel B
======================================= ================ ================ ====== ==================

The capture buffer lies on the south edge of the core, flush with its east
edge to within one site, so the west corridor is 57.12 - 2.88 = 54.24 um wide.
The three tables stack above its east end with the NCO table lowest. Each
channel is asked for as 12 rows (45.36 um) and rounded up to the row grid,
which gives 47.54 um for both. The NCO and calibration tables sit back to back
with a gap of 2.18 um, where no row remains. The column ends at y = 576.16 um,
so the logic has the whole width above it and the west half beside it, and no
macro lies between the logic and any pin.

Every macro has a keep-out of 4 um. The rows are cut there, and a placement
blockage of the same size keeps global placement out as well. The read
registers, the wrappers' input registers and the hold buffers into the SRAMs
are meant to sit in the channels.

Pins
~~~~

The 47 cavity pins are on the south edge in the west corridor, in the
converter partition's order from west to east, each bus least significant bit
first, on Metal2 at a pitch of 0.96 um (two tracks) from x = 4.80 um:

========================== ======= ============================
Pins                       Count   x of the first and last (um)
========================== ======= ============================
``sample[0]`` to ``[13]``  14      4.80 to 17.28
``drive[0]`` to ``[15]``   16      18.24 to 32.64
``tune[0]`` to ``[15]``    16      33.60 to 48.00
``tune_valid``             1       48.96
========================== ======= ============================

All other pins are on the north edge, on Metal2, spread over the core width
at the largest whole-track pitch that fits (4.32 um for 186 pins). From west
to east they come in the order of the units that serve them: the drive
setpoint and the voltages over the west logic, then ``frame``,
``freq_word``, ``core_clk``, ``core_rst_n``, the test controls and the scan
ports in the middle, and the register bus over the table column. A port that
is in none of these groups stops the floorplan stage.

Power grid
~~~~~~~~~~

The partition has one supply pair, VDD and VSS. The grid is:

================ ============ ======== ======= ===========================
Layer            Direction    Width    Pitch   Use
================ ============ ======== ======= ===========================
Metal1           horizontal   0.44     3.78    cell rails
Metal5           horizontal   2.00     18.90   over each SRAM only, across
                                               its Metal4 supply bars
TopMetal1        vertical     2.20     50.40   stripes and supply pins
================ ============ ======== ======= ===========================

The rails reach TopMetal1 through via stacks at every crossing. Each SRAM's
``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars (upright, Metal4) are crossed by a
macro grid of Metal5 stripes, joined to Metal4 below and to TopMetal1 above.
The TopMetal1 stripes are the partition's supply pins, and the top joins them
from TopMetal2.

Note that the Metal5 stripes stop at the SRAMs. We first had them across the
whole core, but the grid generator joins only neighbouring layers of one grid,
so Metal5 straps in the core grid cut off the rail stacks to TopMetal1 and
left every rail unconnected. Metal5 over the logic would also have taken
signal tracks from the one layer that crosses the macros.

Signals use Metal2 to Metal5 (Metal1 only inside cells). Over a macro only
Metal5 is free, which is why no macro strip lies between the logic and its
pins.

Top
---

Outline
~~~~~~~

The four partitions stand in a row along the south edge, in the same
orientation (R0), 30.24 um from the west, south and east edges of the die and
24.96 um apart:

================================ =========================================
Quantity                         Value
================================ =========================================
Partition pitch                  844.80 + 24.96 = 869.76 um (1,812 tracks)
Die width                        2 x 30.24 + 4 x 844.80 + 3 x 24.96 = 3,514.56 um
Die height                       half the width in whole rows, 1,757.70 um
Partition origins                (30.24 + 869.76 c, 30.24), c = 0 to 3
Strip above the partitions       1,243.62 to 1,753.92 um, about 510 um
================================ =========================================

The pitch is a whole number of tracks and 30.24 um is a whole number of
tracks and rows, so every copy's pins land on the top's tracks in the same
way and no channel is wider than 24.96 um. The strip height follows from the
partition height, so it changes with the partition outline.

The program table sits in the north-west corner and the post-mortem buffer in
the north-east corner, both R0 with their pins facing south into the strip.
The top logic places itself between them, under the register port pins in the
middle of the north edge. Both SRAMs have the same 4 um keep-out and Metal5
macro grid as in the partition.

Pins
~~~~

Each cavity's 47 pins sit on the die's south edge straight below the same
pins of its partition, so they keep the converter order and each connection
is a 30 um vertical wire. ``core_clk`` enters at the middle of the channel
between cavities 1 and 2 (x = 1,757.28 um). All other ports are on the north
edge, centred at a pitch of 1.92 um: the register port, the events, the
resets and the test controls.

Power grid
~~~~~~~~~~

The top has the partition's lower grid over its own area (Metal1 rails,
TopMetal1 stripes, Metal5 over its SRAMs) and horizontal TopMetal2 straps of
5.00 um at a pitch of 50.40 um over the whole die, which are also its supply
pins. A macro grid on each partition joins its TopMetal1 pins to the straps
with vias only. Top signals may use Metal2 to TopMetal1.

The IR-drop limit of 3% per rail is split as 1.5% inside the partition and
1.5% at the top. No drop has been computed yet.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and the chains
are stitched after the first global placement, by location. The flops of one
clock domain are ordered in columns (50 um wide in the partition, 100 um at
the top), north to south in the first column and alternating after that, and
the order is cut into equal chains. A chain never ends on a synchronizer's
first stage (``*_sync.meta*``), because that would carry a metastable value
out of the block: the last other flop moves to the end instead.

========= ============ ===================================== ==================
Level     Clock        Ports                                 Flops (first run)
========= ============ ===================================== ==================
cavity    core_clk     ``scan_in[0]``, ``scan_out[0]``       1,084
cavity    core_clk     ``scan_in[1]``, ``scan_out[1]``       1,085
anhinga   core_clk     ``scan_in[8]``, ``scan_out[8]``       1,411
anhinga   core_clk     ``scan_in[9]``, ``scan_out[9]``       1,411
anhinga   reg_clk      ``scan_in[10]``, ``scan_out[10]``     92
========= ============ ===================================== ==================

The scan outputs are tied low in the RTL, and the stitch replaces the tie.

Placement results
-----------------

From the placement runs (``make place-cavity place-anhinga``) on the first
synthesized netlists, at the slow corner with the constraints of both levels,
ideal clocks and placement parasitics. The top is timed with the placed
partition's timing view, so paths inside the partitions are not in its
figures. All of these are estimates until the clock tree is built and the
design is routed and extracted.

============================ ============================ ==============================
Figure                       cavity                       anhinga
============================ ============================ ==============================
Cells after placement        20,316 and 4 SRAMs           32,270, 2 SRAMs, 4 partitions
Core (um)                    839.04 x 1,205.82            3,508.80 x 1,750.14
Starting utilization         52.94%                       not a target
Worst setup slack            +0.711 ns                    +0.595 ns
Total negative slack         0                            0
Worst hold slack             -0.68 ns, capture SRAM       -0.71 ns, post-mortem SRAM
============================ ============================ ==============================

The hold misses are all into SRAM inputs, whose hold time at the slow corner
is about 0.9 ns. They are left for hold repair after the clock tree, in the
channels in front of the macros.

Checks
------

``make ci-flow`` runs the partition through global placement and scan
stitching and stops on a constraint that matches nothing, an unconstrained
endpoint, a macro that is not fixed, lies outside the core, overlaps another
or is off the manufacturing grid, and a supply pin on no supply net. It then
runs ``scripts/check_floorplan.py`` on the placed partition, which checks the
starting utilization, the outline grid, the macro column, orientations,
channels and keep-outs, the pin sides and order, the routing and supply
layers and the scan chains. ``make check-floorplan-anhinga`` checks the top:
its aspect ratio, the partition row, origins and channels, the pin clusters,
``core_clk``, the SRAM corners, the layers and the chains. Both checks are
seen to fail on a bad input (``make check-floorplan-selftest`` and
``make ci-checks-selftest``).
