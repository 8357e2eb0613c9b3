# Settings of the router's repair, which are its own and not OpenROAD's.

# Setup repair gives slack beyond the target back for area and power.
set_opt_config -spend_slack 1

# Hold repair pads only the ends that miss the hold margin. Unasked, it also
# pads ends that meet it narrowly: on the top's global routes it met 73
# missing ends with 1,179 buffers and left the worst at +0.085 ns against
# a margin of 0.03 ns.
set ::hold_repair_options {-hold_missed_only}

