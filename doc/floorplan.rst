Floorplan and power grid
========================

The cavity partition is a tall block with its SRAMs in an L along the south
and east edges and its logic in the west half and the whole north part. The
four copies stand in a row along the south edge of the top, and the top's own
logic and its two SRAMs fill the strip above them. This document derives the
outlines, the macro positions, the pins and the grid, gives the scan chains,
and describes how the partition is taken from placement to GDS. The scripts
are ``flow/cavity/floorplan.tcl`` and ``flow/anhinga/floorplan.tcl`` with
their ``setup.tcl``, ``pins.tcl``, ``clock.tcl`` and ``eco.tcl``, and the
shared stages in ``flow/lib``.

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

With the netlist that includes the image canceller (22,442 cells, 2,456
flops) the floorplan run gives:

=============================== ==========================================
Quantity                        Value
=============================== ==========================================
Cells, scan flops counted       351,193 um2
Macros (3 x 256 x 32, 256 x 64) 241,646 um2
Core width                      844.80 - 2 x 2.88 = 839.04 um
Core height                     592,839 / 0.53 / 839.04 = 1,333.1 um,
                                rounded up to 353 rows = 1,334.34 um
Die                             844.80 x 1,341.90 um (one row of margin
                                at the south and north edges)
Starting utilization            52.95%
=============================== ==========================================

The outline was frozen with the RTL at these figures. The floorplan stage
takes the die and the core as fixed settings (``die_width``,
``die_height``, ``core_llx``, ``core_lly``, ``core_width`` and
``core_height`` in ``flow/cavity/setup.tcl``) rather than sizing them from
the netlist, so a change of the RTL moves the starting utilization and
leaves the outline alone.

Release 1.1 shares the partition's multipliers and leaves 19,185 cells after
synthesis where release 1.0 had 22,620, so the same outline now starts at
49.68% (``make signoff`` at dc0246a). The outline stays frozen all the same,
because the chip integrates it: its LEF, its pins and its place in the top
are those of release 1.0, and a smaller partition would move every pin and
channel that the chip has planned around. The floorplan check reports the
utilization against the frozen core and fails when it is more than half a
point over the 53% at which the outline was drawn. Up to release 1.0 it also
failed more than half a point under it.

From release 1.2 the check holds the start within a band of one point either
side of the figure recorded for the frozen outline, 49.68% at release 1.1,
so 48.68% to 50.68%. A netlist that lost logic by mistake starts low and
fails: the image canceller alone is about five points of the core. A loss
or gain of less than a point (about 11,000 um2, a small unit such as the
frequency bin) passes, and the equivalence and RTL checks are what catch
it. The revision cells and their read path of release 1.2 add about 0.07
points, and the spare cells come after the start, so the recorded figure
stands. Only a release that changes the RTL on purpose, or the synthesis
tool or its settings, may record a new figure, in this section and in the
check's setting, and its release notes say so.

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
NCO table (``*nco*``)                   416.64 x 118.78  425.28, 215.46   R0     south, channel A
calibration table (``*calibration*``)   416.64 x 118.78  425.28, 336.42   MX     north, channel B
bias table (``*tuning*``)               416.64 x 118.78  425.28, 548.10   R0     south, channel B
======================================= ================ ================ ====== ==================

The capture buffer lies on the south edge of the core, flush with its east
edge to within one site, so the west corridor is 57.12 - 2.88 = 54.24 um wide.
The three tables stack above its east end with the NCO table lowest. Each
channel is asked for as 24 rows (90.72 um) and rounded up to the row grid,
which gives 92.90 um for both. The NCO and calibration tables sit back to back
with a gap of 2.18 um, where no row remains. The column ends at y = 666.88 um,
so the logic has the whole width above it and the west half beside it, and no
macro lies between the logic and any pin.

The channels were 12 rows at first, and global routing then overflowed at
their west mouths (up to 32 wires for 19 tracks in a gcell, 852 edges over).
Every net of the two macros that share a channel leaves it westward on
Metal3 or Metal5, the only horizontal layers, so the mouth is as wide as the
channel. With 24 rows no gcell edge has more wires than tracks. The channels
still hold logic near their mouths and the register-bus read multiplexer,
which takes the read data of all three tables.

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

================ ============ ======== ======= ======== ==========================
Layer            Direction    Width    Pitch   Offset   Use
================ ============ ======== ======= ======== ==========================
Metal1           horizontal   0.44     3.78             cell rails
Metal5           horizontal   1.60     75.60   20.79    stripes over the logic
Metal5           horizontal   2.00     18.90   9.45     over each SRAM, across its
                                                        Metal4 supply bars
TopMetal1        vertical     2.20     50.40   12.60    stripes and supply pins
================ ============ ======== ======= ======== ==========================

Offsets are from the core's lower left corner to the first stripe, VSS first.
The rails run in the same direction as the Metal5 stripes and never cross
them, so each rail reaches TopMetal1 through a via stack wherever a
TopMetal1 stripe crosses it, and the Metal5 stripes join TopMetal1 at their
own crossings. The Metal5 stripes lie halfway between two rails (y = 24.57 um
is the first), which keeps them clear of the stacks. Each SRAM's ``VDD!``,
``VDDARRAY!`` and ``VSS!`` bars (upright, Metal4) are crossed by a macro grid
of Metal5 stripes, joined to Metal4 below and to TopMetal1 above. The core
grid's Metal5 stripes stop at the macros' keep-outs, where the macro grids
take over. The TopMetal1 stripes are the partition's supply pins, and the top
joins them from TopMetal2.

Two things are easy to get wrong here. A Metal1 to Metal5 connection makes no
via at all, because the layers never cross, and the grid generator then
finds every rail unconnected and stops with "unable to repair all channels".
And the TopMetal1 pitch must put a stripe of each net inside the west
corridor: with the first stripe 25.20 um into the core the corridor held only
a VSS stripe and the edge of a VDD stripe, so its VDD rails reached nothing.
With 12.60 um the corridor holds VSS at x = 15.48 um and VDD at x = 40.68 um.

The CI checks run the grid check on both nets of the scan-stitched
partition. With the vias of the corridor's VDD stripe removed from that
database, the check fails on VDD and names the 32 rail pieces that are cut
off.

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
Strip above the partitions       1,372.14 to 1,753.92 um, about 382 um
================================ =========================================

The pitch is a whole number of tracks and 30.24 um is a whole number of
tracks and rows, so every copy's pins land on the top's tracks in the same
way and no channel is wider than 24.96 um. The strip height follows from the
partition height.

This outline is frozen as well, and ``flow/anhinga/setup.tcl`` gives it as
fixed figures, the core at (2.88, 3.78) with 3,508.80 x 1,750.14 um. The
floorplan stage stops when the row of partitions, at the edge distance and
gap above, no longer spans the frozen die width exactly, which is what a
partition of another width would do.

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

The top has the partition's lower grid over its own area and horizontal
TopMetal2 straps over the whole die, which are also its supply pins:

================ ============ ======== ======= ======== ==========================
Layer            Direction    Width    Pitch   Offset   Use
================ ============ ======== ======= ======== ==========================
Metal1           horizontal   0.44     3.78             cell rails
Metal5           horizontal   1.60     75.60   20.79    stripes over the logic
Metal5           horizontal   2.00     18.90   9.45     over each SRAM
TopMetal1        vertical     2.20     48.32   10.88    stripes, each VDD stripe
                                                        8.00 um east of its VSS
                                                        stripe
