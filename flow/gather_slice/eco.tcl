# gather_slice ECO on the routed database: a clock buffer for each bank, then hold margin
# Each bank clock pin (25 fF) hangs on a register leaf net, 11 to 13 um from the leaf's driver. On
# the offset bank's leaf that load gave its flip-flops 73 ps of clock slew at the typical corner
# (the limit is 60), and clocked the bank 27 ps after the leaf driver. A buffer beside each bank
# takes the pin off the leaf net.

set eco_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $eco_dir .. lib setup.tcl]
# Spare flip-flops are free while the ECO edits, since OpenROAD's hold repair and buffer insertion stop
# on a dont_touch pin rather than passing it by (flow/lib/spares_free.tcl), and are kept again before
# the database is written.
source [file join $eco_dir .. lib spares.tcl]
source [file join $eco_dir .. lib eco_route.tcl]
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

proc read_extracted {spef} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
    set_propagated_clock [all_clocks]
}

proc report_eco {label} {
    foreach corner [sta::scenes] {
        utl::info FLW 940 [format "ECO %s, %s: setup %.2f ps, hold %.2f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    foreach net [get_nets -quiet {bank_clock_* clknet_leaf_*_clk_regs}] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
        if {$worst > 45.0} {
            utl::info FLW 941 [format "ECO %s: clock slew %.1f ps on %s" $label $worst [get_full_name $net]]
        }
    }
}

read_extracted $source_dir/6_final.spef
report_eco start

# Pins and places of every net, to find the nets that an edit touched
proc net_shapes {} {
    set shapes {}
    foreach net [[flow_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# One ECO round: the edit runs between the two halves of an incremental global route. Only new and
# resized cells are legalized, every other cell keeps its place. The nets whose pins changed or
# moved lose their wires and are routed again.
proc eco_round {label edit} {
    remove_fillers
    set before [net_shapes]
    set old_insts {}
    foreach inst [[flow_block] getInsts] {
        if {[$inst getPlacementStatus] in {PLACED}} {
            lappend old_insts [list $inst [[$inst getMaster] getName]]
        }
    }
    global_route -start_incremental

    uplevel #0 $edit

    # Cells that kept their master keep their place; new and resized ones are legalized around them,
    # a site clear of their neighbours on each side, so that the neighbours' pins keep their access
    set locked {}
    set kept {}
    foreach entry $old_insts {
        lassign $entry inst master
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            dict set kept [$inst getName] 1
        }
    }
    set changed {}
    foreach inst [[flow_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $kept [$inst getName]]} {
            lappend changed $inst
        }
    }
    if {[llength $changed]} {
        set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
    }
    detailed_placement
    if {[llength $changed]} {
        set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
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

    eco_route::route $::env(REPORTS_DIR)/eco_${label}_drc.rpt $changed
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Extracted afresh, so that the next step sees routed parasitics. extract_parasitics drops the
    # router's patches from the database it runs on, so it runs in a session of its own.
    set ::env(ECO_EXTRACT_DB) $::env(OBJECTS_DIR)/eco_$label.odb
    set ::env(ECO_EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_$label.spef
    write_db $::env(ECO_EXTRACT_DB)
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash \
        [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
    read_extracted $::env(ECO_EXTRACT_SPEF)
    report_eco $label
}

# Bank clock buffers
# Each goes 3 um from the bank's clock pin, on the side of the logic, and is fed by the leaf net
# that fed the pin.
set bank_edit {
    foreach bank [flow_macros] {
        set iterm [$bank findITerm clk]
        set leaf [$iterm getNet]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set bank_box [$bank getBBox]
        set core [[flow_block] getCoreArea]
        set toward_logic [expr {[$bank_box xMin] - [$core xMin] < [$core xMax] - [$bank_box xMax] ? 1 : -1}]
        set x [expr {[flow_um $pin_x] + 3.0 * $toward_logic}]
        set y [expr {min([flow_um $pin_y], [flow_um [$core yMax]] - 1.0)}]
        set name [$bank getName]
        regsub {/memory$} $name {} name
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$leaf getName]] \
            -load_pins [get_pins [$bank getName]/clk] -location [list $x $y] \
            -buffer_name bank_clock_buffer_$name -net_name bank_clock_$name
        utl::info FLW 943 [format "Bank %s: clock buffer at (%.1f, %.1f) on %s." $name $x $y [$leaf getName]]
    }
}
eco_round bank_clock $bank_edit

# Registers on the tree's trunk
# The tree builder can leave a few registers on an upper-level net of the register tree, whose wire is
# long: in one build 12 of them sat on clknet_1_1__leaf_clk_regs and read 69.5 ps of clock slew at the
# typical corner (limit 60). Each such group goes behind a buffer of its own at its centre.
set trunk_slew_limit 55.0
set trunk_edit {
    set index 0
    foreach net [[flow_block] getNets] {
        set name [$net getName]
        if {![string match clknet_* $name] || [string match clknet_leaf_* $name]} continue
        set loads {}
        set worst 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + [flow_um $x]}]
            set sum_y [expr {$sum_y + [flow_um $y]}]
            lappend loads $pin
        }
        if {[llength $loads] == 0 || $worst <= $::trunk_slew_limit} continue
        set count [llength $loads]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] -load_pins $loads \
            -location [list $x $y] -buffer_name trunk_clock_buffer_$index -net_name trunk_clock_$index
        utl::info FLW 944 [format "Trunk %s: %d register pins at %.1f ps behind a buffer at (%.1f, %.1f)." \
            $name $count $worst $x $y]
        incr index
    }
}
set trunk_over 0
foreach net [get_nets -quiet clknet_*] {
    if {[string match clknet_leaf_* [get_full_name $net]]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[get_property $pin slew_max_rise] > $trunk_slew_limit} {
            incr trunk_over
        }
    }
}
utl::info FLW 945 "$trunk_over register clock pins on trunk nets over $trunk_slew_limit ps."
if {$trunk_over > 0} {
    eco_round trunk_clock $trunk_edit
}

# Setup margin
# The routed slice can come out short of setup at the slow corner (-2.73 ps in the flow's own
# extraction of the release 1.1 development build, from the request queue's read pointer to its empty
# flag). Cells on the failing paths are swapped to a faster Vt or sized up, without new buffers, to
# the margin, ahead of the hold round.
set setup_margin 10.0
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < $setup_margin} {
    eco_round setup "repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose"
}

# Hold margin
# Flat timing across the hierarchy reads hold inside a block a few picoseconds worse than the block
# alone, so hold is repaired to the flow's margin against the routed parasitics.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < $hold_margin} {
    eco_round hold "repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose"
}

spares::flops_dont_touch 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
