# gather_slice pins: all on the north edge, over the logic between the banks

source [file join [file dirname [info script]] .. lib setup.tcl]

set value_bank [flow_single_macro fakeram_256x128]
set east_banks [concat [flow_macros fakeram_256x64] [flow_macros fakeram7_256x32]]

set west [flow_um [[$value_bank getBBox] xMax]]
set east [flow_um [tcl::mathfunc::min {*}[lmap bank $east_banks {[$bank getBBox] xMin}]]]

# Widen the span evenly if the pins do not fit at two M5 tracks each
set pins [llength [[flow_block] getBTerms]]
set needed [expr {$pins * 2 * 0.048}]
if {$east - $west < $needed} {
    set centre [expr {($west + $east) / 2.0}]
    set west [expr {max(0.0, $centre - $needed / 2.0)}]
    set east [expr {min([flow_um [[[flow_block] getDieArea] xMax]], $centre + $needed / 2.0)}]
}

set_io_pin_constraint -pin_names [get_ports *] -region top:[format %.3f $west]-[format %.3f $east]
