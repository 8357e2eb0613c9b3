# cavity clock tree

# The approved list allows only clock gates, and buffers and inverters of
# drive 4 and up, on a clock. Liberty's fanout limit of 8 binds the leaves.
# Below the root the tree takes drive 4 and 8 only: with drive 16 allowed it
# placed 85 such buffers on loads that drive 8 serves, each with twice the
# internal power, and the tree took a third of the partition's power.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_4 sg13g2_inv_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8

# Without a bound the tree builder spends skew on the data paths, and the
# port registers would drift from the mean arrival that the port budgets
# count from.
set clock_max_skew 0.15

# The SRAM inputs need up to 0.91 ns of hold at the slow corner, which took
# about eight hold buffers on each data and address pin with a balanced
# tree. The macro clock pins are therefore built 1.1 ns ahead of the
# registers, which the write paths into the macros can spare and the read
# paths out of them gain.
set sram_clock_advance 1.1