TopMetal2        horizontal   5.00     50.40   8.82     straps and supply pins
TopMetal2        horizontal   5.00             18.22    one VDD strap below the
                                                        partitions
================ ============ ======== ======= ======== ==========================

Offsets are from the core's lower left corner to the centre of the first
stripe, VSS first. The lower layers are joined as in the partition, and
TopMetal1 joins TopMetal2 wherever they cross. A macro grid on each partition
joins its TopMetal1 pins to the straps with vias only. The core grid stops at
the 4 um keep-outs of the partitions, as it does at the SRAMs. Top signals may
use Metal2 to TopMetal1.

The lanes set the TopMetal1 stripes. Between two partitions the rows are only
16.32 um wide (879.36 to 895.68 um in the lane between cavities 0 and 1), and
in the side margins 23.04 um. With the partition's even spread of 25.20 um
between a VSS and a VDD stripe, the lane between cavities 0 and 1 and the east
margin held only a VSS stripe, the lane between cavities 2 and 3 only a VDD
stripe, and the lane between cavities 1 and 2 and the west margin none at all,
so their rails reached nothing. We take a pitch of 48.32 um instead, which is
1/18 of the partition pitch (869.76 um), and put each VDD stripe 8.00 um east
of its VSS stripe. Every lane and both side margins then hold the same pair
(x = 883.52 and 891.52 um in the first lane, 4.16 um inside its rows), and
the strip above the partitions has a pair every 48.32 um.

Without Metal5 stripes the grid generator had patched those lanes by itself,
with a TopMetal1 strap of each missing net along every lane and margin and a
VDD strap at y = 26.00 um below the partitions. With the Metal5 stripes added
it made no such patch. It found 213 pieces of VDD and 115 of VSS cut off,
built the grid again and removed 1,362 row pieces (26,078 um of rows), among
them every row of the west margin and of the lane between cavities 1 and 2,
which the clock trunk needs. The floorplan stage of both levels now stops when
the grid leaves the rows shorter than it found them. With the old stripes and
Metal5 it stops on the 26,078.40 um.

A strap that overlaps the end of a TopMetal1 stripe by less than a TopVia2
with its enclosure (1.90 um) gets no via there. Each strap therefore lies
wholly on the partitions' supply pins (y = 33.80 to 1,368.99 um), wholly on
the top's stripes, or across the lane and margin stripes alone. The VSS strap
at y = 1,373.40 um had overlapped the strip's stripes, which started at
1,375.42 um, by 0.48 um, and 68 crossings had no via. With the core grid held
off the partitions' keep-outs, the strip's stripes start at 1,379.07 um (VSS)
and 1,382.85 um (VDD), so that strap meets the lane and margin stripes only.
The margin below the partitions holds the first VSS strap and a VDD strap of
its own at y = 22.00 um, which crosses the short TopMetal1 stripes there, so
that the port buffers in that margin need not draw their current along the
rails to the nearest lane.

The IR-drop limit of 3% per rail is split as 1.5% inside the partition and
1.5% at the top. The partition is fed over its TopMetal1 pins. The top is
fed at both ends of each TopMetal2 strap (x = 3.0 and 3,511.5 um), as if the
chip's straps continued them to its pads, because feeding every strap along
its whole length would hide the drop along the straps. Sign-off's ``ir``
check gives:

========= ======== ========================== ============================
Level     Rail     Grid without Metal5 at the This grid (``make signoff``
                   top (af1ecfb, ``--only``)  at 10cd2a0)
========= ======== ========================== ============================
cavity    VDD      \-                         0.043% (0.51 mV)
cavity    VSS      \-                         0.040% (0.48 mV)
anhinga   VDD      0.166% (1.99 mV)           0.183% (2.20 mV)
anhinga   VSS      0.176% (2.11 mV)           0.178% (2.14 mV)
========= ======== ========================== ============================

The worst points lie in the middle of the strip, where the drop along the
straps from the die edges dominates.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and the chains
are stitched after the first global placement, by location. The flops of one
clock domain are ordered in columns (50 um wide in the partition, 100 um at
the top), north to south in the first column and alternating after that, and
the order is cut into equal chains. A chain never ends on a synchronizer's
first stage (``*_sync.meta*``), because that would carry a metastable value
out of the block, nor on a flop whose reset is tied off (behind any repair
buffers), because its scan output would stay unknown after reset: the last
other flop moves to the end instead. The stitch in the build of ``make
signoff`` at 10cd2a0 gives these chains:

========= ============ ===================================== ==================
Level     Clock        Ports                                 Flops
========= ============ ===================================== ==================
cavity    core_clk     ``scan_in[0]``, ``scan_out[0]``       1,248
cavity    core_clk     ``scan_in[1]``, ``scan_out[1]``       1,249
anhinga   core_clk     ``scan_in[8]``, ``scan_out[8]``       1,413
anhinga   core_clk     ``scan_in[9]``, ``scan_out[9]``       1,413
anhinga   reg_clk      ``scan_in[10]``, ``scan_out[10]``     92
========= ============ ===================================== ==================

The scan outputs are tied low in the RTL, and the stitch replaces the tie.
Synthesis ties the test pin (``SCE``) of the clock gates that it infers low,
so the swap joins those pins to ``scan_en`` as well (50 in the partition and
9 at the top), which keeps every gate open during shift. The gates that the
RTL instantiates already have ``scan_en`` there.

Until the stitch, every swapped flop shifts its own output back in, and the
scan output ports hang on their ties. Global placement therefore weights the
nets by timing but keeps none of the buffers and sizes of its own repair,
because a buffer on such an interim net drives nothing once the stitch moves
its loads (as ``rebuffer41`` and ``rebuffer919`` once did in the
partition). The electrical repair of ``5_place`` runs after the stitch and sees
the chains as they are.

Top to GDS
----------

The top follows the partition's stages, with the partition as a macro
described by its LEF and its three Liberty views.

The core_clk tree uses the same cells and limits as the partition's. It runs
from the pin in the middle of the south edge up the channel between cavities
1 and 2 and balances each partition's clock pin against the latency inside
the partition that the views give. The repair margins are the partition's.

In the timing views of the build of ``make signoff`` at 10cd2a0, the
partition's own tree adds 1.04 to 1.28 ns behind its clock pin at the slow
corner, and the top's registers are reached at 1.71 to 2.08 ns. reg_clk
enters from the north with 25 buffers.

Top signals route on Metal2 to TopMetal1, with the partition's reserves and
0.15 on TopMetal1. A gate inside a partition meets the top's wires through
the partition's own metal, which the top's router knows only from the
antenna figures of the partition's LEF, and the kit's antenna deck counts a
gate as protected once any diffusion joins its net on any layer. So a diode
(``sg13g2_antennanp``) is placed beside each partition input and beside
each top gate that a partition drives, before global routing (1,047 in the
build of ``make signoff`` at 10cd2a0). ``make check-antenna`` shows that
they are needed: with a diode protecting a gate only from the layer that
joins it, the top's GDS has no antenna marker, and 116 nets break the rules
once the diodes are taken out (``runs/closure.rst``).
The GDS merge replaces the partition's copies of kit cells by the kit's own
where they are equal, and stops on one that differs.

