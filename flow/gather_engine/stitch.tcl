# gather_engine scan chains
# Chain 0 holds the ctl_clk flops. Chains 1 to 8 each hold a segment of the top's clk flops and then
# one chain of one slice: chain 1 + 2s + c ends in slice s's scan_in[c], and that slice's scan_out[c]
# already drives scan_out[1 + 2s + c]. The clk flops are cut into eight segments in location order,
# west to east, so that each segment ends near the slice that follows it.

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]

# Spare clusters first, so that the spare flip-flops are chained with the rest
source [file join [file dirname [info script]] spare_plan.tcl]
spares::insert $spare_anchors $spare_spread clk scan_en

set control_flops [scan::flops_of_clock ctl_clk]
set core_flops [scan::flops_of_clock clk]
set all_flops [llength [lsearch -all [lmap inst [[flow_block] getInsts] {scan::is_scan_flop $inst}] 1]]
set unchained [expr {$all_flops - [llength $control_flops] - [llength $core_flops]}]
if {$unchained != 0} {
    error "scan: $unchained scan flops are clocked from neither clk nor ctl_clk"
}

# Chain 0
set ordered [scan::order_by_location $control_flops 10.8]
scan::stitch [scan::port_net "scan_in\[0\]"] $ordered [list port "scan_out\[0\]"] BUFx2_ASAP7_75t_L
utl::info FLW 911 "Scan chain 0: [llength $ordered] ctl_clk flops."

# Chains 1 to 8, each into its slice
# The slice's scan_in pin is still on the port's net from the RTL. Stitching moves it to the end of
# the segment.
set slices [flow_macros gather_slice]
set ordered [scan::order_by_location $core_flops 10.8]
set chain 1
foreach segment [scan::segments $ordered [expr {2 * [llength $slices]}]] {
    set slice [lindex $slices [expr {($chain - 1) / 2}]]
    set slice_input "[$slice getName]/scan_in\[[expr {($chain - 1) % 2}]\]"
    scan::stitch [scan::port_net "scan_in\[$chain\]"] $segment [list pin $slice_input] BUFx2_ASAP7_75t_L
    utl::info FLW 912 "Scan chain $chain: [llength $segment] clk flops, then $slice_input."
    incr chain
}
