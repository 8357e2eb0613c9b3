Release 1.3
-----------

Release 1.3 (b65bf35) is an all-layer build of both levels at 125 MHz from
release 1.2.1's RTL, with ``REVISION`` minor 3. Its column is the ``make
signoff`` build of b65bf35 from a clean checkout. The saturation flags,
which release 1.2.1 built on spare cells, are now synthesized with the
rest: the partition has 19,624 cells after synthesis against release
1.2's 19,274 and the top 15,635 against 15,505. Every spare cell is unused,
and the top has two more clusters than the grid's 20 (448 spare cells). The
design has 112,829 placed cells, fill and taps aside, against 112,296 at
release 1.2.1. The columns of releases 1.0 to 1.2.1 are in this table as it
stood at 68a2041.

Release 1.2.1
-------------

Release 1.2.1 (b23bcc8) changes only wiring, and its ``make signoff`` run
added, removed, resized and moved no cell at either level (sign-off's
frozen check), so its column holds release 1.2's cells, synthesis and
placement, and differs from column 1.2 in no row. Its final
rows count the layout of the metal-only change, where 18 of the partition's
420 spare cells (two flops, 14 gates and two buffers) carry ``drive_sat`` and
31 of the top's (five flops, 21 gates and five buffers) carry ``loop_sat``,
and all still count as spare cells by their names.

Aim of release 1.2
------------------

Release 1.2 adds 20 clusters of spare cells and 24 revision cells to each
level and was to cost no power at the typical corner beyond their leakage.
Column 1.2 is the build of 817b8b4, whose layout is that of its ``make
signoff`` run, and column 1.1 a build of dc0246a from a clean checkout,
whose layouts are release 1.1's byte for byte.

=================================== ========= ================== ======
Figure                              1.1       1.2                Aim
=================================== ========= ================== ======
Power, partition (mW)               13.00     12.65              met
Power, top with its partitions (mW) 62.87     61.03              met
Spare and revision cells' leakage,            69 nW a level
typical corner
=================================== ========= ================== ======

The power figures are sign-off's on the testbench's workload, from the
``make signoff`` runs at dc0246a and 817b8b4. The spares and revision
cells hold still and take no clock, so their leakage is all they cost, and
the rest of each level's change comes from the build. A first build of the
partition took 13.20 mW, 0.17 mW more than release 1.1 in its clock tree
alone, which had placed 85 buffers of drive 16. Built with drive 4 and 8
below the root, the tree takes 3.69 mW against 4.08 mW at release 1.1, and
the partition's logic 0.04 mW more (``runs/spare_cells.rst``).

Aim of release 1.1
------------------

Release 1.1 aimed at 15% fewer standard cells as placed and 15% less cell
area over the whole design than release 1.0, and at no more power at the
typical corner at either level. Column 1.1 is the build of ``make signoff``
at dc0246a, and column 1.0 that of 990a46d, whose layout is release 1.0's.

=================================== ========= ================== ======
Figure                              1.0       1.1                Aim
=================================== ========= ================== ======
Placed standard cells, whole design 140,490   109,176 (-22.3%)   met
Their area (um2)                    2,049,416 1,699,044 (-17.1%) met
Power, top with its partitions (mW) 65.07     62.87              met
Power, partition (mW)               12.88     13.00              missed
=================================== ========= ================== ======

The power figures are sign-off's at the typical corner on the testbench's
workload, from the ``make signoff`` runs at 10cd2a0 and dc0246a. The
partition misses by 0.12 mW (0.9%). Its read stages, 44 flops clocked in
every cycle, cost about 0.2 mW, which the shared multipliers and the tuning
loop only partly make up, and its clock tree, a third of its power, came
out between 3.83 and 4.32 mW in three builds that differ only in those
stages. The best of the three builds is the release's (``runs/recovery.rst``,
Result).
