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
# Port registers near the mean (flow/lib/port_clocks.tcl), ahead of the timing repair, so that the
# hold repair does not pay for a late port register on the port's trunk; then the port budgets again
source [file join [file dirname [info script]] .. lib port_clocks.tcl]
set port_clock_worst [port_clocks::worst]
utl::info FLW 966 [format "Clock tree: port register %s at %.1f ps from its clock's mean." {*}[lreverse $port_clock_worst]]
if {[port_clocks::move 20.0 8.0 30.0 30 both]} {
    source $::env(FLOW_SDC_FILE)
    estimate_parasitics -placement
    set port_clock_worst [port_clocks::worst]
    utl::info FLW 966 [format "Clock tree, moves made: port register %s at %.1f ps from its clock's mean." {*}[lreverse $port_clock_worst]]
}

# Most hold repairs are on the bank write pins and the scan paths. The stock cap of 20% more
# buffers stopped the tree step, so it is raised.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Spare flip-flops, free for the tree builder and this stage's repair, are kept from every later
# repair and from the ECO's sizing
source [file join [file dirname [info script]] .. lib spares.tcl]
spares::flops_dont_touch 1
