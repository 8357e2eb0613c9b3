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
