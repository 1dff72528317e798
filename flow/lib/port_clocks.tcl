# Port registers' clock arrival against their clock's mean
#
# The SDC counts every port delay from the mean clock arrival over a clock's registers, and sign-off
# holds each register on a port path to within 5% of the period of that mean. A port register that the
# tree clocks late needs hold delay on its input path (the input's minimum delay is 0 after the mean),
# and one clocked early loses setup on it. The hold repair then puts the delay on the port's trunk,
# which every path of the port shares. So the clock tree stage moves port registers far from the mean
# to a nearby leaf near it, ahead of the timing repair, and the routed-database ECO does the same for
# what routing moved. Times are in the session's unit (ps), at the loaded corners' late arrival.

namespace eval port_clocks {}

# Clock pin of the register that a pin belongs to, or "" for a macro or a non-register
proc port_clocks::register_clock_pin {pin} {
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] != 1 || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return ""
    }
    return [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]
}

# Clock pins of the registers that capture from an input port or launch to an output port
proc port_clocks::registers {} {
    set inputs [lmap port [all_inputs] {
        if {[regexp {^(clk|ctl_clk|rst_n|ctl_rst_n)$} [get_full_name $port]]} continue
        set port
    }]
    set clocks {}
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
        foreach clock [port_clocks::register_clock_pin [get_property $path endpoint]] {
            dict set clocks [get_full_name $clock] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000 \
                      -unique_paths_to_endpoint -path_delay max] {
        set start [get_property $path startpoint]
        if {[get_property $start is_register_clock]} {
            dict set clocks [get_full_name $start] 1
        }
    }
    return [dict keys $clocks]
}

# What a clock net hangs from, through buffers and inverters: "port NAME", "gate INSTANCE" for a clock
# gate's output, or "" for anything else. A register moves only between leaves of one source, so
# that no register leaves its clock gate or comes under another.
proc port_clocks::source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return [list gate [$inst getName]]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc port_clocks::arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean arrival over the registers of each clock
proc port_clocks::means {} {
    set sums {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
        if {[port_clocks::register_clock_pin $pin] eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        foreach clock [get_property $pin clocks] {
            dict lappend sums [get_name $clock] $arrival
        }
    }
    set means {}
    dict for {clock values} $sums {
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Worst port register as {distance_from_mean pin}
proc port_clocks::worst {} {
    set means [port_clocks::means]
    set worst {0.0 none}
    foreach pin [port_clocks::registers] {
        set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
        set over [expr {abs([port_clocks::arrival $pin] - [dict get $means $clock])}]
        if {$over > [lindex $worst 0]} {
            set worst [list $over $pin]
        }
    }
    return $worst
}

# Move each port register whose arrival lies more than target from its clock's mean (after it only,
# with sides "late"; either way with "both") to the leaf net of the same source (port or clock gate), within reach (um) of it and with fewer
# than fanout pins, whose driver's arrival lies within tolerance of the mean, nearest first. Returns
# the number moved.
proc port_clocks::move {target tolerance reach fanout sides} {
    set means [port_clocks::means]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # Leaf nets: the nets that reach register clock pins, with their driver's place, arrival and load
    set leaves {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
        if {[port_clocks::register_clock_pin $pin] eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || [dict exists $leaves [get_full_name $net]]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set clock [get_property $pin clocks]
        if {[llength $clock] != 1} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [$inst getLocation] x y
        set source [port_clocks::source_of [sta::sta_to_db_net $net]]
        if {$source eq ""} continue
        dict set leaves [get_full_name $net] [dict create clock [get_name $clock] source $source x $x y $y \
            arrival [port_clocks::arrival $driver] load [llength [get_pins -of_objects $net]]]
    }
    set moved 0
    set off 0
    foreach pin [port_clocks::registers] {
        set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
        set mean [dict get $means $clock]
        set arrival [port_clocks::arrival $pin]
        set offset [expr {$arrival - $mean}]
        if {$sides eq "late" ? $offset <= $target : abs($offset) <= $target} continue
        incr off
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [[$iterm getInst] getLocation] x y
        set old [[$iterm getNet] getName]
        set old_source [port_clocks::source_of [$iterm getNet]]
        set best ""
        set best_cost 1e30
        dict for {net leaf} $leaves {
            if {$net eq $old || [dict get $leaf clock] ne $clock || [dict get $leaf source] ne $old_source} continue
            if {[dict get $leaf load] >= $fanout} continue
            set leaf_offset [expr {[dict get $leaf arrival] - $mean}]
            if {abs($leaf_offset) > $tolerance} continue
            set distance [expr {(abs([dict get $leaf x] - $x) + abs([dict get $leaf y] - $y)) / double($dbu)}]
            if {$distance > $reach} continue
            set cost [expr {abs($leaf_offset) + 0.5 * $distance}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            utl::warn FLW 962 [format "Port register %s arrives %+.1f ps from the mean, no leaf within reach." $pin $offset]
            continue
        }
        $iterm disconnect
        $iterm connect [[ord::get_db_block] findNet $best]
        dict set leaves $best load [expr {[dict get $leaves $best load] + 1}]
        incr moved
        utl::info FLW 963 [format "Port register %s: %+.1f ps from the mean on %s, moved to %s (leaf at %+.1f ps)." \
            $pin $offset $old $best [expr {[dict get $leaves $best arrival] - $mean}]]
    }
    utl::info FLW 964 "$moved of $off port registers off the mean moved to another leaf."
    return $moved
}
