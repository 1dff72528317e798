# gather_engine ECO on the routed database: stronger drivers where the slow corner's slew nears its limit
# The global-route estimate read the long nets from the request crossbar and the fill router to the
# slices inside the slew limit, and the extracted parasitics did not (0.39 ns against 0.32 ns on an
# INVx3). The nets are found by their extracted slew, and each driver is swapped for the smallest
# equivalent cell that brings every pin of its net under the limit by the margin.

set eco_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $eco_dir .. lib setup.tcl]
source [file join $eco_dir hold_margins.tcl]
# Spare flip-flops are free while the ECO edits, since OpenROAD's hold repair and buffer insertion stop
# on a dont_touch pin rather than passing it by (flow/lib/spares_free.tcl), and are kept again before
# the database is written. The ECO's own sizing passes spares by name.
source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] .. lib eco_route.tcl]
spares::flops_dont_touch 0

# Clock tree non-default rules off
# With the tree's double-spacing rules on, the slice ECO's detailed route reported 241 spacing
# violations on the existing wires of the gated clock nets, which the flow's own route had left
# clean, and could not clear them. The rules are taken off before the first round; the wires that
# stay keep the spacing they were routed with, and sign-off does not judge the rules.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
source $::env(FASTROUTE_TCL)

set slew_scene slow
set slew_margin 0.10
if {$slew_scene ni [sta::scenes]} {
    utl::error FLW 950 "No $slew_scene scene among [sta::scenes]."
}

proc read_extracted {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner $scene $spef
    }
    set_propagated_clock [all_clocks]
}

# Slew checks of one scene as {pin limit slew}, worst first. Pins without a limit (the slices' and
# SRAMs' inputs) are not listed.
proc slew_checks {scene count {net ""}} {
    sta::redirect_string_begin
    if {$net eq ""} {
        report_check_types -max_slew -max_count $count -scenes $scene
    } else {
        report_check_types -max_slew -max_count $count -scenes $scene -net $net
    }
    set text [sta::redirect_string_end]
    set checks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]} {
            lappend checks [list $pin $limit $slew]
        }
    }
    return $checks
}

proc over_target {limit slew margin} {
    return [expr {$slew > $limit * (1.0 - $margin)}]
}

# Nets with a pin over its limit less the margin
proc slew_nets {scene margin} {
    set count 2000
    while 1 {
        set checks [slew_checks $scene $count]
        if {[llength $checks] < $count || ![over_target {*}[lrange [lindex $checks end] 1 2] $margin]} {
            break
        }
        set count [expr {2 * $count}]
    }
    set nets {}
    foreach check $checks {
        lassign $check pin limit slew
        if {![over_target $limit $slew $margin]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $net] != 1} {
            utl::warn FLW 951 "No net found for $pin ($slew ps)."
            continue
        }
        set name [get_full_name $net]
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# Worst pin of a net over its limit less the margin, in ps
proc net_excess {net scene margin} {
    set excess -1e30
    foreach check [slew_checks $scene 10000 $net] {
        lassign $check pin limit slew
        set excess [expr {max($excess, $slew - $limit * (1.0 - $margin))}]
    }
    return $excess
}

proc report_eco {label} {
    foreach scene [sta::scenes] {
        set checks [slew_checks $scene 2000]
        set over 0
        set near 0
        foreach check $checks {
            lassign $check pin limit slew
            incr over [over_target $limit $slew 0.0]
            incr near [over_target $limit $slew $::slew_margin]
        }
        lassign [concat [lindex $checks 0] none 0 0] pin limit slew
        utl::info FLW 940 [format "ECO %s, %s: setup %.2f ps, hold %.2f ps, slew %.1f ps at %s, %d pins over the limit, %d within %.0f%%" \
            $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            $slew $pin $over $near [expr {100 * $::slew_margin}]]
    }
}

proc worst_hold {} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    return $worst
}

read_extracted $source_dir/6_final.spef
report_eco start
set start_hold [worst_hold]

# Driver sizing
# Candidates are the driver's functional equivalents of at least its area, smallest first, and of the
# driver's own Vt first at equal area. An LVT twin of the same size therefore comes before a larger
# cell: it keeps the footprint and pins, so its nets need no new routing. SLVT and barred cells are
# never taken.
proc stronger_cells {inst} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $cell -> family own_vt]} {
        return {}
    }
    set master [lindex [get_lib_cells */$cell] 0]
    set area [get_property $master area]
    set barred [lmap lib_cell [get_lib_cells -quiet $::env(DONT_USE_CELLS)] { get_name $lib_cell }]
    set ranked {}
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
        set name [get_name $lib_cell]
        if {$name eq $cell || $name in $barred || [lsearch -exact -index 2 $ranked $name] >= 0} continue
        if {![regexp {_ASAP7_75t_(R|L)$} $name -> vt]} continue
        if {[get_property $lib_cell area] < $area || ![sta::equiv_cells $master $lib_cell]} continue
        lappend ranked [list [expr {$vt ne $own_vt}] [get_property $lib_cell area] $name]
    }
    return [lmap entry [lsort -real -index 1 [lsort -integer -index 0 $ranked]] { lindex $entry 2 }]
}

