# anhinga repair margins

set setup_margin 0.0
set hold_margin 0.03

# As in the partition, the SRAM inputs get 0.10 ns of hold margin more than
# the other ends, as a hold uncertainty of 0.15 ns at the macros' clock pins.
set sram_hold_uncertainty 0.15
