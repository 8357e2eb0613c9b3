# Trial of the metal-only change on release 1.2

# metal revision
revision metal 1

# The carry into u_cic.g_channel[1].integ2[23] goes through the two spare
# inverters of cluster 17, which leaves the function as it was. The path
# has about 7 ns of setup slack at the slow corner.
disconnect spare_c17_inv_0 A
disconnect spare_c17_inv_1 A
disconnect _28468_ B
create_net eco_trial_inverted
create_net eco_trial_restored
connect spare_c17_inv_0 A _11584_
connect spare_c17_inv_0 Y eco_trial_inverted
connect spare_c17_inv_1 A eco_trial_inverted
connect spare_c17_inv_1 Y eco_trial_restored
connect _28468_ B eco_trial_restored
