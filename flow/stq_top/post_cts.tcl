# TIMING REPAIR ON THE BUILT TREE
# The port delays count from the mean clock arrival, which the constraints take from the tree
# only once it is built, so they are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
