# gather_slice scan chains: two chains of the clk flops, stitched by location

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

# Spare clusters first, so that the spare flip-flops are chained with the rest
source [file join [file dirname [info script]] spare_plan.tcl]
spares::insert $spare_anchors $spare_spread clk scan_en

set flops [scan::flops_of_clock clk]
set all_flops [llength [lsearch -all [lmap inst [[flow_block] getInsts] {scan::is_scan_flop $inst}] 1]]
if {[llength $flops] != $all_flops} {
    error "scan: [expr {$all_flops - [llength $flops]}] scan flops are not clocked from clk"
}

set ordered [scan::order_by_clock $flops 10.8]
set chain 0
foreach segment [scan::segments $ordered 2] {
    scan::stitch [scan::port_net "scan_in\[$chain\]"] $segment [list port "scan_out\[$chain\]"] BUFx2_ASAP7_75t_L
    utl::info FLW 911 "Scan chain $chain: [llength $segment] flops."
    incr chain
}
