# gather_slice outline, from the synthesized area

source [file join [file dirname [info script]] .. lib setup.tcl]

# Core at the starting utilization
# Utilization is the standard-cell area of the synthesized netlist plus the bank area, over the core.
set utilization 0.54
set cell_area [flow_cell_area]
set macro_area [flow_macro_area]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The value bank sets the height. The core is 320 rows (86.4 um), a whole number of 2.16 um
# power-strap steps, and leaves 1.2 um above and below the banks inside their row halo.
set value_bank [flow_single_macro fakeram_256x128]
set bank_height [flow_um [[$value_bank getMaster] getHeight]]
set core_height [flow_ceil_to [expr {$bank_height + 2.0}] 2.16]

# Width from the area, to the nearest 0.432 um (whole sites and whole M5 tracks)
set core_width [expr {round($core_area / $core_height / 0.432) * 0.432}]

# A 1.08 um margin keeps the boundary pins clear of the rows.
# The die is half an M5 pitch wider than the core and its margins (an odd number of half pitches),
# so that a copy mirrored about the vertical axis still has its pins on the M5 tracks (offset 0.012 um).
set margin 1.08
set die_width [expr {$core_width + 2 * $margin + 0.024}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 910 [format "Slice: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create [flow_block] flow_synth_cell_area $cell_area
