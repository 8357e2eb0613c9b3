# repair margins after the clock tree

# Hold into the SRAM inputs needs about 0.1 ns of margin at the slow corner,
# which the channels in front of the macros leave room for.
set hold_margin 0.10
set setup_margin 0.0
