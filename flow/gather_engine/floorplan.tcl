# gather_engine outline: a rectangle with its northeast corner notched out

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# The die is the bounding rectangle, and the notch is taken out of it after the floorplan is made
# (notch.tcl): no rows, no placement, no routing and no pins inside it. A polygon die would say the
# same, but the pin placer stops with a range error on any pin region of a polygon die, so the flow
# keeps to the rectangle that every later step handles.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $geometry::width $geometry::height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $geometry::core_west $geometry::core_south \
    $geometry::core_east $geometry::core_north]

# Slices in their slots
set slices [flow_macros gather_slice]
if {[llength $slices] != $geometry::slice_count} {
    error "expected $geometry::slice_count gather_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [flow_um [$slice_master getWidth]]
set slice_height [flow_um [$slice_master getHeight]]
set band_needed [expr {$geometry::slice_count * $slice_width + ($geometry::slice_count - 1) * $geometry::slice_gap}]
set band_room [expr {$geometry::core_east - $geometry::core_west}]
if {$band_needed > $band_room || $slice_height > $geometry::slice_height + 1e-6} {
    error [format "gather_slice is %.3f x %.3f um, and four of them no longer fit the fixed outline" \
        $slice_width $slice_height]
}

# Starting utilization
# Standard cells of the synthesized netlist and every macro, the slices included, over the core
# less the notch. The top's own logic is also given against the area that the slices leave free.
set cell_area [flow_cell_area]
set macro_area [flow_macro_area]
set slice_area [expr {$geometry::slice_count * $slice_width * $slice_height}]
set core_area [geometry::notched_core_area]
set free_area [expr {$core_area - $slice_area}]
utl::info FLW 920 [format "Top: die %.2f x %.2f um, notch %.3f x %.3f um, core less notch %.1f um2" \
    $geometry::width $geometry::height [expr {$geometry::width - $geometry::notch_west}] \
    [expr {$geometry::height - $geometry::notch_south}] $core_area]
utl::info FLW 921 [format "Top: cells %.1f um2, macros %.1f um2 (slices %.1f um2), utilization %.1f%%, own logic over the free area %.1f%%" \
    $cell_area $macro_area $slice_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area - $slice_area) / $free_area}]]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create [flow_block] flow_synth_cell_area $cell_area
