# gather_slice banks
# Every bank has its pins on its left edge (M4). The value bank stands on the west edge, mirrored so
# that its pins face east. The offset and validity banks are stacked on the east edge, pins facing west.

source [file join [file dirname [info script]] .. lib setup.tcl]

set core [[flow_block] getCoreArea]
set core_west [flow_um [$core xMin]]
set core_east [flow_um [$core xMax]]
set core_south [flow_um [$core yMin]]
set core_north [flow_um [$core yMax]]

set value_bank [flow_single_macro fakeram_256x128]
set offset_bank [flow_single_macro fakeram_256x64]
set validity_bank [flow_single_macro fakeram7_256x32]

proc bank_width {inst} {
    return [flow_um [[$inst getMaster] getWidth]]
}

proc bank_height {inst} {
    return [flow_um [[$inst getMaster] getHeight]]
}

# Banks centred in the core height, on the row grid
set bank_south [expr {$core_south + floor(($core_north - $core_south - [bank_height $value_bank]) / 2.0 / 0.27) * 0.27}]

# Value bank, west
place_macro -macro_name [$value_bank getName] -location [list $core_west $bank_south] -orientation MY

# Validity bank, east and south; offset bank, east and north, on the validity bank
place_macro -macro_name [$validity_bank getName] \
    -location [list [expr {$core_east - [bank_width $validity_bank]}] $bank_south] -orientation R0
place_macro -macro_name [$offset_bank getName] \
    -location [list [expr {$core_east - [bank_width $offset_bank]}] [expr {$bank_south + [bank_height $validity_bank]}]] \
    -orientation R0

foreach bank [list $value_bank $offset_bank $validity_bank] {
    $bank setPlacementStatus LOCKED
}
