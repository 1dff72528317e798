# Spare cells of a level's database, listed by cluster and checked (openroad script, run by
# scripts/spare_check). Environment: SPARE_LEVEL, SPARE_DB, SPARE_REPORT, SPARE_ROOT, and SPARE_USED
# for the list of spares that an ECO used.

set level $::env(SPARE_LEVEL)
set root $::env(SPARE_ROOT)
set report [open $::env(SPARE_REPORT) w]
set failures 0

proc line {text} {
    puts $::report $text
}

proc fail {text} {
    line "FAIL $text"
    incr ::failures
}

if {[catch {
    read_db $::env(SPARE_DB)
    source [file join $root flow lib spares.tcl]
    source [file join $root flow lib port_clocks.tcl]
    source [file join $root flow $level spare_plan.tcl]
} message]} {
    puts "ERROR spare_check: $message"
    exit 2
}

# Spares used by an ECO, by role: role spare cell pin=net ... (written by the ECO script)
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {[catch {open $::env(SPARE_USED)} handle]} {
        puts "ERROR spare_check: $handle"
        exit 2
    }
    foreach text [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $text]} continue
        if {![regexp {^(\S+)\s+(spare_c[0-9]+_\S+)\s+(\S+)\s+(.*)$} $text -> role spare cell pins]} {
            puts "ERROR spare_check: cannot read the line '$text' of $::env(SPARE_USED)"
            exit 2
        }
        dict set used $spare [list $role $cell $pins]
    }
    close $handle
    if {![dict size $used]} {
        puts "ERROR spare_check: $::env(SPARE_USED) names no spare"
        exit 2
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters [expr {[tcl::mathop::+ {*}[dict values $spare_anchors]] + $spare_spread}]
set tie_count [spares::tie_count]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)[0-9a-z]+_ASAP7_75t_} [[$inst getMaster] getName]]
}

# Loads of a net: input pins and output ports
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A functional input is tied when its net's only driver is a tie cell of the spare's own cluster
proc check_tied {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[pin_name $iterm]: input open, not tied"
        return
    }
    set driving [drivers $net]
    if {[llength $driving] != 1 || [string match *BTerm* [lindex $driving 0]]} {
        fail "[pin_name $iterm]: input on [$net getName], not driven by one tie cell"
        return
    }
    set driver [[lindex $driving 0] getInst]
    if {![regexp "^spare_${cluster}_tie_\[0-9\]+\$" [$driver getName]] || ![string match TIE* [[$driver getMaster] getName]]} {
        fail "[pin_name $iterm]: input on [$net getName], driven by [$driver getName] ([[$driver getMaster] getName]), not a tie cell of $cluster"
    }
}

# The scan output of a spare flip-flop must reach exactly one next scan input: a scan flip-flop's SI,
# a hardened block's scan_in pin or a scan_out port, directly or through buffers of the chain
proc check_chain_output {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[pin_name $iterm]: output open, not on a scan chain"
        return ""
    }
    set buffers 0
    for {set hop 0} {$hop < 16} {incr hop} {
        set found [loads $net]
        if {[llength $found] != 1} {
            fail "[pin_name $iterm]: output net [$net getName] drives [llength $found] loads, not the next scan input alone"
            return ""
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "bterm"} {
            if {[string match scan_out* [$object getName]]} {
                return "port [$object getName] ($buffers buffers)"
            }
            fail "[pin_name $iterm]: output reaches port [$object getName], not a scan output"
            return ""
        }
        set load [$object getInst]
        set pin [[$object getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
            if {[string match scan_in* $pin]} {
                return "[pin_name $object] ($buffers buffers)"
            }
            fail "[pin_name $iterm]: output reaches [pin_name $object], not a scan input"
            return ""
        }
        if {[regexp {^SDF[HL]} [[$load getMaster] getName]]} {
            if {$pin eq "SI"} {
                return "[pin_name $object] ($buffers buffers)"
            }
            fail "[pin_name $iterm]: output reaches [pin_name $object], not a scan input"
            return ""
        }
        if {[is_buffer $load]} {
            incr buffers
            set net [[$load findITerm Y] getNet]
            if {$net eq "NULL"} {
                fail "[pin_name $iterm]: chain buffer [$load getName] has an open output"
                return ""
            }
            continue
        }
        fail "[pin_name $iterm]: output reaches [pin_name $object] ([[$load getMaster] getName]), not a scan input"
        return ""
    }
    fail "[pin_name $iterm]: more than 16 buffers on the scan output"
    return ""
}

# A used spare keeps its cell and place, and its pins are on the nets that the ECO names
proc check_used {inst role cell pins} {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $cell} {
        fail "$name ($role): [[$inst getMaster] getName], not $cell as the ECO used it"
    }
    foreach pair $pins {
        if {![regexp {^([^=]+)=(.+)$} $pair -> pin net_name]} {
            fail "$name ($role): cannot read '$pair'"
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$name ($role): no pin $pin"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            fail "$name/$pin ($role): on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $net_name"
        }
    }
}

# A spare that fails the rules of an unused one while an ECO's list is given is one that the ECO
# used without naming it
proc unnamed {name before} {
    if {[dict size $::used] && $::failures > $before} {
        fail "$name: used but not named by the ECO"
    }
}

# What a used spare's output now drives
proc used_note {inst role} {
    set targets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [loads [$iterm getNet]] {
            lassign $load kind object
            lappend targets [expr {$kind eq "bterm" ? "port [$object getName]" : [pin_name $object]}]
        }
        return " USED $role: [[$iterm getMTerm] getName] -> [join $targets {, }]"
    }
    return " USED $role"
}

