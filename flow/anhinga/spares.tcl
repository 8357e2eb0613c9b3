# anhinga spare and revision cells

# Two rows of ten clusters over the strip above the partitions. The strip is
# only 378 um tall, and with rows at a quarter and three quarters of it a
# register at its edge, halfway between two columns, would lie 175 + 94 um
# from the nearest cluster. The rows therefore stand 50 um inside the strip
# and the north row is shifted by half a column. The points of that row under
# the SRAMs move to the rows below their keep-outs.
set spare_columns 10
set spare_rows 2
set spare_row_shift 0.5
set spare_row_margin 50.0

set revision_pairs 24

# One cluster inside each of the sum loop's I and Q datapaths, at the middle
# of the cones of its integrator and drive registers. A later change that
# reads the loop's adders, as the saturation flag of release 1.2.1 did, then
# finds flops, inverters and buffers within reach of their weak last bits.
set datapath_mix {
  sdfrbpq sg13g2_sdfrbpq_1 4
  inv     sg13g2_inv_1     4
  buf     sg13g2_buf_4     2
}
set datapath_clusters [list \
  {u_sum_loop.integral_i* u_sum_loop.drive_i*} $datapath_mix 4 \
  {u_sum_loop.integral_q* u_sum_loop.drive_q*} $datapath_mix 4]
