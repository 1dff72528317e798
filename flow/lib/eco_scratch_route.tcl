# Scratch route of a metal-only ECO's changed nets, on M2 to M5 only
# Environment: ECO_DEF, ECO_NETS, ECO_ROUTED_DEF; TECH_LEF, SC_LEF and ADDITIONAL_LEFS from the flow.

set bottom_layer M2
set top_layer M5

proc read_net_list {path} {
    set stream [open $path]
    set names {}
    foreach line [split [read $stream] \n] {
        set name [string trim $line]
        if {$name ne "" && $name ni $names} {
            lappend names $name
        }
    }
    close $stream
    if {![llength $names]} {
        utl::error FLW 980 "No net named in $path."
    }
    return $names
}

proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Shapes of a wire as the database draws them: {LAYER x1 y1 x2 y2 DIRECTION LENGTH} for a segment or
# a patch, {VIA x y} for a via
proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set ruled 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set half [expr {[$layer getWidth] / 2}]
            set points 0
            set last_extension ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            utl::error FLW 981 "Net [[$wire getNet] getName]: branched wires (junctions) are not supported."
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set half [expr {[[$decoder getRule] getWidth] / 2}]
            set ruled 1
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set extension ""
            } else {
                lassign [$decoder getPoint_ext] x y extension
            }

            # A point without its own extension extends the wire by half its width. A repeated point
            # sets the extension of the next segment, or drops the one before.
            if {$points == 0} {
                set last_extension $extension
            } elseif {$x == $last_x && $y == $last_y} {
                if {$extension ne ""} {
                    set last_extension $extension
                } elseif {$last_extension ne ""} {
                    set last_extension ""
                } else {
                    lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] \
                        [expr {$x + $half}] [expr {$y + $half}] $::odb::dbSBox_UNDEFINED 0]
                }
            } else {
                set start [expr {$last_extension eq "" ? $half : $last_extension}]
                set end [expr {$extension eq "" ? $half : $extension}]
                if {$x == $last_x} {
                    set low [expr {min($y, $last_y)}]
                    set high [expr {max($y, $last_y)}]
                    set below [expr {$y < $last_y ? $end : $start}]
                    set above [expr {$y < $last_y ? $start : $end}]
                    set box [list [expr {$x - $half}] [expr {$low - $below}] [expr {$x + $half}] [expr {$high + $above}]]
                    set direction $::odb::dbSBox_VERTICAL
                } elseif {$y == $last_y} {
                    set low [expr {min($x, $last_x)}]
                    set high [expr {max($x, $last_x)}]
                    set below [expr {$x < $last_x ? $end : $start}]
                    set above [expr {$x < $last_x ? $start : $end}]
                    set box [list [expr {$low - $below}] [expr {$y - $half}] [expr {$high + $above}] [expr {$y + $half}]]
                    set direction $::odb::dbSBox_HORIZONTAL
                } else {
                    utl::error FLW 982 "Net [[$wire getNet] getName]: wire from ($last_x, $last_y) to ($x, $y) is not orthogonal."
                }
                lappend shapes [list [$layer getName] {*}$box $direction [expr {abs($x - $last_x) + abs($y - $last_y)}]]
                set last_extension $extension
            }
            set last_x $x
            set last_y $y
            incr points
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend shapes [list $via $last_x $last_y]
            set bottom [$via getBottomLayer]
            set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
            if {!$ruled} {
                set half [expr {[$layer getWidth] / 2}]
            }
            set last_extension ""
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            # getRect returns its offsets through references, which Tcl cannot pass, so they are read
            # from the wire's own words: the patch opcode and three operands after it.
            set index [$decoder getJunctionId]
            if {([$wire getOpcode $index] & 31) != 14} {
                utl::error FLW 983 "Net [[$wire getNet] getName]: no patch at word $index of its wire."
            }
            lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
            lappend shapes [list [$layer getName] [expr {$last_x + $x1}] [expr {$last_y + $y1}] \
                [expr {$last_x + $x2}] [expr {$last_y + $y2}] $::odb::dbSBox_UNDEFINED 0]
        }
    }
    return $shapes
}

proc joined_root {parent_name node} {
    upvar 1 $parent_name parent
    while {[lindex $parent $node] != $node} {
        set node [lindex $parent $node]
    }
    return $node
}

