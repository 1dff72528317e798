# Scan insertion on the database: flop replacement and stitching by location
#
# ASAP7's scan flops (SDFH, SDFL) have only QN, like the DFFHQN and DFFLQN that synthesis maps to,
# so a swap keeps the function and every chain stage inverts. No scan flop has an asynchronous
# reset, so flops with one (the reset synchronizers) stay off the chains.

namespace eval scan {
    variable chain_map {DFFHQN SDFH DFFLQN SDFL}
}

# Master of the scan twin, or "" for a cell that has none
proc scan::twin_of {master_name} {
    variable chain_map
    foreach {plain scanned} $chain_map {
        if {[regexp "^${plain}(x\\d+_ASAP7_75t_\\w+)\$" $master_name -> rest]} {
            return $scanned$rest
        }
    }
    return ""
}

proc scan::is_scan_flop {inst} {
    return [regexp {^SDF[HL]x\d+_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc scan::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Replace every plain flop that has a scan twin. SE goes to scan_en and SI stays open until stitching.
proc scan::replace_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan::port_net $enable_port]
    set replaced 0
    foreach inst [$block getInsts] {
        set twin [scan::twin_of [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan twin $twin of [$inst getName] is not loaded"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $flop setLocation {*}$location
            $flop setOrient $orient
            $flop setPlacementStatus $status
        }
        incr replaced
    }
    utl::info FLW 901 "Scan: replaced $replaced flops with their scan twins."
    return $replaced
}

# Clock port that reaches a flop's clock pin through buffers, inverters and clock gates
proc scan::clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [[$driver getInst] getMaster]
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [[$iterm getMTerm] getName]
            }
        }
        if {[regexp {^ICG} [$cell getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops of one clock domain
proc scan::flops_of_clock {clock_port} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan::is_scan_flop $inst] && [scan::clock_root $inst] eq $clock_port} {
            lappend found $inst
        }
    }
    return $found
}

# Serpentine order over vertical bands, starting at the north end of the westmost band, so that
# neighbours on a chain sit close together
proc scan::order_by_location {flops band_um} {
    set band [expr {int($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {$x / $band}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $along $flop]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $ordered {lindex $entry 2}]
}

# Cut an ordered list into count segments of near-equal length
proc scan::segments {flops count} {
    set total [llength $flops]
    set segments {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {($total * $index) / $count}]
        set last [expr {($total * ($index + 1)) / $count - 1}]
        lappend segments [lrange $flops $first $last]
    }
    return $segments
}

# Drive an output port from a net through a buffer, dropping the tie cell that held it
proc scan::drive_port {port_name source_net buffer_master} {
    set block [ord::get_db_block]
    set port_net [scan::port_net $port_name]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set loads 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $port_name]"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $port_net
    set driver [$source_net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
    }
    return $buffer
}

# Stitch one chain: source net -> SI ... QN -> sink (an output port or an instance pin)
proc scan::stitch {source_net flops sink buffer_master} {
    set previous $source_net
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }
    lassign $sink kind name
    if {$kind eq "port"} {
        scan::drive_port $name $previous $buffer_master
    } else {
        set cut [string last / $name]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        $iterm disconnect
        $iterm connect $previous
    }
}

# Serpentine order of {x y item} triples over vertical bands, as in order_by_location
proc scan::serpentine {keyed band} {
    set ranked {}
    foreach entry $keyed {
        lassign $entry x y item
        set column [expr {int($x / $band)}]
        lappend ranked [list $column [expr {$column % 2 ? $y : -$y}] $item]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $ranked]]
    return [lmap entry $ordered {lindex $entry 2}]
}

# Flops grouped by the net on their clock pin, groups in serpentine order of their centres and flops
# in serpentine order inside each group. Neighbours on a chain then mostly share a clock gate, so the
# scan paths see the skew of one gated net only and need few hold buffers.
proc scan::order_by_clock {flops band_um} {
    set band [expr {$band_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set x 0.0
        set y 0.0
        foreach flop $members {
            lassign [$flop getLocation] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        set count [llength $members]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
    }
    set ordered {}
    foreach net [scan::serpentine $centres $band] {
        set keyed [lmap flop [dict get $groups $net] {concat [$flop getLocation] [list $flop]}]
        lappend ordered {*}[scan::serpentine $keyed $band]
    }
    return $ordered
}
