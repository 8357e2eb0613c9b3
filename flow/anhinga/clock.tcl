# anhinga clock tree

# The approved list allows only clock gates, and buffers and inverters of
# drive 4 and up, on a clock. Liberty's fanout limit of 8 binds the leaves.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.15