proc size_for_slew {net scene margin} {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} {
        utl::warn FLW 952 "Net $net has no single cell driver, not sized."
        return 0
    }
    if {[[sta::sta_to_db_net [get_nets $net]] getSigType] eq "CLOCK"} {
        utl::warn FLW 953 "Net $net is a clock net, not sized."
        return 0
    }
    set inst [get_cells -of_objects $driver]
    if {[spares::is_spare [sta::sta_to_db_inst $inst]] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        utl::warn FLW 957 "Net $net: driver [get_full_name $inst] is a spare or dont_touch, not sized."
        return 0
    }
    set original [get_property $inst ref_name]
    set before [net_excess $net $scene $margin]
    foreach candidate [stronger_cells $inst] {
        replace_cell $inst $candidate
        set excess [net_excess $net $scene $margin]
        if {$excess <= 0} {
            utl::info FLW 954 [format "Net %s: %s from %s to %s, worst pin %.1f ps over the target to %.1f ps under." \
                $net [get_full_name $inst] $original $candidate $before [expr {-$excess}]]
            return 1
        }
    }
    replace_cell $inst $original
    utl::warn FLW 955 [format "Net %s: no equivalent of %s (%s) reaches the target, %.1f ps over." \
        $net [get_full_name $inst] $original $before]
    return 0
}

# Sizing a driver loads the net ahead of it, so the query runs again on the nets not yet seen.
set slew_edit {
    set seen {}
    set ::sized 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set nets [lmap net [slew_nets $slew_scene $slew_margin] { if {$net in $seen} continue; set net }]
        if {![llength $nets]} break
        foreach net $nets {
            lappend seen $net
            incr ::sized [size_for_slew $net $slew_scene $slew_margin]
        }
    }
    utl::info FLW 956 "$::sized drivers swapped for [llength $seen] nets over the target at $slew_scene."
}

# Pins of every net, with their extent and their cell's size, to find the nets that an edit touched.
# A Vt twin of the same size has the same pins, so its nets keep their wires.
proc cell_size {inst} {
    set master [$inst getMaster]
    return [$master getWidth]x[$master getHeight]
}

