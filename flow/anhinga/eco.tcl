# anhinga repair margins

set setup_margin 0.0
set hold_margin 0.03

# As in the partition, the SRAM inputs get 0.10 ns of hold margin more than
# the other ends before routing, as a hold uncertainty of 0.15 ns at the
# macros' clock pins. The repair after routing times them on the extraction
# that sign-off reads, so there they get the clock's own 0.05 ns. With the
# extra margin it placed 170 buffers on write data that met hold by 0.05 ns
# or more (runs/timing_125.rst).
set sram_hold_uncertainty 0.15
set eco_sram_hold_uncertainty 0.05

# No hold repair at global routing. The partitions' clock pins hang near the
# root of the tree, 0.77 ns ahead of the registers that the output ports'
# budgets count from, and the routes' estimate puts the top's deep tree
# about 0.25 ns later than the extraction does, so the repair there buffered
# the partitions' outputs for misses that routing did not keep (release 1.2
# added 285 buffers there and had 269 on partition outputs in all). The
# repair after routing mends what the extraction shows.
set global_route_hold_repair 0

# Repair on the routed database, as in the partition.
set eco_cap_margin 5
set eco_slew_margin 5
set eco_setup_margin 0.10
set eco_hold_margin 0.03
# In the flat view of the chip, the port budgets count from the mean clock
# arrival over every register, the partitions' too, and that came 0.085 ns
# (slow) and 0.037 ns (fast) earlier than the top's own mean: the test modes'
# hold from core_rst_n missed there while the top alone passed. The input
# paths of core_clk's ports get 0.15 ns of hold in hand over the clock's own
# 0.05 ns during repair. The cavity sample pins run through two buffers
# straight into the partitions' sample registers, and the flat view read
# them 0.056 ns thinner than the top did, so every partition input gets
# 0.10 ns in hand at the partition's clock pin. Pairs are applied in order,
# and the last one wins at the partitions, which the scan inputs reach too.
set input_hold_uncertainty {0.20 {core_rst_n scan_in*} 0.15 {cav*_sample*}}
