# cavity repair margins

set setup_margin 0.0
set hold_margin 0.03

# The SRAM inputs need about 0.4 to 0.9 ns of hold at the slow corner, and
# their estimate before routing is the least sure, so their hold checks get
# 0.10 ns more than the others during repair. The value is the whole hold
# uncertainty at the macro clock pins: the clock's own 0.05 ns plus that.
set sram_hold_uncertainty 0.15
