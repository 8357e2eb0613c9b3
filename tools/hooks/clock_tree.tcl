# Extra options of the router's tree builder. It spends skew on data paths
# unless a bound is given, and this option is its own, not OpenROAD's.
lappend clock_tree_options -max_skew $clock_max_skew
lappend clock_tree_options -latency_as_skew
