# Port delays from the built tree, then timing repair
# The SDC counts port delays from the mean clock arrival at the registers
# only once the tree is built. The flow has cleared SDC_FILE by now, so the
# level's configuration passes the path as LEVEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
