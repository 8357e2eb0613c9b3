Partition from placement to GDS
===============================

The partition was taken from placement through the clock tree, global and
detailed routing to GDS at commit df52b97 (RTL of 77d4cc3), and then through
a whole sign-off run. Four problems decided the flow as it now stands.

Power grid. The planned grid (Metal1 rails, Metal5 and TopMetal1 stripes)
first stopped with "unable to repair all channels". Metal1 rails and Metal5
stripes are both horizontal, so a Metal1 to Metal5 connection makes no vias,
and every rail looked unconnected. The rails now reach TopMetal1 through their
own via stacks, and the Metal5 stripes (1.60 um at 75.60 um) lie halfway
between rails and join TopMetal1. A second fault cut off the 16 VDD rails in
the west corridor, where no VDD TopMetal1 stripe fell; the first stripe now
starts 12.60 um into the core.

Channel overflow. With 12-row channels between the SRAM pairs, global routing
had 852 edges over capacity at the west mouths of the two channels (up to 32
wires for 19 tracks), because every net of both macros leaves westward on
the only horizontal layers. The channels are now 24 rows (92.90 um).

Approved cells and parasitics. Repair had not read the dont-use list, and the
routed reports and views had no wire parasitics until the extraction was
written and read back. Both are fixed. The SRAM hold margin was first applied
to a clock pin name that the macros lack (``CLK`` for ``A_CLK``), so the
extra margin did nothing and fast-corner hold into the capture buffer was
+0.014 ns at sign-off. The procedure now fails when it finds no SRAM clock
pin, and the margin brought that slack to +0.067 ns.

========================== ========= ========= =============== ================
Stage                      5_place   6_clock   7_global_route  8_route
========================== ========= ========= =============== ================
Cells (no fill)            20,377    22,013    22,264          22,264
Utilization with SRAMs     55%       56%       57%             57%
Setup WNS slow / fast (ns) +0.459 /  +0.809 /  +0.819 /        +0.865 / +1.925
                           +1.712    +1.684    +1.820
Hold WNS slow / fast (ns)  -0.702 /  +0.154 /  +0.160 /        +0.129 / +0.032
                           -0.292    +0.024    +0.056
Hold buffers, share        0         3.30%     3.71%           3.71%
========================== ========= ========= =============== ================

These are the router's own figures before the SRAM hold fix. Global routing
left 292 gcell edges over the reserved capacity (521 tracks) but none over
the physical capacity. Detailed routing ended with 0 violations and 0 antenna
violations; KLayout's DRC found 0.

The whole sign-off run (``signoff run signoff/cavity.toml``, 27 minutes,
before the SRAM hold fix) passed every check but ``record``, which needs the
committed ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
         crossings, placement, macros, grid, routing, antenna, power, ir,
         drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
         constrained, exceptions
   FAIL  record   runs/signoff.csv has no row for cavity

After the SRAM hold fix, ``signoff run signoff/cavity.toml --only
slack,electrical`` gave setup slack +0.849 ns and hold slack +0.067 ns, both
checks passing.
