# cavity repair margins

set setup_margin 0.0
set hold_margin 0.03

# The SRAM inputs need about 0.4 to 0.9 ns of hold at the slow corner, and
# their estimate before routing is the least sure, so their hold checks get
# 0.10 ns more than the others during repair. The value is the whole hold
# uncertainty at the macro clock pins: the clock's own 0.05 ns plus that.
set sram_hold_uncertainty 0.15
set eco_sram_hold_uncertainty 0.15
set global_route_hold_repair 1

# Repair on the routed database, with the wires as sign-off extracts them.
# The capacitance and slew margins leave room for the wires that the
# repaired nets get when they are routed again; the setup margin covers the
# rest of what the extraction of those nets may add.
set eco_cap_margin 5
set eco_slew_margin 5
set eco_setup_margin 0.10
set eco_hold_margin 0.03
# no extra hold margin on input paths
set input_hold_uncertainty {}
