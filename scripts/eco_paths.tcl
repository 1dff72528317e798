# Slack of the paths that an ECO changed, at one corner, in sta (run by scripts/eco_paths)

set corner $::env(CORNER)
set run_dir $::env(RUN_DIR)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc need {file} {
    if {![file readable $file]} {
        puts "ECO PATHS $::corner FAIL: missing $file"
        exit 1
    }
    return $file
}

set process [dict get {slow SS fast FF} $corner]
set view [dict get {slow slow fast fast} $corner]
foreach vt {R L SL} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
        read_liberty [need $library_dir/[format "asap7sc7p5t_$group" "${vt}VT_${process}_nldm"]]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty [need $library_dir/$sram.lib]
}
read_liberty [need $::env(SLICE_VIEWS)/gather_slice_$view.lib]

read_verilog [need $run_dir/layout/final.v]
link_design gather_engine
read_spef [need $run_dir/parasitics/$process.spef]
set ::clock_tree_built 1
read_sdc [need $::env(FUNC_SDC)]
set_case_analysis 0 [get_ports scan_en]

# Endpoints, one pin a line; a pin that the netlist lacks is reported as such. Slack is in the
# libraries' unit (ps).
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set handle [open [need $::env(ENDPOINTS)]]
set pins [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
foreach name $pins {
    if {[string match #* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts [format "%-8s %-48s %10s  %s" $check $name - "no such pin"]
        continue
    }
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        puts [format "%-8s %-48s %10s  %s" $check $name - "no constrained path"]
        continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "%-8s %-48s %10.1f  from %s" $check $name [get_property $path slack] $start]
}