# Pins of a net that its wiring leaves apart from the first pin
proc open_pins {net} {
    set boxes {}
    set pins {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [llength $pins]]
        }
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [llength $pins]]
            }
        }
        lappend pins "PIN [$bterm getName]"
    }
    set node [llength $pins]
    if {[$net getWire] ne "NULL"} {
        foreach shape [wire_shapes [$net getWire]] {
            if {[llength $shape] == 3} {
                lassign $shape via x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $node]
                }
            } else {
                lappend boxes [list {*}[lrange $shape 0 4] $node]
            }
            incr node
        }
    }

    # Boxes that touch on one layer join their nodes
    set parent {}
    for {set index 0} {$index < $node} {incr index} {
        lappend parent $index
    }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] layer x1 y1 x2 y2 first
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] other_layer u1 v1 u2 v2 second
            if {$layer ne $other_layer || $u1 > $x2 || $x1 > $u2 || $v1 > $y2 || $y1 > $v2} continue
            lset parent [joined_root parent $first] [joined_root parent $second]
        }
    }
    set open {}
    for {set pin 1} {$pin < [llength $pins]} {incr pin} {
        if {[joined_root parent $pin] != [joined_root parent 0]} {
            lappend open [lindex $pins $pin]
        }
    }
    return $open
}

# Patched design
# From the DEF, because the router crashes once the nets of a database read from the .odb are made
# special.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Changed nets
set changed {}
set missing {}
foreach name [read_net_list $::env(ECO_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend missing $name
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        utl::error FLW 984 "Changed net $name is a special or supply net."
    } else {
        dict set changed $name $net
    }
}
if {[llength $missing]} {
    utl::error FLW 985 "[llength $missing] changed nets are not in $::env(ECO_DEF): [join $missing {, }]."
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        utl::warn FLW 986 "Changed net [$net getName] has wiring in the patched DEF, which is taken off."
        odb::dbWire_destroy [$net getWire]
    }
}

# Every other net held
# A route moves neighbours and clock trunks whatever their wire type, so every other net becomes a
# special net with exactly its own shapes, which the router neither rips up nor moves. Its boxes
# carry shape type COREWIRE, since the router extends a box of type NONE by half its width at both
# ends.
set start [clock seconds]
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[llength $shape] == 3} {
                odb::dbSBox_create $swire {*}$shape COREWIRE
            } else {
                lassign $shape layer x1 y1 x2 y2 direction
                if {$direction == $::odb::dbSBox_UNDEFINED && ($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                    utl::error FLW 987 "Net [$net getName]: $layer patch ($x1 $y1 $x2 $y2) is odd in both directions and cannot be held."
                }
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE $direction
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    } elseif {[pin_count $net] > 1} {
        lappend unrouted [$net getName]
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
if {[llength $unrouted]} {
    utl::error FLW 988 "[llength $unrouted] nets without wiring are not in the changed-net list: [join [lrange $unrouted 0 19] {, }]."
}
utl::info FLW 989 "Held $held nets as special wiring ($held_shapes shapes) in [expr {[clock seconds] - $start}] s."

# Routing
set start [clock seconds]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -verbose
set drc_report [file rootname $::env(ECO_ROUTED_DEF)]_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set route_seconds [expr {[clock seconds] - $start}]

# Checks
if {![file exists $drc_report]} {
    utl::error FLW 990 "The router wrote no report ($drc_report)."
}
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

set allowed {}
foreach layer [$tech getLayers] {
    lappend allowed [$layer getName]
    if {[$layer getName] eq $top_layer} break
}
set failures {}
set length 0
set vias 0
foreach net [dict values $changed] {
    set name [$net getName]
    if {[pin_count $net] < 2} {
        utl::info FLW 991 "Changed net $name has fewer than two pins and needs no wiring."
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend failures "$name is not routed"
        continue
    }
    set layers {}
    foreach shape [wire_shapes [$net getWire]] {
        if {[llength $shape] == 3} {
            dict set layers [[[lindex $shape 0] getTopLayer] getName] 1
            incr vias
        } else {
            dict set layers [lindex $shape 0] 1
            incr length [lindex $shape 6]
        }
    }
    set above [lmap layer [dict keys $layers] { if {$layer in $allowed} continue; set layer }]
    if {[llength $above]} {
        lappend failures "$name has wiring on [join $above {, }]"
    }
    set open [open_pins $net]
    if {[llength $open]} {
        lappend failures "$name leaves [join $open {, }] open"
    }
    utl::info FLW 992 "Changed net $name: [pin_count $net] pins, wiring on [lsort [dict keys $layers]]."
}
utl::info FLW 993 [format "Routed %d changed nets on %s to %s in %d s: %.1f um of wire, %d vias, %d violations." \
    [dict size $changed] $bottom_layer $top_layer $route_seconds \
    [expr {double($length) / [$block getDbUnitsPerMicron]}] $vias $violations]
if {$violations > 0} {
    lappend failures "$violations routing violations, see $drc_report"
}
if {[llength $failures]} {
    utl::error FLW 994 "Scratch route failed: [join $failures {; }]."
}

write_def $::env(ECO_ROUTED_DEF)