The repair after routing is the partition's, and at the top the registers
behind ``core_rst_n`` and the core-clock scan inputs get 0.15 ns more hold
in it.

In the flat view of the chip the port budgets count from the mean
clock arrival over every register, the partitions' included, which comes up
to 0.085 ns earlier than the top's own mean, and the test modes' hold from
``core_rst_n`` to its synchronizer missed there by 0.109 ns before this.

From the top's run to GDS (router's figures, the build of ``make signoff``
at 10cd2a0). Every stage's report times the shift mode, but only ``9_eco``
repairs in it:

======================= ========== ========== ============== ========== ==========
Figure                  5_place    6_clock    7_global_route 8_route    9_eco
======================= ========== ========== ============== ========== ==========
Cells                   29,081     30,207     31,767         31,770     31,930
Setup slack, slow (ns)  -0.218     +1.126     +0.839         +0.890     +0.890
Setup slack, fast (ns)  +2.683     +2.957     +3.031         +3.105     +3.105
Hold slack, slow (ns)   -0.694     +0.360     +0.357         +0.367     +0.367
Hold slack, fast (ns)   -0.288     +0.106     +0.080         +0.076     +0.109
Hold slack, shift fast  -0.288     +0.026     +0.005         +0.015     +0.074
(ns)
Hold buffers (share)    0          976        1,311          1,311      1,468
                                   (1.96%)    (2.47%)        (2.47%)    (2.71%)
======================= ========== ========== ============== ========== ==========

The setup miss at ``5_place`` is on ideal clocks and placement estimates, and
the clock-tree stage repairs it (see Placement of the top below). Global
routing leaves 247 gcell edges over the reserve by 846 tracks, and 36 of them
with more wires than free tracks, where the build at 2a35bff had 11. They lie
at the north end of the lane between partitions 2 and 3 and in the strip just
north of it, and the repair on the global routes leaves all 36. The detailed
router clears them, and both routes end with no violation and no antenna
violation.
The taller partition leaves a strip of about 382 um for the top's logic, in
place of 510 um.

Partition to GDS
----------------

After placement the partition goes through four more stages, each saved as
a database and a DEF in ``build/cavity``: the clock tree (``6_clock``),
global routing (``7_global_route``), detailed routing (``8_route``) and a
repair of the routed database (``9_eco``). A stage runs again only when the
content of one of its inputs changes. Every stage from the clock tree on
repairs with the slow and the fast corner loaded together, and every repair
uses the approved cells only. From global placement on, setup repair gives
the slack beyond its target back for area and power, by smaller cells and
fewer buffers on paths that meet the clock with room to spare.

Clock tree
~~~~~~~~~~

The tree is built from ``sg13g2_buf_4``, ``_8`` and ``_16`` and
``sg13g2_inv_4``, ``_8`` and ``_16``, with ``sg13g2_buf_16`` at the root. The
leaf clusters hold at most 8 sinks, because Liberty's fanout limit of 8 also
binds clock nets. Skew is bounded at 150 ps, since otherwise the tree builder
spends skew on the data paths and moves the port registers away from the
mean arrival that the port budgets count from. The constraints are then read
again with the tree in place, so that the port delays count from the mean
arrival, and timing is repaired: setup first, then hold.

The SRAMs need 0.37 to 0.91 ns of hold on their data and address pins at
the slow corner (0.06 to 0.36 ns at the fast one), and their inputs come
straight from the wrapper registers. With a balanced tree every such pin
took a chain of about eight buffers, 1,600 hold buffers in each partition
and 1,100 at the top in release 1.0. The tree therefore builds the SRAM
clock pins 1.1 ns ahead of the registers: the clock stage gives those pins
a latency of -1.1 ns before the tree is built, and the tree builder makes
that skew with its own cells and then removes the latency. The write paths
into the macros have about 7 ns to spare, and the read paths out of them,
where the macro's own clock-to-output of 5.2 to 6.5 ns sits, gain the 1.1
ns. In the partition the registers now lie at 1.05 to 1.76 ns and the
macro clock pins at 0.58 ns (slow corner, after the tree).

Hold is repaired with 0.03 ns of margin everywhere and 0.10 ns more at the
SRAM inputs, whose estimate before routing is the least sure, so the repair
holds their clock pins to a hold uncertainty of 0.15 ns. The repair pads
only the ends that miss that margin. Left to itself, the router's hold
repair also pads ends that meet it narrowly, and on the top's global routes
it spent 1,179 buffers on 73 missing ends and left the worst at +0.085 ns. The test pins of
all clock gates are on ``scan_en``, which drives a buffer tree within the
fanout limit.

Routing
~~~~~~~

Signals and clocks are routed on Metal2 to Metal5. Global routing keeps a
share of each layer in reserve for the detailed router: 0.65 on Metal2, 0.50
on Metal3 and 0.15 on Metal4 and Metal5. Metal2 and Metal3 carry most of the
pin access, and the reserve there keeps the detailed route short. Timing is
repaired once more on the global routes, and antennas are repaired with
``sg13g2_antennanp`` diodes at a margin of 30%. In the build of ``make
signoff`` at 10cd2a0 no net needed a diode on the global routes, and the
detailed router cured the 63 violations that its routes made with 64 short
jumps to a higher layer, so the partition holds no diode. Fill cells
(``sg13g2_fill_1`` to ``_8``) go in before detailed routing. Decap cells are
left out, because they break the Metal1 spacing rule M1.b beside some cells.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The routed stages extract the wires as sign-off does, with OpenROAD's
extractor on the stage's DEF, the kit's OpenRCX rules, sign-off's via
resistances, and the capacitance scaled by 1.12 at the slow corner and 0.88
at the fast one, one SPEF per corner. With the flow platform's rules and
one SPEF for both corners, the partition's worst path (``u_capture.tbl_ack``
to ``u_registers.rb_rdata[12]``, on weak drivers across the block) read
0.68 ns better than sign-off, and a buffer at 324 fF against Liberty's
300 fF read 289 fF.

``9_eco`` then repairs the routed database with those parasitics in the
functional, shift and capture modes at the slow and fast corners:
capacitance and slew with 5% in hand, setup to 0.10 ns and hold to 0.03 ns,
with the SRAM inputs' extra margin as before. The touched nets are routed
again around the others. The stage reads the SPEF files extracted from the
route's DEF and then reads the constraints again on them, so that the port
budgets count from the register that sign-off would pick on those wires.
The test modes matter for hold only.
Their paths from the reset pins and the scan inputs have hold checks that
the functional mode does not time.

The routing stages read the platform's technology LEF, which is the one that
sign-off reads. The kit's own LEF has another TopMetal1 pitch and spacing and
another TopVia1 rule, and a DEF written against it does not load against the
platform's.

Views
~~~~~

``make final-cavity`` writes the views that the top and the hand-off need:

