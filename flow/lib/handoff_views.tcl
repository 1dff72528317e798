# Hand-off timing model of a routed level at one corner, on sign-off's parasitics
# Run with a single corner in CORNERS. With several loaded, every model gets the slow corner's
# clock-to-output, which hides hold misses at the level above.

source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
    error "handoff_views: load one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

# One corner's libraries
# Standard cells must carry the corner's process tag and a macro's model must be of the same corner.
# Only the kit's fakeram and fakeregfile views, which are typical, are taken at every corner.
set process [dict get {slow SS fast FF typical TT} $view_corner]
foreach file $::env([string toupper $view_corner]_LIB_FILES) {
    set name [file tail $file]
    if {![file exists $file]} {
        error "handoff_views: no library $file"
    }
    if {![string match asap7sc7p5t_*_${process}_* $name] && ![string match *_$view_corner.lib $name]
        && ![string match fake*.lib $name]} {
        error "handoff_views: $name is not a library of the $view_corner corner"
    }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed database and sign-off's extraction
read_db $::env(VIEW_ODB)
if {[[ord::get_db_block] getName] ne $design} {
    error "handoff_views: $::env(VIEW_ODB) holds [[ord::get_db_block] getName], not $design"
}
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# View SDC, without set_driving_cell
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]
set model $views/${design}_$view_corner.lib
write_timing_model -scene $view_corner -library_name ${design}_$view_corner -cell_name $design $model
utl::info FLW 962 "Timing model of $design at $view_corner written from [file tail $::env(VIEW_SPEF)]."