line "# Spare cells of $level ([file tail $::env(SPARE_DB)]), by cluster: name, cell, location (um), placement status"
line "# Plan: $clusters clusters (anchors: $spare_anchors; spread: $spare_spread), each [llength [spares::expected c00]] cells and $tie_count tie cells"

# Every spare cell in the database, by name
set present {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set present [$inst getName] $inst
    }
}

set expected_names {}
set totals {gates 0 flops 0 ties 0 used 0}
for {set index 0} {$index < $clusters} {incr index} {
    set cluster [format c%02d $index]
    set entries [spares::expected $cluster]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        lappend entries [list spare_${cluster}_tie_$tie $spares::tie_master]
    }
    set sx 0.0
    set sy 0.0
    set placed 0
    set rows {}
    foreach entry $entries {
        lassign $entry name master
        lappend expected_names $name
        if {![dict exists $present $name]} {
            fail "$name ($master): missing"
            continue
        }
        set inst [dict get $present $name]
        set cell [[$inst getMaster] getName]
        if {$cell ne $master} {
            fail "$name: $cell, not $master (resized or swapped)"
        }
        if {![$inst isDoNotTouch]} {
            fail "$name: not dont_touch"
        }
        lassign [$inst getLocation] x y
        if {[$inst isPlaced]} {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr placed
        } else {
            fail "$name: not placed"
        }
        set note ""
        if {[spares::is_tie $inst]} {
            dict incr totals ties
            # A tie cell drives spare inputs of its own cluster only
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [loads [$iterm getNet]] {
                    lassign $load kind object
                    if {$kind eq "bterm" || ![regexp "^spare_${cluster}_" [[$object getInst] getName]] ||
                        [spares::is_tie [$object getInst]]} {
                        fail "$name: drives [expr {$kind eq "bterm" ? [$object getName] : [pin_name $object]}], not a spare input of $cluster"
                    }
                }
            }
        } elseif {[dict exists $used $name]} {
            dict incr totals [expr {[spares::is_flop $inst] ? "flops" : "gates"}]
            dict incr totals used
            lassign [dict get $used $name] role used_cell pins
            check_used $inst $role $used_cell $pins
            if {[spares::is_flop $inst]} {
                set clock_net [[$inst findITerm CLK] getNet]
                if {$clock_net eq "NULL" || [port_clocks::source_of $clock_net] ne {port clk}} {
                    fail "$name/CLK ($role): not clocked from clk through the tree"
                }
                set enable_net [[$inst findITerm SE] getNet]
                if {$enable_net eq "NULL" || [port_clocks::source_of $enable_net] ne {port scan_en}} {
                    fail "$name/SE ($role): not on scan_en"
                }
                set output [[$inst findITerm QN] getNet]
                set scan_loads 0
                if {$output ne "NULL"} {
                    foreach load [loads $output] {
                        lassign $load kind object
                        if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
                            incr scan_loads
                        }
                    }
                }
                if {$scan_loads != 1} {
                    fail "$name/QN ($role): drives $scan_loads scan inputs, not the next one of its chain"
                }
            }
            set note [used_note $inst $role]
        } elseif {[spares::is_flop $inst]} {
            dict incr totals flops
            set before $failures
            check_tied [$inst findITerm D] $cluster
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net eq "NULL" || [port_clocks::source_of $clock_net] ne {port clk}} {
                fail "$name/CLK: not clocked from clk through the tree ([expr {$clock_net eq "NULL" ? "open" : [port_clocks::source_of $clock_net]}])"
            }
            set enable_net [[$inst findITerm SE] getNet]
            if {$enable_net eq "NULL" || [port_clocks::source_of $enable_net] ne {port scan_en}} {
                fail "$name/SE: not on scan_en"
            }
            set si_net [[$inst findITerm SI] getNet]
            if {$si_net eq "NULL" || ![llength [drivers $si_net]]} {
                fail "$name/SI: open, not on a scan chain"
            }
            set next [check_chain_output $inst]
            set note " QN -> $next"
            unnamed $name $before
        } else {
            dict incr totals gates
            set before $failures
            foreach iterm [spares::tied_inputs $inst] {
                check_tied $iterm $cluster
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set found [loads [$iterm getNet]]
                if {[llength $found]} {
                    fail "[pin_name $iterm]: output loaded ([llength $found] loads on [[$iterm getNet] getName])"
                }
            }
            unnamed $name $before
        }
        lappend rows [format "  %-22s %-22s %9s %9s %s%s" $name $cell [um $x] [um $y] [$inst getPlacementStatus] $note]
    }
    if {$placed} {
        line [format "cluster %s at (%s, %s): %d cells" $cluster [um [expr {$sx / $placed}]] [um [expr {$sy / $placed}]] [llength $rows]]
    } else {
        line "cluster $cluster: no placed cell"
    }
    foreach row $rows {
        line $row
    }
}

foreach name [dict keys $used] {
    if {$name ni $expected_names} {
        fail "$name: named by the ECO but not a spare of the plan"
    }
}

foreach name [dict keys $present] {
    if {$name ni $expected_names} {
        set inst [dict get $present $name]
        fail "$name ([[$inst getMaster] getName]): a spare that the plan does not hold"
    }
}

set total [expr {[dict get $totals gates] + [dict get $totals flops] + [dict get $totals ties]}]
set summary [format "%s: %d clusters, %d cells (%d gates, %d flip-flops, %d tie cells)" $level $clusters $total \
    [dict get $totals gates] [dict get $totals flops] [dict get $totals ties]]
if {[dict size $used]} {
    append summary [format ", %d used by the ECO" [dict get $totals used]]
}
if {$failures} {
    line "SPARES FAIL $summary; $failures failures"
    close $report
    exit 1
}
line "SPARES PASS $summary"
close $report
exit 0