proc net_shapes {} {
    set shapes {}
    foreach net [[flow_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$iterm getBBox]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[cell_size $inst]@[$box xMin],[$box yMin],[$box xMax],[$box yMax]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

proc drc_count {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# One ECO round: the edit runs between the two halves of an incremental global route. Cells that the
# edit added or gave another size are legalized, every other cell keeps its place. The nets whose
# pins changed or moved lose their wires and are routed again. A round that changed no pin ends
# before routing.
proc eco_round {label edit} {
    remove_fillers
    set before [net_shapes]
    set sizes {}
    foreach inst [[flow_block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED}} {
            dict set sizes [$inst getName] [cell_size $inst]
        }
    }
    global_route -start_incremental

    uplevel #0 $::eco_pre_edit
    set ::eco_pre_edit {}
    uplevel #0 $edit

    set held {}
    foreach inst [[flow_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $sizes $name] && [dict get $sizes $name] eq [cell_size $inst] && ![dict exists $::eco_free $name]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {[dict size $::eco_free]} {
        set_placement_padding -instances [get_cells [dict keys $::eco_free]] -left 0 -right 0
        set ::eco_free {}
    }
    check_placement -verbose

    set after [net_shapes]
    set touched 0
    foreach net [[flow_block] getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    utl::info FLW 942 "ECO $label: $touched nets to route again."
    global_route -end_incremental

    # A Vt twin keeps its pins, but the incremental global route still takes the wires off the nets of
    # a swapped cell, so every signal net left without a wire is routed again too.
    set unrouted 0
    foreach net [[flow_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        utl::info FLW 957 "ECO $label: $unrouted nets without wires after global routing, routed again."
        incr touched $unrouted
    }
    if {$touched == 0} {
        filler_placement $::env(FILL_CELLS)
        global_connect
        report_eco $label
        return 0
    }

    set drc_report $::env(REPORTS_DIR)/eco_${label}_drc.rpt
    set changed {}
    foreach inst [[flow_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && (![dict exists $sizes $name] || [dict get $sizes $name] ne [cell_size $inst])} {
            lappend changed $inst
        }
    }
    eco_route::route $drc_report $changed
    set violations [drc_count $drc_report]
    if {$violations > 0} {
        utl::error FLW 943 "ECO $label: $violations routing violations left, see $drc_report."
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Extracted afresh, so that the next step sees routed parasitics. extract_parasitics drops the
    # router's patches from the database it runs on, so it runs in a session of its own.
    set ::env(ECO_EXTRACT_DB) $::env(OBJECTS_DIR)/eco_$label.odb
    set ::env(ECO_EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_$label.spef
    write_db $::env(ECO_EXTRACT_DB)
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
    read_extracted $::env(ECO_EXTRACT_SPEF)
    report_eco $label
    return 1
}

# Routing violations left in the source
# The flow's detailed route can end with a violation that its repair passes cannot clear, such as M1
# spacing between the pin wires of two abutting cells. The cells whose pins on the marked nets lie
# within a micron of a marker are freed, padded by one site on each side and legalized again, so that
# they move apart; their nets lose their wires and are routed again with the first round that runs,
# or in a round of their own.
set ::eco_free {}
set ::eco_pre_edit {}
proc source_markers {report} {
    set markers {}
    set file [open $report]
    set nets {}
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
            set nets [lmap src [regexp -all -inline {net:\S+} $srcs] { string range $src 4 end }]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $nets $x1 $y1 $x2 $y2 $layer]
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 958 "Unparsed line in $report: $line"
        }
    }
    close $file
    return $markers
}

proc free_marker_cells {markers} {
    set dbu [[flow_block] getDbUnitsPerMicron]
    set reach [expr {round(1.0 * $dbu)}]
    foreach marker $markers {
        lassign $marker nets x1 y1 x2 y2 layer
        set box [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
            [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
        set found 0
        foreach name $nets {
            set net [[flow_block] findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [$iterm getBBox]
                if {[$pin xMax] < [lindex $box 0] || [$pin xMin] > [lindex $box 2] ||
                    [$pin yMax] < [lindex $box 1] || [$pin yMin] > [lindex $box 3]} continue
                if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
                dict set ::eco_free [$inst getName] 1
                incr found
            }
        }
        if {!$found} {
            utl::error FLW 959 "No cell to move for the $layer marker at ($x1, $y1) on nets $nets."
        }
        utl::info FLW 960 "Marker on $layer at ($x1, $y1), nets $nets: $found pins of cells to move."
    }
    set_placement_padding -instances [get_cells [dict keys $::eco_free]] -left 1 -right 1
}

set source_drc $::env(ECO_SOURCE_DRC)
if {![file exists $source_drc]} {
    utl::error FLW 961 "No routing report of the source: $source_drc."
}
set markers [source_markers $source_drc]
if {[llength $markers]} {
    set ::eco_pre_edit [list free_marker_cells $markers]
}

# Slew rounds
# A second round takes what the new routes left over the target.
for {set round 1} {$round <= 2} {incr round} {
    if {![llength [slew_nets $slew_scene $slew_margin]]} break
    if {![eco_round slew_$round $slew_edit]} break
}

# Port registers' clock arrival
# Sign-off holds every register on a port path to within 5% of the period of the clock's mean arrival.
# The clock tree stage already hangs port registers on leaves near the mean (flow/lib/port_clocks.tcl);
# routing can still move an arrival. Each port register that arrives more than the target (ps, slow
# corner, late arrival) after the mean moves to the nearest leaf net whose arrival is within a
# tolerance of the mean; both nets are routed again in the round, and the hold round that follows
# repairs what the earlier clock takes from hold.
source [file join [file dirname [info script]] .. lib port_clocks.tcl]
set port_clock_target 45.0
set port_clock_tolerance 12.0
set port_clock_reach 30.0
set port_clock_fanout 30
set move_port_clocks {port_clocks::move $::port_clock_target $::port_clock_tolerance $::port_clock_reach $::port_clock_fanout late}

set port_clock_worst [port_clocks::worst]
utl::info FLW 965 [format "ECO start: port register %s at %.1f ps from its clock's mean." [lindex $port_clock_worst 1] [lindex $port_clock_worst 0]]
if {[lindex $port_clock_worst 0] > $port_clock_target} {
    eco_round port_clock $move_port_clocks
    set port_clock_worst [port_clocks::worst]
    utl::info FLW 965 [format "ECO port_clock: port register %s at %.1f ps from its clock's mean." [lindex $port_clock_worst 1] [lindex $port_clock_worst 0]]
}

# Hold
# Sized drivers speed up their paths. Hold is repaired only where it fell below the flow's margin and
# more than 1 ps below where it started, so that a new extraction alone does not start a round. A top
# that starts with a hold miss, as when the slices' views changed after the top was placed, is
# repaired to the full margin.
if {$start_hold < 0.0} {
    set hold_floor $::env(HOLD_SLACK_MARGIN)
} else {
    set hold_floor [expr {min($::env(HOLD_SLACK_MARGIN), $start_hold - 1.0)}]
}
if {[worst_hold] < $hold_floor} {
    eco_round hold "repair_timing -hold -hold_margin $hold_floor -max_buffer_percent 5 -verbose"
}

if {$::eco_pre_edit ne ""} {
    eco_round route {}
}

# Final state
set failures {}
foreach scene [sta::scenes] {
    set over [llength [slew_nets $scene 0.0]]
    if {$over > 0} {
        lappend failures "$over nets over the slew limit at $scene"
    }
    foreach side {max min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$slack < 0} {
            lappend failures [format "%s slack %.2f ps at %s" $side $slack $scene]
        }
    }
}
if {[llength $failures]} {
    utl::error FLW 944 "ECO left [join $failures {, }]."
}

spares::flops_dont_touch 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
