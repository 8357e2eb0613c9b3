Top grid with Metal5 stripes
============================

The top's lower grid had no Metal5 stripes, although the floorplan asks for
the partition's lower grid at the top as well. Adding the partition's Metal5
stripes (1.60 um at 75.60 um) to the top at af1ecfb, in a scratch run of the
floorplan stage, reproduced the fault: the grid generator found 213 pieces of
VDD and 115 of VSS cut off, built the grid again, and removed 1,362 row
pieces. The rows fell from 1,899 to 537. Every row of the west margin and of
the lane between cavities 1 and 2 was gone, the other lanes and the east
margin kept about 140 of their 355 rows, and the strip lost 8 of its 109. It
also left 276 crossings of TopMetal1 and TopMetal2 without a via.

Cause. The lanes between the partitions hold rows only 16.32 um wide, and the
side margins 23.04 um. The TopMetal1 stripes stood 25.20 um apart (VSS, then
VDD, at a pitch of 50.40 um), so the first lane and the east margin reached
only a VSS stripe, the third lane only a VDD stripe, and the second lane and
the west margin none. Their rails were cut off in every version of the grid.
Without Metal5 the generator had patched this itself, with a TopMetal1 strap
of each missing net along every lane and margin and a VDD TopMetal2 strap at
y = 26.00 um, and the grid check passed. With Metal5 in the grid it made no
such patch and dropped the rows instead, with a warning only. A second fault
was already in the layout of af1ecfb: the VSS strap at y = 1,373.40 um
overlapped the strip's TopMetal1 stripes, which started at 1,375.42 um just
above the taller partitions, by 0.48 um, and 68 of its crossings had no via.

Fix. The TopMetal1 pitch is 48.32 um, 1/18 of the partition pitch, with each
VDD stripe 8.00 um east of its VSS stripe, so every lane and both side margins
hold the same pair. The partition's Metal5 stripes are added. The core grid
stops at the partitions' 4 um keep-outs, which moves the strip's stripes up to
1,379.07 um (VSS) and 1,382.85 um (VDD), clear of that strap. The margin below
the partitions gets its own VDD strap at y = 22.00 um, and the sign-off feed
points of the old strap at 26.00 um move to it. The floorplan stage of both
levels now stops when the grid leaves the rows shorter than it found them.
With the old stripes and Metal5 it stopped with "the grid removed 26078.40 um
of rows", and with the new grid the generator reports no cut-off piece, no
missing via and no patch. The partition's grid is unchanged (its floorplan DEF
has the same supply nets, and its LEF is the same file).

Both layouts were built with ``make final-cavity final-anhinga`` (four
threads), the first from an empty build folder at af1ecfb, the second with
this change, which runs every stage of the top again. Both were judged with
``signoff run signoff/anhinga.toml --only grid,ir,routing``, each with an
``--out`` folder of its own. Router figures are from ``flow/lib/report.tcl``
at each stage.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 51 s
   PASS  routing      6 of 6 items passed, 220 s
   PASS  ir           2 of 2 items passed, 231 s
   drop/VDD  0.14808 % (at most 1.5), 1.78 mV at rebuffer2815 (1895.01, 1451.35)
   drop/VSS  0.15917 % (at most 1.5), 1.91 mV at _29796_ (1899.51, 1455.57)

================================== ========================== ==========================
Figure                             af1ecfb                    This grid
================================== ========================== ==========================
Rows after the grid                1,899                      1,899
Crossings without a via            68 (VSS)                   0
Static drop, VDD (sign-off)        0.166% (1.99 mV)           0.148% (1.78 mV)
Static drop, VSS (sign-off)        0.176% (2.11 mV)           0.159% (1.91 mV)
Global route, first pass           211 edges over the         193 edges over the
                                   reserve by 447 tracks,     reserve by 562 tracks,
                                   all with free tracks       7 with more wires than
                                                              free tracks
Global route after repair          222 edges by 450 tracks,   37 tracks above the least,
                                   all with free tracks       7 edges over free tracks
Global route, wall time            9.7 s                      29.1 s
Detailed route, violations         0                          0
Detailed route, wall time          8.9 s                      12.3 s
``make final-anhinga``             2 min 41 s                 3 min 08 s
Setup WNS, slow, ``9_eco`` (ns)    +0.717                     +0.376
Hold WNS, fast, ``9_eco`` (ns)     +0.081                     +0.101
Hold buffers (share of area)       2,407 (4.31%)              2,286 (4.09%)
Signal wire length (sign-off)      2,297,356 um               2,344,397 um
Signal vias (sign-off)             245,117                    252,538
================================== ========================== ==========================

Both drops are about a tenth of the top's 1.5% share, and the worst points lie
in the middle of the strip, far from the feed points at the die edges. The
routing figures moved the other way. The worst gcells lie at the top of the
lane between cavities 0 and 1 (x = 878 to 900 um, y = 1,325 to 1,375 um),
where top logic is placed in the lane's rows, and the global router names a
point near it as the tightest. That spot was already the worst at af1ecfb.
Across the lane at y = 1,360.8 um the three gcells offer 42 vertical tracks
for 80 wires, against 44 for 72 before: the new VSS stripe lies within one
gcell, where the old one straddled two, and takes two tracks, but most of the
rise is in the wires. A run with this grid but without the Metal5 stripes, to
global route only, gave 168 edges over the reserve by 514 tracks and 6 with
more wires than free tracks, so the Metal5 stripes are not what crowds it. We
read the difference as a change of placement, but did not prove it with
further placements. The worst setup path is the register read path in the
strip (``u_top_registers.cavity_select[0]`` to ``acc_rdata[9]``), away from
the lanes. It lost 0.34 ns, and we did not trace why.

Not run: the DRC and LVS decks, antennas, sign-off timing and a whole sign-off
run of the top. The routing check's rules pass, which covers the router's
rules on the supply wires, but the deck's density and TopMetal rules on the
new stripes are unchecked. The pair positions follow from the partition's
outline and position in ``flow/anhinga/setup.tcl``, so a new outline needs a
new pitch and offset. Only the row check and the grid check would notice a
pair that missed its lane.