# gather_slice after the clock tree: banks onto the register tree, port budgets against the built
# tree, then timing repair
# ORFS repairs after the tree with the SDC as first read, whose port delays count from the ideal
# clock. Reading the SDC again with the tree built moves them to the mean clock arrival.

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib macro_clocks.tcl]

macro_clocks::attach [flow_macros]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
report_clock_skew
# Most hold repairs are on the bank write pins and the scan paths. The stock cap of 20% more
# buffers stopped the tree step, so it is raised.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
