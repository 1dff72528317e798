# Flat timing of gather_engine and its slices at one corner, in sta (run by scripts/flat_timing)

set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set slice_dir $::env(SLICE_DIR)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc need {file} {
    if {![file readable $file]} {
        puts "FLAT $::corner FAIL: missing $file"
        exit 1
    }
    return $file
}

# Corner names as the kit's Liberty files end and as signoff names its parasitics
set process [dict get {slow SS fast FF} $corner]
set spef_name [dict get {slow SS fast FF} $corner]

# Libraries: every Vt of the standard cells, then the SRAMs
foreach vt {R L SL} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
        set name [format "asap7sc7p5t_$group" "${vt}VT_${process}_nldm"]
        read_liberty [need $library_dir/$name]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty [need $library_dir/$sram.lib]
}

# Both netlists, linked from the top. The slice's Liberty view is not read, so each of the four copies
# is its own netlist.
read_verilog [need $slice_dir/layout/final.v]
read_verilog [need $top_dir/layout/final.v]
link_design gather_engine
set slices [lsort [lmap cell [get_cells -filter "ref_name == gather_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
    puts "FLAT $corner FAIL: expected four gather_slice instances, found [llength $slices]"
    exit 1
}

# Parasitics: the top's own nets, then each slice copy under its instance
# A warning here means the SPEF names pins that the netlist lacks, so it belongs to another layout.
proc read_parasitics {file args} {
    need $file
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args $file} message]
    set warnings [lsearch -all -inline [split [sta::redirect_string_end] "\n"] *Warning*]
    if {$failed || [llength $warnings]} {
        puts [join [lrange $warnings 0 4] "\n"]
        puts "FLAT $::corner FAIL: $file not read: [expr {$failed ? $message : "[llength $warnings] warnings"}]"
        exit 1
    }
}
read_parasitics $top_dir/parasitics/$spef_name.spef
foreach slice $slices {
    read_parasitics $slice_dir/parasitics/$spef_name.spef -path $slice
}

# Functional constraints, with the clocks propagated through both levels' trees
set ::clock_tree_built 1
read_sdc [need $::env(FUNC_SDC)]

# The slices' banks have a typical view only, as their own constraints derate them.
set slice_banks [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $slice_banks
set_timing_derate -late 1.10 -cell_delay $slice_banks

# Every net with a load must be annotated, fully. Drivers of nets without loads (unread inputs, unused
# SRAM outputs, spare ties) have nothing to annotate.
proc has_load {net} {
    if {$net eq ""} {
        return 0
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            return 1
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            return 1
        }
    }
    return 0
}

set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FLAT $corner FAIL: parasitic annotation report not understood"
    exit 1
}
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        lappend missing $name
        continue
    }
    if {[has_load $net]} {
        lappend missing $name
    }
}
puts "parasitics: [llength $missing] loaded nets unannotated"
if {[llength $missing]} {
    puts [join [lrange $missing 0 19] "\n"]
    puts "FLAT $corner FAIL: [llength $missing] driven nets without parasitics"
    exit 1
}

# Setup and hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# Clock insertion delay and skew by level
# Each clock pin counts with the midpoint of its early and late arrival from the clock port, less the
# time of its active edge. Every group that the design has must find its pins, so that a renamed
# instance or a broken tree stops the run instead of printing an empty figure.
set sram_cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set groups [concat top $slices all srams_top srams_slices]
set expected [dict create clk $groups ctl_clk top]
dict for {clock_name needed} $expected {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        puts "FLAT $corner FAIL: no clock $clock_name"
        exit 1
    }
    set waveform [$clock waveform]
    set latencies [dict create]
    foreach edge {rise fall} edge_time $waveform {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {$early eq "" || $late eq ""} {
                puts "FLAT $corner FAIL: no $clock_name arrival at [get_full_name $pin]"
                exit 1
            }
            set latency [expr {[sta::time_ui_sta [expr {($early + $late) / 2.0}]] - $edge_time}]
            set instance [get_cells -of_objects $pin]
            set level [lindex [split [get_full_name $instance] /] 0]
            set level [expr {$level in $slices ? $level : "top"}]
            if {[get_property $instance ref_name] in $sram_cells} {
                dict lappend latencies [expr {$level eq "top" ? "srams_top" : "srams_slices"}] $latency
            } else {
                dict lappend latencies $level $latency
                if {"all" in $needed} {
                    dict lappend latencies all $latency
                }
            }
        }
    }
    foreach group $groups {
        if {![dict exists $latencies $group]} {
            if {$group in $needed} {
                puts "FLAT $corner FAIL: no $clock_name clock pins in group $group"
                exit 1
            }
            continue
        }
        set values [dict get $latencies $group]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "FLAT %s latency %s %s min %.4f max %.4f mean %.4f skew %.4f pins %d" $corner $clock_name \
            $group [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}] [expr {($high - $low) * 1e9}] [llength $values]]
    }
}

# Transfers between the clocks
# Their slack is what a phase error between clk and ctl_clk at the ports may take.
foreach {from to} {clk ctl_clk ctl_clk clk} {
    set worst {}
    foreach delay {max min} {
        set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        if {$path eq ""} {
            puts "FLAT $corner FAIL: no $delay path from $from to $to"
            exit 1
        }
        lappend worst [expr {[sta::time_ui_sta [get_property [lindex $path 0] slack]] * 1e12}]
    }
    puts [format "FLAT %s crossing %s to %s setup %.1f ps hold %.1f ps" $corner $from $to {*}$worst]
}

# Slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

puts [format "FLAT %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FLAT $corner FAIL: negative slack"
    exit 1
}
puts "FLAT $corner PASS"