=========================== ======================================================
File in ``build/cavity``    Content
=========================== ======================================================
``final.def``               routed layout
``final.v``                 routed netlist, without fill cells
``final.gds``               layout with the kit's cell and SRAM layouts merged in
``cavity.lef``              abstract, every used layer blocked over the die
``cavity_slow.lib``,        timing view of each corner, from the router's own
``cavity_typ.lib``,         extraction with the kit's rules, at the corner's scale
``cavity_fast.lib``
``cavity_slow.spef``,       those parasitics, one file per corner
``cavity_typ.spef``,
``cavity_fast.spef``
``cavity_func.sdc``,        constraints of each mode as read after the clock
``cavity_shift.sdc``,       tree, written by ``make handoff``
``cavity_capture.sdc``
=========================== ======================================================

The views take the router's extraction, because OpenROAD's once read one
net of the top's DEF partly open and ``make check-spef-nets`` needs every
pin of every net joined. The router's extraction reads 3.6% more
capacitance than sign-off's in the partition, most of it on nets under
5 fF. Each Liberty view is written in a session of its own with only its
corner loaded, because a session with several corners gives every view the
slow clock-to-output. The constraints are read without their driving cell, which
the view would otherwise count into every arc. The GDS is streamed from the
DEF with the kit's layer map, which draws each pin on its metal as well as on
the pin layer, and the merge stops on any placed cell without a layout. A few
of the SRAMs' leaf cells are empty in the kit's own GDS, and these are
allowed.

Results
~~~~~~~

From the partition's run to GDS in the build of ``make signoff`` at 10cd2a0,
which starts at a utilization of 53.35%. Slacks are from the router's own
timing at the slow and fast corners, with placement parasitics before
routing, global-route estimates at ``7_global_route`` and the wires extracted
as sign-off does from ``8_route`` on. Every stage from the clock tree on
reads the constraints again on its own wires, so the port budgets count from
the register that sign-off would pick on them.

======================= ========== ========== ============== ========== ==========
Figure                  5_place    6_clock    7_global_route 8_route    9_eco
======================= ========== ========== ============== ========== ==========
Cells                   24,945     26,850     27,084         27,084     27,140
Cell area (um2)         375,227    397,027    398,099        398,099    398,489
Setup slack, slow (ns)  +0.371     +0.919     +0.906         +0.867     +0.867
Setup slack, fast (ns)  +1.670     +1.806     +1.755         +1.830     +1.830
Hold slack, slow (ns)   -0.680     +0.166     +0.213         +0.214     +0.214
Hold slack, fast (ns)   -0.283     +0.044     +0.073         +0.070     +0.071
Hold buffers            0          1,472      1,580          1,580      1,636
Hold buffer area        0          3.25%      3.44%          3.44%      3.54%
(share of cell area)
======================= ========== ========== ============== ========== ==========

Placement at ``5_place`` has ideal clocks, and its total negative hold slack
is -71.2 ns before the tree. The shift and capture modes have the
functional mode's hold slack here. Global routing ends with 386 gcell edges
over their reserved capacity by 876 tracks in all, and none with more wires
than tracks. Both routes end with no violation of
the router's rules and no antenna violation. Here the repair after routing
only resizes 6 cells and adds 56 hold buffers for its margin.

