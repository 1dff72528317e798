# Hold cells of a database by what they delay (openroad script, run by scripts/hold_census).
# Environment: CENSUS_DB, CENSUS_REPORT.

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)[0-9a-z]+_ASAP7_75t_} [[$inst getMaster] getName]]
}

# Sinks past buffers: {kind name} with kind port, scan (a scan input), macro, register or logic
proc sinks {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend found [list [expr {[string match scan_in* $pin] ? "scan" : "macro"}] [$inst getName]]
        } elseif {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
            lappend found [list [expr {$pin eq "SI" ? "scan" : "register"}] [$inst getName]]
        } elseif {[is_buffer $inst] && $depth < 32} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[sinks $output [expr {$depth + 1}]]
            }
        } else {
            lappend found [list logic [$inst getName]]
        }
    }
    return $found
}

# Source before buffers: port NAME or cell
proc origin {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list cell [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none ""]
        }
    }
    return [list none ""]
}

set counts {}
set masters {}
set total 0
set cells 0
set port_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAP* $master] || [string match FILL* $master] ||
        [string match DECAP* $master]} continue
    incr cells
    if {[regexp {^(input|output)[0-9]+$} [$inst getName] -> side]} {
        dict incr port_buffers "$side $master"
    }
    if {![string match HB* $master]} continue
    incr total
    dict incr masters $master
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        dict incr counts unconnected
        continue
    }
    lassign [origin $input] from from_name
    set kinds [lsort -unique [lmap sink [sinks $output 0] {lindex $sink 0}]]
    if {$from eq "port" && ![regexp {^(clk|ctl_clk)$} $from_name]} {
        set class "port input ([expr {$from_name eq "scan_en" ? "scan_en" : [regexp {^scan_in} $from_name] ? "scan_in" : "functional"}])"
    } elseif {$kinds eq "scan"} {
        set class "scan stitching (into scan inputs only)"
    } elseif {"port" in $kinds} {
        set class "port output"
    } elseif {"macro" in $kinds} {
        set class "macro input (SRAM or slice pin)"
    } else {
        set class "register to register"
    }
    dict incr counts $class
}

set report [open $::env(CENSUS_REPORT) w]
puts $report "# Hold cells of [file tail $::env(CENSUS_DB)] by what they delay"
puts $report "# A cell counts as a port input when buffers alone lead back to an input port, as scan stitching when"
puts $report "# buffers alone lead on to scan inputs, else by its sinks past buffers."
puts $report [format "HOLD CELLS %d of %d standard cells (%.1f%%, taps and fill left out)" $total $cells [expr {100.0 * $total / max(1, $cells)}]]
foreach class [lsort [dict keys $counts]] {
    puts $report [format "  %-44s %6d" $class [dict get $counts $class]]
}
puts $report "By cell:"
foreach master [lsort [dict keys $masters]] {
    puts $report [format "  %-44s %6d" $master [dict get $masters $master]]
}
puts $report "Port buffers (the flow's input* and output* cells) by cell:"
foreach key [lsort [dict keys $port_buffers]] {
    puts $report [format "  %-44s %6d" $key [dict get $port_buffers $key]]
}
close $report
