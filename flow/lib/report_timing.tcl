# Setup timing of a placed level as sign-off's functional mode sees it: scan_en held low, slow corner
# Run through ORFS ('make ... run RUN_SCRIPT=...'). CHECK_STAGE names the database (default 3_3_place_gp)
# and REPORT_PATHS the number of worst paths listed (default 30).

source $::env(SCRIPTS_DIR)/util.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
set count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 30}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source [file join [file dirname [info script]] setup.tcl]

# The flow leaves scan_en free so that the shift paths get their hold repair. Held low, the paths
# into the scan enables are gone, as in sign-off's functional mode.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Setup timing of $::env(DESIGN_NAME) at $stage, slow corner, scan_en low"
foreach clock [all_clocks] {
    set group [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    if {[llength $paths]} {
        puts [format "clock %-8s worst slack %8.1f ps" $group [get_property [lindex $paths 0] slack]]
    }
}
report_wns -max -digits 1
report_tns -max -digits 1

# Worst paths, met or not: start point, end point and slack
puts [format "%-9s  %-70s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -sort_by_slack -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    puts [format "%9.1f  %-70s %s" $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Violations by the unit that holds the end point
set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max 0 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $end /] 0]
    dict incr units $unit
}
dict for {unit endpoints} $units {
    puts [format "violating endpoints in %-24s %6d" $unit $endpoints]
}
