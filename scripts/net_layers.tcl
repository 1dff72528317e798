# Layers of nets' wiring (openroad script, run by scripts/net_layers)
# Environment: LAYERS_DB, LAYERS_NETS, LAYERS_NEAR, LAYERS_REACH, LAYERS_CEILING.

read_db $::env(LAYERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ceiling [[[ord::get_db] getTech] findLayer $::env(LAYERS_CEILING)]
if {$ceiling eq "NULL"} {
    error "net_layers: no layer $::env(LAYERS_CEILING)"
}

# Routing layers and vias of a net's wiring, special wiring included
proc wiring_layers {net} {
    set layers {}
    if {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                dict set layers [$decoder getLayer] 1
            } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                dict set layers [[$decoder getTechVia] getTopLayer] 1
                dict set layers [[$decoder getTechVia] getBottomLayer] 1
            } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
                dict set layers [[$decoder getVia] getTopLayer] 1
                dict set layers [[$decoder getVia] getBottomLayer] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                dict set layers [$via getTopLayer] 1
                dict set layers [$via getBottomLayer] 1
            } else {
                dict set layers [$box getTechLayer] 1
            }
        }
    }
    return [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} [dict keys $layers]]
}

# Nets: those named, and every net with a pin on a cell within reach of the cells that match
set nets {}
set missing {}
foreach name $::env(LAYERS_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend missing "$name: no such net"
    } else {
        dict set nets $name $net
    }
}

if {$::env(LAYERS_NEAR) ne ""} {
    set reach [expr {round($::env(LAYERS_REACH) * $dbu)}]
    set areas {}
    foreach inst [$block getInsts] {
        if {[string match $::env(LAYERS_NEAR) [$inst getName]]} {
            set box [$inst getBBox]
            lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    if {![llength $areas]} {
        lappend missing "$::env(LAYERS_NEAR): no such cell"
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $areas {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
            break
        }
    }
}

# Report
puts [format "%-44s %-6s %4s  %-8s %s" net type pins top layers]
foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    set layers [wiring_layers $net]
    set top [expr {[llength $layers] ? [[lindex $layers end] getName] : "-"}]
    set reaches [expr {[llength $layers] && [[lindex $layers end] getRoutingLevel] >= [$ceiling getRoutingLevel]}]
    puts [format "%-44s %-6s %4d  %-8s %s%s" $name [$net getSigType] \
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $top \
        [join [lmap layer $layers { $layer getName }]] [expr {$reaches ? "  (reaches $::env(LAYERS_CEILING))" : ""}]]
}
if {[llength $missing]} {
    puts [join $missing \n]
    exit 1
}
