# gather_slice after the clock tree: port budgets against the built tree, then timing repair
# ORFS repairs after the tree with the SDC as first read, whose port delays count from the ideal
# clock. Reading the SDC again with the tree built moves them to the mean clock arrival.

source [file join [file dirname [info script]] .. lib setup.tcl]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
