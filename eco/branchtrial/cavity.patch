# Trial of branch routing on release 1.2: a spare flop joined to the
# clock, reset and data nets around it, and a Metal5 net tapped

# metal revision
revision metal 1

# Spare flop 0 of cluster 06 joins the leaf clknet_leaf_170_core_clk, which
# has four sinks and a Metal5 segment, and the reset net net16944 of the
# core reset tree. Its D is the inverse of the write data register
# u_calibration.u_table.wdata_q[9] on the same leaf, through the cluster's
# spare inverter. Q stays open.
disconnect spare_c06_sdfrbpq_0 CLK
connect spare_c06_sdfrbpq_0 CLK clknet_leaf_170_core_clk
disconnect spare_c06_sdfrbpq_0 RESET_B
connect spare_c06_sdfrbpq_0 RESET_B net16944
disconnect spare_c06_inv_0 A
connect spare_c06_inv_0 A u_calibration.u_table.wdata_q\[9\]
create_net eco_branchtrial_data
connect spare_c06_inv_0 Y eco_branchtrial_data
disconnect spare_c06_sdfrbpq_0 D
connect spare_c06_sdfrbpq_0 D eco_branchtrial_data

# A spare NAND2 input on net16044, a write data net with Metal5 wiring
disconnect spare_c06_nand2_0 A
connect spare_c06_nand2_0 A net16044
