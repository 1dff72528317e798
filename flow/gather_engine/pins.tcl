# gather_engine pins
# West edge: selection input, AXI4-Lite, clocks, resets and scan. North edge of the west arm: the two
# output streams. Notch edges: the fill port, placed here by script because the pin placer only
# serves the die's own edges.

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]

proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
}

proc west_edge_of {inst} {
    return [flow_um [[$inst getBBox] xMin]]
}

# Nearest track of a layer at or above a coordinate, across the layer's direction
proc track_at {layer_name microns} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[flow_block] findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set value [flow_dbu_of $microns]
    return [flow_um [expr {$first + (($value - $first + $pitch - 1) / $pitch) * $pitch}]]
}

# Fill port on the notch edges
# The beat's control, address and low half run up the notch's west side from its corner, the high
# half east along its south side, ten tracks apart, so that the fill router's input flops gather at
# the corner.
set pin_step 0.48
set pin_depth 0.084
set pin_width 0.024
set west_side [concat [get_ports {fill_valid fill_ready fill_last}] \
    [lmap bit [lsort -integer [lmap port [get_ports fill_addr*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {get_ports "fill_addr\[$bit\]"}] \
    [lmap bit [lsort -integer [lmap port [get_ports fill_data*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {get_ports "fill_data\[$bit\]"}]]
set south_side [lrange $west_side 78 end]
set west_side [lrange $west_side 0 77]

set y [expr {$geometry::notch_south + 1.08}]
foreach port $west_side {
    set y [track_at M4 $y]
    place_pin -pin_name [get_name $port] -layer M4 \
        -location [list [expr {$geometry::notch_west - $pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_width]
    set y [expr {$y + $pin_step}]
}
set x [expr {$geometry::notch_west + 1.08}]
foreach port $south_side {
    set x [track_at M5 $x]
    place_pin -pin_name [get_name $port] -layer M5 \
        -location [list $x [expr {$geometry::notch_south - $pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
    set x [expr {$x + $pin_step}]
}

# West edge
# Only beside the arm and the channel, because slice 0 reaches the die edge's margin below them and
# no flop could sit near a pin there.
set west_south [expr {$geometry::band_north + 1.08}]
set west_north $geometry::core_north
set west_split [expr {$west_south + 0.35 * ($west_north - $west_south)}]
set_io_pin_constraint -pin_names [get_ports {axil_* clk ctl_clk rst_n ctl_rst_n scan_*}] \
    -region left:[span $west_south $west_split]
set_io_pin_constraint -pin_names [get_ports sel_*] -region left:[span $west_split $west_north]

# North edge of the arm
# The offsets stream lies over the offset builder's level queue and the packer, the values stream
# over the reorder buffer.
set queues [flow_macros fakeram_256x64]
set row_macros [flow_macros fakeregfile_64x64]
set offsets_west [west_edge_of [lindex $queues 1]]
set values_east [expr {$geometry::core_notch_west - 1.08}]
set values_west [expr {[west_edge_of [lindex $row_macros 0]] - 8.0}]
set_io_pin_constraint -pin_names [get_ports off_*] -region top:[span $offsets_west $values_west]
set_io_pin_constraint -pin_names [get_ports val_*] -region top:[span $values_west $values_east]

# No pin on the notch's part of the die edges, on the east edge or along the band
set ::env(PLACE_PINS_ARGS) [list -exclude top:[span $geometry::notch_west $geometry::width] \
    -exclude right:* -exclude bottom:*]
