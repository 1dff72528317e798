# Abstract views of a hardened level: its LEF and one corner's timing model
# Run with a single corner in CORNERS. With several loaded, every model gets the slow corner's
# clock-to-output, which hides hold misses at the level above.

source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
    error "write_views: load one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set stage $::env(VIEW_SOURCE)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

# Design and one corner's libraries
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# The view SDC has no set_driving_cell, because write_timing_model counts the clock port's driver into
# every arc.
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] setup.tcl]

# Parasitics of the stage
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[scan $stage %d] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The model carries the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
utl::info FLW 930 "Timing model of $design at $view_corner from $stage written."

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The level above may mirror the block, which LEF allows only with a SYMMETRY statement.
    set file [open $views/$design.lef]
    set text [read $file]
    close $file
    if {![regexp {\n\s*SYMMETRY } $text]} {
        regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text
        set file [open $views/$design.lef w]
        puts -nonewline $file $text
        close $file
    }
    utl::info FLW 931 "Abstract of $design from $stage written."
}
