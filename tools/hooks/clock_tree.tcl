# Router options of the clock tree

# Bound the skew, which the tree builder would otherwise spend on data paths
lappend clock_tree_options -max_skew $clock_max_skew