The layer values of the wire model before routing are fitted to sign-off's
extraction (run record "Wire estimates before routing, and hold on the
cavity sample pins", section "On the closing build").
At ``7_global_route`` they read 9 of sign-off's 10 worst setup endpoints
within -0.09 and +0.05 ns, and hold within 0.035 ns. The register read
paths are the exception. Long nets driven by small cells through dense
wiring read light before routing, so ``u_registers.rb_rdata[17]`` reads
0.41 ns above sign-off at global routing and up to 1.09 ns above it at the
clock tree. The extracted stages read sign-off's register endpoints within
1 ps, and the output ports 0.066 ns low.

On the layout of a31f552, before the canceller, the same stages read +0.509 ns
of setup slack at global routing and +0.025 ns after extraction, and
``9_eco`` took it back to +0.176 ns (``runs/routed_repair.rst``).

The whole sign-off run of this layout in ``make signoff`` at 10cd2a0
(``signoff run signoff/cavity.toml --record``) passes all 29 checks that
apply to the partition:

=============================== =========== =========== ===========
Mode, corner                    slow        typical     fast
=============================== =========== =========== ===========
Setup slack, func (ns)          +0.869      +1.540      +1.858
Hold slack, func (ns)           +0.215      +0.132      +0.071
Hold slack, shift (ns)          +0.215      +0.132      +0.071
=============================== =========== =========== ===========

It reports no DRC marker, a clean LVS, a static drop of 0.043% (VDD) and
0.040% (VSS) against the specification's 1.5% for the partition, 12.9 mW at
the typical corner, and a clock latency of 1.21 ns with 0.17 ns of skew. The
layout of 2a35bff, before the routed stages were extracted as sign-off
extracts them, had passed in the same way with +1.006 ns of setup and
+0.064 ns of hold slack.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The tables above come from release 1.0. Release 1.1 shares the multipliers
that run once a frame and changes the clock tree and the repair (Clock tree
above, ``runs/recovery.rst``). From the build of ``make signoff`` at
dc0246a, with the same timing as above (slow corner for setup, and the
functional mode; sign-off's own figures are in ``runs/closure.rst``):

============ ============== ========== ========== ========== ==========
Level        Stage          Setup (ns) Hold, slow Hold, fast Hold
                                       (ns)       (ns)       buffers
============ ============== ========== ========== ========== ==========
cavity       5_place        +0.356     -0.715     -0.297     0
cavity       6_clock        +0.265     +0.161     +0.032     19
cavity       7_global_route +0.329     +0.164     +0.034     19
cavity       8_route        +0.415     +0.173     +0.040     19
cavity       9_eco          +0.415     +0.173     +0.040     57
anhinga      5_place        +0.409     -0.710     -0.295     0
anhinga      6_clock        +0.366     +0.293     +0.032     17
anhinga      7_global_route +0.821     +0.328     +0.035     215
anhinga      8_route        +0.845     +0.261     +0.066     215
anhinga      9_eco          +0.845     +0.285     +0.094     340
============ ============== ========== ========== ========== ==========

The partition starts at 49.68% and ends with 22,151 standard cells and
342,960 um2; the top with 20,572 and 327,205 um2. Global routing ends with
no gcell edge over its free tracks at either level. The top's 36 such edges
of release 1.0, at the north end of the lane between partitions 2 and 3,
went with the program setpoint path's eight multipliers; 53 edges of the
top and 208 of the partition use part of the reserve that the layer
adjustments keep. The hold buffers that the top's eco stage adds are on
the output ports that the partitions drive, the sample pins into the
partitions and the SRAM inputs.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the spare and revision cells to both levels in the same
outlines (``make signoff`` at 817b8b4). The partition starts at 49.68% as
before and ends with 22,791 placed cells and 351,036 um2 of cells, the top
with 21,114 and 332,463 um2. The spares take 5,879 um2 a level (1.67% and
1.77% of the cells' area), and every register lies within 231.9 um of a
cluster. The partition's clock tree now takes buffers of drive 4 and 8
below its root, which lowered its power from 4.08 to 3.69 mW
(``runs/spare_cells.rst``). The pins of both levels, their LEF shapes and
the south pin list are those of release 1.1. The LEF's antenna figures of
the pins differ, since they describe the wiring behind each pin.

Placement of the top
~~~~~~~~~~~~~~~~~~~~

From ``make place-anhinga`` on the synthesized netlist of the top, with
the routed partition's timing views, ideal clocks and placement parasitics
(build of ``make signoff`` at 10cd2a0). Paths inside the partitions are not
in these figures.

============================ ==================================
Figure                       anhinga
============================ ==================================
Cells after placement        29,081, 2 SRAMs and 4 partitions
Core (um)                    3,508.80 x 1,750.14
Setup slack, slow (ns)       -0.218, program setpoint multiplier
Total negative setup slack   -0.658 ns
Hold slack, slow (ns)        -0.694, program SRAM inputs
Hold slack, fast (ns)        -0.288
Total negative hold slack    -56.1 ns
============================ ==================================

The setup misses are four endpoints of one multiplier
(``u_program_setpoint.u_gain_iq.low_partial[21]`` and ``[23]`` to ``[25]``,
all from ``u_program_setpoint.gain_third_i[4]``). Placement repairs only
slew, capacitance and fanout, and the setup repair of the clock-tree stage
takes the worst path to +1.126 ns. The hold misses are into the SRAM inputs,
as they were in the partition before its clock tree, and are left for the
top's hold repair. These figures are from the top's netlist with its own
clock gating (25,686 cells and 36 clock gates after synthesis).

Timing at 125 MHz
-----------------

Release 1.3 runs ``core_clk`` at 8.000 ns. Every other budget stays as it
was in ns: the south ports' 3.1 ns, the register port's 9 ns on
``reg_clk``, the scan clocks, 0.26 ns of setup and 0.05 ns of hold
uncertainty and 5% OCV. A path that met 8.695 ns with 0.695 ns to spare
therefore meets 8.000 ns, and the plan starts from the placed paths of the
present RTL at the new period (``runs/timing_125.rst``).

Paths by group
~~~~~~~~~~~~~~

``make path-groups-LEVEL`` reads the placed database (slow corner,
functional mode, with the scan flops, clock gates, OCV and uncertainty)
and groups the worst endpoints by the units that each path joins. Placed
before the clock tree, the worst groups read:

========= =================================================== ========== ==========
Level     Group                                               Placed     Routed
========= =================================================== ========== ==========
cavity    ``frame_phase`` into the tuning loop's product      +0.206     +0.665
cavity    ``frame_phase`` into the canceller's products       +0.539     \-
cavity    setpoint CORDIC within itself                       +0.565     +0.432
cavity    register file to ``rb_rdata``                       +0.576     +0.626
anhinga   ``frame_phase`` into the program setpoint's CORDIC  +0.134     +0.623
anhinga   ``frame_phase`` into the square root                +0.169     +0.732
anhinga   ``frame_phase`` into the shared multiplier          +0.274     +0.856
anhinga   program table and post-mortem SRAM reads            +0.636     +1.572
anhinga   ``frame_phase`` into the sum loop's multipliers     +0.644     +0.764
========= =================================================== ========== ==========

The routed column is the same report on the routed and repaired database
with the flow's extraction; a dash marks a group that left the worst
twenty. Every group meets the period at placement, with 1.7% of it to
spare at the top, inside the 5% that a placed path may miss by and still
close after the tree. No group therefore needs a pipeline stage, a
multicycle path or a placement region, and the RTL is that of release
1.2.1 with ``REVISION`` minor 3.

The leading groups share one cause. ``frame_phase`` counts the eight
cycles of a loop update, and a few registers of it steer the selects of
the units that work once a frame across the middle of the strip (the top)
or the core (the partition), so the paths are long wires before they are
deep logic. Should a later change cost these paths their slack, the first
fix is a copy of the phase register in each unit, which moves no edge of
the loop and adds no cycle.

Latency and what software sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No stage is added, so the loop keeps its 33 of the 43 cycles that the
specification allows, one sample per cycle and an update every eight
cycles, now 15.625 MHz. No register changes its answer edge, no multicycle
path or false path inside a clock is added, and the model, the interface
and the locked testbench see the same edges as at release 1.2.1. What moves
is time in ns: a frame lasts 64 ns, and the register port's crossing costs
the same number of core edges, each 8 ns. The image ripple and step figures
were run again at 125 MHz (Specification, Image canceller).

Hold
~~~~

Hold is judged at the fast corner with 0.05 ns of uncertainty, as before.
The top repairs hold after the clock tree and after routing, no longer at
global routing, and after routing, on the extraction that sign-off reads,
its SRAM pins get no more than the clock's own margin. The partition keeps
its repair after the clock tree, at global routing and after routing, with
0.10 ns more at its SRAM pins. Release 1.2's top placed 514 hold buffers,
285 of them at global routing and 269 in all on nets that the partitions
drive to the top's outputs. The partitions' clock pins stand 0.77 ns ahead
of the register that the output ports' budgets count from, and the routes'
estimate of the top's deep tree read 0.25 ns later than the extraction, so
the repair at global routing buffered outputs that met hold once routed.
Without it the top places 76.

Spare grid and scan
~~~~~~~~~~~~~~~~~~~

The top keeps release 1.2's grid and adds one cluster in each of the sum
loop's I and Q datapaths, placed at the middle of the cells that feed its
integrator and drive registers (Spare cells). ``make
spare-control-anhinga`` places the top again without clusters from the
same scan-stitched database, and the grid stands while the clusters cost
at most 0.10 ns of setup after routing. The saturation flags are RTL
registers in this release, so they are on the scan chains like every
other flop and ``make check-scan`` shifts through them.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels carry spare cells and revision cells, so that a
functional change after the masks are made needs new masks only for the
wiring layers (Specification, Identification and revision).

Spare cells
~~~~~~~~~~~

A functional change of a few registers needs registers with a reset, the
gates of their input cones (two- and three-input gates, an and-or-invert, an
or-and-invert, a multiplexer for an enable or a select, an XOR for a compare
or a parity), inverters for polarity and a strong buffer to drive a long
net. Each cluster holds one such set, all from the approved list:

================== ===== ============= =============================================
Cell               Count Area (um2)    For
================== ===== ============= =============================================
sg13g2_sdfrbpq_1   2     127.01        a new or retimed register with its reset,
                                       which a metal change can also splice into
                                       a nearby scan chain
sg13g2_nand2_1     2     14.52         input cones
sg13g2_nor2_1      2     14.52         input cones
sg13g2_nand3_1     1     9.07          input cones
sg13g2_nor3_1      1     9.07          input cones
sg13g2_a21oi_1     1     9.07          and-or-invert
sg13g2_o21ai_1     1     9.07          or-and-invert
sg13g2_mux2_1      1     18.14         an enable or a select
sg13g2_xor2_1      1     14.52         a compare or a parity
sg13g2_inv_1       2     10.89         polarity
sg13g2_buf_4       1     14.52         a long net
sg13g2_tiehi       1     7.26          a constant 1 for the change, open until then
sg13g2_tielo       5     36.29         the 38 tied inputs, at most 8 on each,
                                       since the kit's fanout limit binds tie
                                       cells too
================== ===== ============= =============================================

A cluster is 21 cells and 293.9 um2. Each level has 20 clusters, 5,879
um2: about 1.7% of the partition's standard-cell area at release 1.1
(342,960 um2) and 1.8% of the top's (327,205 um2). The records of each
release give the figures of its own layout.

The clusters stand on the standard-cell rows of every region. In the
partition they stand on a grid of four columns and five rows over the whole
core, so that the SRAM channels, where the tables' read and write registers
sit, get theirs too. At the top they stand in ten columns and two rows over
the strip above the partitions, clear of the two SRAMs. Every register of a level lies within
300 um of the centre of a cluster, measured along x plus y; the records give
the largest distance of each layout.

The partition's grid is even over the core, and the two points that fall on
the calibration table move into the channel above it. The top's strip is
only 378 um tall, and with its two rows at a quarter and three quarters of
its height a register at its edge, halfway between two columns, would lie
175 + 94 um from the nearest cluster. The top's rows therefore stand 50 um
inside the strip and the north row is shifted by half a column, which keeps
every point of the strip between the SRAMs within 230 um. The four points of
that row under the SRAMs move below their keep-outs, and the strip's far
corners under the SRAMs then lie up to 258 um from a cluster, so the check
on the registers themselves decides. The settings are in
``flow/cavity/spares.tcl`` and ``flow/anhinga/spares.tcl``.

How they are built
~~~~~~~~~~~~~~~~~~

* The placement stage inserts them after scan stitching and before the
  electrical repair and legalization, at their grid points, and the
  legalizer puts each cell on the nearest free sites. They never reach the
  scan chains, which are stitched before them, and the scan checks leave
  out flops named as spares.
* Every input is tied low through the cluster's tie-low cells, the spare
  flops' clock pins included, and every output is left open. A spare flop
  so holds its reset and takes no clock power, and the tree builder never
  sees it. Sign-off's timing checks accept a register whose clock pin is
  tied (no register clock pin without a clock, no register clocked in no
  mode, in a run on the partition with its spares). A change that uses a
  spare flop adds it to a leaf net of the tree as a new sink (see the rules
  below).
* Names say what a cell is: ``spare_cNN_KIND_I`` for cluster NN, with its
  tie nets ``spare_cNN_tie_J``.
* Spare cells and their tie nets are set dont_touch, so that the electrical
  and timing repair neither sizes, buffers nor removes them.
* The project's own check that every cell drives a load lists the spare
  cells and the revision cells by name as a class of their own and still
  fails any other cell without a load. The area table gives them as a class,
  and the layout picture of each level marks the clusters.
* Their leakage at the typical corner comes from the Liberty (about 3.4 nW a
  cluster), and the records give it apart from the power of the rest.

Revision cells
~~~~~~~~~~~~~~

Each level has 24 revision cells, each a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` side by side, with the bit's net on one of them and read
only by the read multiplexer of its register. Both are dont_touch from synthesis on.
The placement stage fails unless it finds exactly 48 such cells, moves the
unused cell of each pair beside the used one before legalization, so that
the wire that sets the bit is a few microns long, and then locks both in
place for the later stages. The cell that is not used drives a net of its
own with no load, which synthesis leaves in place, and a metal-only change
moves that net to the other cell when it moves the bit.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

From release 1.3 a change starts from release 1.3's layout, rebuilt from
b65bf35 and held to the checksums of its ``make signoff`` run
(``eco/release-1.3.sha256``). Release 1.2.1's change below was built on
release 1.2 and is rebuilt from b23bcc8.

A metal-only change keeps every cell of the release where it is, at its
size and orientation, fill included, and changes only wires and vias on
Metal1 to Metal4 and the cuts Via1 to Via3. Metal5 and above, with Via4 and
the higher cuts, stay as released. They carry the partition's grid and SRAM
straps and the top's straps, and signal wires as well: about one net in
fifteen in the partition has a Metal5 segment, and so do a seventh of the
top's. A net that loses a pin is routed again whole, so it must have no
wiring above Metal4 in the release, and the stage refuses a patch that
takes a pin off such a net. A net that only gains pins and has wiring
above Metal4 is tapped instead: it keeps its release wiring, Metal5
included, and gets a branch on Metal1 to Metal4 to each new pin. A net
that only gains pins below Metal5 is routed again whole, like any touched
net. The
pins, their order and the outline stay too, so the change drops into the
chip without a new floorplan.

A functional change becomes a patch by script (``make eco-patch
ECO=NAME``, ``scripts/eco_patch.py``), from the release's final netlist and
DEF and the changed RTL synthesized with the release's settings:

#. Both netlists are simulated on 2,048 random patterns, with every
   register, clock gate, SRAM and partition output as a free input named by
   its instance and pin, and the scan enable and test mode held at 0. The
   patterns are biased by segment (ones at 1/2 down to 1/64, and up to
   63/64), so that a wide AND or OR of registers, such as an address decode
   or the read-back OR, still moves. A register whose next state differs,
   or that the release lacks, is the change.
#. The new logic in front of each such register is walked back from its D
   pin and cut at the first nets that a release net (either polarity) or the
   OR of two release nets matches on every pattern. A match is only taken
   once a SAT proof over the two cones, with the register outputs free,
   shows it to hold, so a rare condition that the patterns never reach
   cannot pass for another net.
#. A node need only match where the register can see it: where flipping it
   flips the register's next state (its care set), found by simulating the
   cone again with the node forced to 0 and to 1. A release net or the OR of
   two that agrees with the node on its care set may stand in for it, the
   one whose pins lie nearest the registers that the new register reads
   first. Each such match is proved on the register's whole next state,
   with the matches found before it in place. A proof that fails gives a
   counterexample, which both netlists simulate, and which then refuses
   every candidate that it contradicts; the terms finally picked by place
   are proved together once more. The release computes a saturation, for
   instance, from a net that is the negative overflow only while the loop
   is enabled, since the clamp clears the integrator otherwise; a flag
   register that reads it only when the loop is enabled may use it.
#. The cone between the cut and the register is mapped again onto the
   spare mix alone (every other cell dont-use), and its cells are taken
   from the clusters nearest its inputs, the mapping that lies nearest of
   four narrowing sets of spare types kept.
#. A new register takes a spare flop. Its clock and reset pins join the
   leaf nets that drive the same pins of its neighbours in the new netlist
   (the registers on the same clock, gating and reset), the nearest with
   fewer than eight loads. A register whose next state is the release's
   OR a term of a new register gets the term ORed in front of it, at its D
   pin or, where that net reaches Metal5, at a net further up with one
   load and wiring below Metal5 that forces D high by itself.
#. The patch is written with the names of the release's DEF and a comment
   per group of edits. The stage then builds it, equivalence proves it
   against the changed RTL, and sign-off judges it with the ``[frozen]``
   configuration.

A release net is chosen with the true polarity first, then one without
Metal5 wiring, then the nearest, and never one with eight loads already.
The nearest is judged by the net's pin nearest the new gate, where the
router joins a branch to it, and so is the load that the branch adds to
the net's driver (``--nearest-pin``); the cuts under the care set are
``--care``. The partition's patch is the same with and without both.

The stage (``make metal-eco-LEVEL``) takes the routed layout of a release
(its final DEF) and the patch, opens and joins the pins that it names, removes the wires of
every net that it touches, routes those nets again with the layers above
Metal4 held as they are, and writes the final views and GDS of the variant
into a folder of its own beside the release's build. The sign-off
configuration of the variant holds a ``[frozen]`` section with the
release's final layout as its start, keeping the ports, base layers, pins,
pin order and outline, and allowing wiring on Metal1 to Metal4 and Via1 to
Via3 alone. Its design description sets the build settings of the metal
revision, which reach synthesis, equivalence and sign-off alike.

A change in the partition changes its GDS and may change its timing views,
so the top is built again on them (its own patch raises at least its own
metal field) and signed off with the partition's variant, whose sign-off
run the top's levels check reads.

A patch is a text file for each level, ``eco/NAME/cavity.patch`` and
``eco/NAME/anhinga.patch``, with one edit a line and ``#`` for comments:

=========================== ==================================================
Line                        Edit
=========================== ==================================================
``disconnect INST PIN``     takes the pin off its net
``connect INST PIN NET``    joins a pin that is on no net to the net
``create_net NAME``         adds a net without pins
``revision metal N``        moves the net of each of the eight metal bits to
                            the tie cell of that bit of ``N``
=========================== ==================================================

A pin must be taken off its net before it joins another, so every move
stands in the patch as two lines. ``make metal-eco-cavity ECO=NAME`` and
``make metal-eco-anhinga ECO=NAME`` write the change into
``build/eco/NAME/cavity`` and ``build/eco/NAME/anhinga``: the DEF, the
netlist and the GDS, the timing report of every mode and corner, the setup
and hold slack through each touched net (``9_eco_nets_timing.rpt``), and
for the partition its LEF and a Liberty view per corner. The top's change
reads the partition's change, and its GDS holds the partition's new GDS.
``build/eco/NAME/cavity.json`` and ``anhinga.json`` are the designs for
sign-off, with the patches' metal revisions as the build settings of the
RTL.

The router, asked to route a few nets on a routed layout, moves wires of
other nets to make room, and it routes a net anew wherever its wire lies
above the top routing layer that it is given. So the stage does not route
in the release's database. It reads the release's DEF, applies the patch,
and turns every net that the patch did not touch into a special net whose
wires are fixed shapes. Only the touched nets are then routed, globally
and in detail, on Metal2 to Metal4. A pin that was open in the release,
such as a spare cell's output or the unused cell of a revision pair, may
lie under other nets' wires, and the router found no way into such a pin
while they were held. So a net with a wire or via on Metal1 or Metal2
within 1 um of such a pin is routed again with the touched nets, unless it
is a clock net or has wiring above Metal4, and the stage names these
neighbours in its log. Their entries replace theirs in the
release's DEF, and every other line of that DEF stays as released. A
second session reads the result, runs the router's DRC check and the
antenna check, and writes the database from which the release's own make
rules build the views, reports and GDS.

A tapped net (one that gains pins, loses none and has release wiring above
Metal4) is held like the untouched nets, with all its wiring as fixed
shapes and its pins, except for one anchor pin, the release pin nearest to
its new pins. The anchor and the new pins form a branch net that is routed
with the touched nets. The router takes the held wiring for another net's,
so it enters the anchor beside the release via at the spacing of two nets,
and its markers between a tapped net and its own branch are not counted in
that session. Where it finds no way into the anchor, the next nearest pin
of the net is tried, up to the eighth. The tapped net's entry in the new
DEF is the release's, with the new pins added to its connections and the
branch's wiring added after its own as new segments. For every clock net
that gains a sink the stage writes the net, its driver, and its sinks before
and after the change to ``9_eco_clock_sinks.rpt``, and it fails when a net
that gains loads has more than the Liberty max_fanout of 8.

The stage fails when a net that loses a pin has wiring above Metal4 in the
release, when the route adds or removes a cell or leaves a violation, when the antenna check finds one, when the new DEF differs from
the release's in a cell, pin, supply wire or untouched net, or on Metal5,
Via4 or above, or when a tapped net lacks any item of its release wiring
(``scripts/def_compare.py``), and when the partition's LEF
differs from the release's in a pin or obstruction
(``scripts/lef_compare.py``). The order of the supply pins in the LEF
follows the DEF and is not compared. In sign-off's ``[frozen]`` section,
``layers`` names the layers that must stay as they were, so the
configurations of a change list Via4, Metal5 and the layers above them.

Rules for a patch, each from a risk that the stage cannot see:

* Clock: a spare flop joins the tree on a leaf net of its clock domain and
  gating that drives fewer than eight sinks (the fanout limit), near it. Its
  clock then has the latency of that leaf, which lies within
  the spread of the level's registers (1.05 to 1.76 ns at the slow corner in
  the partition at release 1.1), so a path from an early register needs
  hold margin of its own: put spare inverters or buffers in series where the
  stage's hold report shows less than 0.1 ns. A register at a port must
  also meet the sign-off bound on its clock arrival.
* Reset: the flop's reset pin moves from the tie net to the synchronized
  reset of its domain, after the test-mode bypass, on a net with fewer than
  eight loads.
* Antennas: a spare input joined to a long net can break the antenna rule,
  and a metal-only change cannot add a diode. The stage runs the antenna
  check; a violation is mended by a spare buffer near the input.
* Scan: a spare flop is outside the chains, so a register built from one is
  not tested by scan until a change splices it into a chain through its
  scan data and enable pins, which the record of the change says.
* The revision cells of the level change with every patch, so that software
  can tell the masks apart.

Release 1.2.1: the saturation flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 adds ``drive_sat`` to the partition's ``STATUS`` and
``loop_sat`` to the top's (Specification, Saturation flags) on the layout
of release 1.2, rebuilt from 817b8b4 with its recorded checksums (``make
release-base``). The patches ``eco/saturation/cavity.patch`` and
``eco/saturation/anhinga.patch`` are derived by ``make eco-patch
ECO=saturation`` and set the metal revision to 1 at both levels, so both
read ``REVISION`` 0x00010201. The nets below are the release's, as the
patches name them. The partition's patch is the one of the first build of
1.2.1 (026a106), which had the partition's flag alone, and builds the same
layout.

========================== ========================================================
Item                       Partition
========================== ========================================================
Clamp register             ``spare_c08_sdfrbpq_0`` (cluster 08, by the upconverter),
                           D on ``_14531_``, the select of the upconverter's clamp,
                           proved equal to the RTL's condition
Flag register              ``spare_c11_sdfrbpq_0`` (cluster 11, by the register
                           slave)
Clear                      the write strobe and the decode of offset 0x002 from the
                           input registers (``_01648_``, ``_01651_``, ``_01668_``,
                           ``_01676_``, ``rb_addr_q[1]``, ``rb_addr_q[6]``,
                           ``rb_addr_q[7]``) and ``rb_wdata_q[2]``
Read                       the term ``drive_sat`` AND ``read_select[2]`` enters at
                           ``_02023_`` into ``_18921_/B``, as ``_02023_`` AND NOT
                           the term, because the D net of ``rb_rdata[2]`` reaches
                           Metal5 and a net at 0 there forces that D high
Clocks                     ``clknet_leaf_148_core_clk`` (flag) and
                           ``clknet_6_0__f_core_clk`` (clamp), each 7 sinks before
Resets                     ``net17035`` and ``net16824``, leaves of the core reset
                           tree
Spare cells                18 in clusters 08, 10, 11 and 14, two of them buffers on
                           long hops
========================== ========================================================

Both clock nets carry the free-running ``core_clk``, so the two flops see
every edge at which the clamp or the flag can change. The flag's net drives
registers of the register slave, so the flag has their latency. No leaf of
the upconverter's registers within 150 um of cluster 08 has room under the
fanout limit, so the clamp register takes the net one buffer above them,
with an earlier clock. Its one path out goes to the flag register, a cycle
of logic and a long wire away, and the stage reports its hold at the fast
corner with the other touched nets. The reset nets are leaves of the tree
of the synchronized core reset, chosen the same way.

Scan is left out: both flops keep their scan enable and scan data on the
cluster's tie nets, and the chains, their description and the scan check
stay those of release 1.2. The scan check names them as the change's
registers off the chains, and ``make check-spares-cavity`` counts the
stuck-at faults of the change's cells that scan does not reach: 110 on
their 55 pins, 0.070% of the partition's 156,528. Splicing a
flop into a chain would have changed a chain's length and order, the chain
description and the shift paths of the level, in a release that keeps
every other register as it was.

At the top, the RTL registers each of the loop's four saturations (the
integrator's and D's, for I and Q) at the edge of its update, beside its
own clamp, and sets ``loop_sat`` from those four registers one edge later.
The release has no net for an overflow of the loop's sums as a whole, but
the clamps of the integrator and of D each read two nets that carry the
overflow above and below the range, some of them only while the loop is
enabled (with the loop off, the clamp clears the register whatever the
sum). The flag registers read them only at an enabled update, so the
derivation cuts there under the care set (above):

========================== ========================================================
Item                       Top
========================== ========================================================
Integrator I register      ``spare_c15_sdfrbpq_1`` (cluster 15, by the I datapath):
                           ``_07135_`` (not above 2^31 - 1), ``_07086_`` (not
                           below -2^31 while enabled), ``_04508_`` (not enabled),
                           ``_04452_`` (not phase 2, the integrator's update)
Integrator Q register      ``spare_c07_sdfrbpq_0`` (cluster 07, by the Q datapath):
                           ``_07433_`` (not above), ``_07436_`` (not below while
                           enabled), ``_04910_`` (the signs of the integrator and
                           the product differ, so the sum cannot leave the range),
                           ``net28331`` (phase 2), ``_04925_`` (not enabled)
D I register               ``spare_c15_sdfrbpq_0``: ``_04676_`` (not above the
                           18-bit range and enabled), ``_04682_`` (not below while
                           enabled), ``_04193_`` (not phase 3, D's update),
                           ``_04506_`` (not enabled)
D Q register               ``spare_c06_sdfrbpq_0`` (cluster 06): ``_04924_`` (not
                           above while enabled), ``_04937_`` (below while enabled),
                           ``net28869`` (phase 3), ``_04507_`` (not enabled)
Flag register              ``spare_c05_sdfrbpq_0`` (cluster 05, by the register
                           block); the four registers ORed in clusters 06, 14 and
                           05, four of the hops between clusters through spare
                           buffers of clusters 04, 06, 14 and 15
Clear                      the write strobe and the decode of offset 0x0002
                           (``_01395_``, ``_01401_``, ``_11888_``) and
                           ``acc_wdata[3]`` by its buffered copy ``net27958``
Read                       the term ``loop_sat`` AND ``read_select[2]`` ORed in at
                           the D pin of ``acc_rdata[3]`` (``_12118_``), whose net
                           has no Metal5 wiring
Clocks                     ``clknet_10_9__f_core_clk`` (both cluster 15 flops, 6
                           sinks before), ``clknet_10_18__f_core_clk`` (7),
                           ``clknet_leaf_11_core_clk`` (7) and
                           ``clknet_leaf_85_core_clk`` (7, the flag)
Resets                     ``net28706``, ``net28707``, ``net28744``, ``net28776``
                           and ``net30129``, leaves of the core reset tree
Spare cells                31 in clusters 04, 05, 06, 07, 14 and 15, five of them
                           buffers on long hops (one in D Q's cone)
========================== ========================================================

All four clock nets carry the free-running ``core_clk``, so the registers
see every update edge and every clearing edge. Three of them lie one or two
buffers above the registers' own leaves (the lowest nets with room whose
driver is within 150 um), so those flops are clocked up to 0.7 ns ahead of the registers
that launch into them, which costs setup: the least setup slack through
a touched net is 0.347 ns, into the D Q register. Each net that a register
reads was proved, with the others, to give that register's next state of
the changed RTL, and sign-off's equivalence proves the patched netlist
against the changed RTL. Scan is left out at the top as in the partition:
the five flops stay off the chains, and ``make check-spares-anhinga``
counts the stuck-at faults that scan does not reach.

The first build of 1.2.1 left ``loop_sat`` out: its derivation cut only at
exact matches, which the overflow has only in the adders' last bits, and
every form built on those broke the 0.87 ns transition limit (the
metal-only change's record, The top's flag, gives the forms tried).

Checks
------

``make ci-flow`` runs the partition through global placement and scan
stitching and stops on a constraint that matches nothing, an unconstrained
endpoint, a macro that is not fixed, lies outside the core, overlaps another
or is off the manufacturing grid, and a supply pin on no supply net. It then
runs ``scripts/check_floorplan.py`` on the placed partition, which checks the
die and core of the floorplan and of the placement against the frozen
outline, the starting utilization within it, the outline grid, the macro
column, orientations, channels and keep-outs, the pin sides and order, the
routing and supply layers and the scan chains. ``make check-floorplan-anhinga``
checks the top: its frozen outline (and reports the utilization within it),
its aspect ratio, the partition row, origins and channels, the pin clusters,
``core_clk``, the SRAM corners, the layers and the chains. Both checks are
seen to fail on a bad input (``make check-floorplan-selftest`` and
``make ci-checks-selftest``). ``make check-cells-cavity`` holds the routed
netlist to the approved list, clock nets included, and fails on any cell
none of whose outputs reaches a cell input or an output port. A flop may
leave Q or Q_N unused, and an SRAM or a partition some of its data bits,
because these serve through the other outputs. Cells without outputs
(fill, decap and antenna diode cells) are not judged, and a tie cell is
judged like any other. ``make check-unloaded-selftest`` shows the rule
failing on ``tests/cases/unloaded_cells.v``, which also holds spare and
revision cells that it lists as their classes.

``make check-spares-cavity`` and ``make check-spares-anhinga`` hold the
final DEF of each level to the spare cells above: 20 clusters of the mix in
the table, named as planned, every input on a tie net of its own cluster with
at most 8 loads, every output open, no spare on a scan chain or a clock net,
and every register within 250 um of a cluster centre. They print the largest
distance and the spares' share of the standard-cell area.
``make check-spares-selftest`` removes cluster 07 from the partition's final
DEF and puts an input of a spare on the clock tree, and the check must name
all three faults and the registers left out of reach. The scan check leaves
the spare flops out of the flops that the chains must cover and fails on a
spare flop in a chain.
