# gather_engine after the clock tree: macros onto the register tree, the two clocks balanced, port
# budgets against the built tree, then timing repair

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib macro_clocks.tcl]

# Leaf buffers onto their registers
# Behind a clock gate whose registers spread over a wide bank (the output packer's beat FIFO: 141
# flip-flops of an entry over 110 um), the tree builder's H-tree leaves its last buffers up to 60 um
# from the registers that they drive. Release 1.3's development build routed such a leaf of 16
# flip-flops with about 90 um of M2 and M3, and 129 clock pins reached 98.5 ps of slew at TT. Every
# buffer that drives only clock pins of registers and lies more than 10 um from their centroid is moved
# onto it; the longer wire is then ahead of the buffer, on a net of four buffer inputs. The detailed
# placement at the end of this stage legalizes it.
set leaf_moves 0
set leaf_worst 0.0
foreach inst [[flow_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getInst] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
            set sinks 0
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} continue
    set centroid_x [expr {round($sum_x / $sinks)}]
    set centroid_y [expr {round($sum_y / $sinks)}]
    lassign [$inst getLocation] x y
    set distance [flow_um [expr {abs($centroid_x - $x) + abs($centroid_y - $y)}]]
    if {$distance <= 10.0} continue
    $inst setLocation $centroid_x $centroid_y
    incr leaf_moves
    set leaf_worst [expr {max($leaf_worst, $distance)}]
}
utl::info FLW 943 [format "Clock tree: %d leaf buffers moved onto their registers, the farthest from %.1f um." \
    $leaf_moves $leaf_worst]

# Level queues and reorder buffer
set srams [concat [flow_macros fakeram_256x64] [flow_macros fakeregfile_64x64]]
macro_clocks::attach $srams

# Each SRAM clock pin loads 25 fF, three times the flops of a leaf together, and its leaf net reached
# 160 ps of slew at the slow corner. Each pin is therefore moved to a buffer of its own, a twin of the
# leaf's buffer fed from the same net and placed beside the pin, so the pin keeps the leaf's arrival.
set block [flow_block]
set index 0
foreach sram $srams {
    foreach iterm [macro_clocks::pins_of $sram] {
        set leaf_buffer [[[$iterm getNet] getFirstOutput] getInst]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        set box [$iterm getBBox]
        set macro_box [$sram getBBox]
        if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
            set x [expr {[$macro_box xMin] - [flow_dbu_of 3.0]}]
        } else {
            set x [expr {[$macro_box xMax] + [flow_dbu_of 1.0]}]
        }
        $buffer setLocation $x [$box yMin]
        $buffer setPlacementStatus PLACED
        incr index
    }
}

# Port budgets against the built tree
# ORFS repairs after the tree with the SDC as first read, whose port delays count from the ideal
# clock. Reading it again with the tree built moves them to the mean clock arrival and propagates the
# clocks.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Clock arrival at a pin for one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
    # Brings the arrivals up to date after an edit of the netlist
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrives at [get_full_name $pin] at the $corner corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc flow_pin {inst_name pin_name} {
    return [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
}

set corners {slow fast}
set delay_buffer BUFx4_ASAP7_75t_L

# Delay buffer on a clock net, placed at a point (um), driving every load of the net
# insert_buffer crashes on this hierarchical database while naming the buffer, so the buffer is made
# by hand.
proc delay_net {master_name net name location} {
    set block [flow_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [flow_dbu_of [lindex $location 0]] [flow_dbu_of [lindex $location 1]]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    return $output
}

# Buffers from a point to a point (um), first along x and then along y, at most spacing apart. The
# first takes its input from the source net, and the net of the last is returned with the count.
proc branch {master_name source_net from to spacing name} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set along_x [expr {$to_x - $from_x}]
    set along_y [expr {$to_y - $from_y}]
    set length [expr {abs($along_x) + abs($along_y)}]
    set count [expr {1 + int(ceil($length / $spacing))}]
    set net $source_net
    for {set index 0} {$index < $count} {incr index} {
        set run [expr {$count > 1 ? $length * $index / ($count - 1) : 0.0}]
        if {$run <= abs($along_x)} {
            set point [list [expr {$from_x + ($along_x < 0 ? -$run : $run)}] $from_y]
        } else {
            set rest [expr {$run - abs($along_x)}]
            set point [list $to_x [expr {$from_y + ($along_y < 0 ? -$rest : $rest)}]]
        }
        set block [flow_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_$index]
        set output [odb::dbNet_create $block ${name}_${index}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [flow_dbu_of [lindex $point 0]] [flow_dbu_of [lindex $point 1]]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    return [list $net $count]
}

# Roots of the core tree
# The tree builder puts its root buffers amid the registers, 160 um from the clk port, one for the
# registers and one for the clock gates, and the port's driver then sees the whole wire (180 ps of slew
# at the root). A strong buffer at the port takes that wire over.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_point [list [expr {[flow_um [$port_box xMax]] + 1.0}] [flow_um [$port_box yMin]]]
set port_net [$clock_port getNet]
set root_inputs [lsearch -all -inline -not [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
foreach root_input $root_inputs {
    if {![string match clkbuf* [[$root_input getInst] getName]]} {
        error "the clk port drives [[$root_input getInst] getName], not a root buffer of the tree builder"
    }
}
delay_net BUFx16f_ASAP7_75t_L $port_net clk_port_buffer $port_point
foreach root_input $root_inputs {
    utl::info FLW 942 [format "Buffer at the clk port: root buffer %s sees the clock at %.1f ps (slow)" \
        [[$root_input getInst] getName] \
        [clock_arrival [flow_pin [[$root_input getInst] getName] [[$root_input getMTerm] getName]] slow]]
}

# ctl_clk against clk
# ctl_clk drives only the control registers, so its tree is shallower than the core tree. Buffers at
# its root, beside the port, bring its mean register arrival to that of clk. The core tree has more
# wire, whose share of the delay grows at the fast corner, so a buffer is added only while it brings
# the larger of the two corners' gaps down.
proc clock_gaps {} {
    lmap corner {slow fast} {expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival ctl_clk $corner]}}
}

set ctl_port [$block findBTerm ctl_clk]
set ctl_box [[lindex [$ctl_port getBPins] 0] getBBox]
set ctl_location [list [expr {[flow_um [$ctl_box xMax]] + 3.0}] [flow_um [$ctl_box yMin]]]
set root_net [$ctl_port getNet]
set steps {12.0 8.0}
set gaps [clock_gaps]
for {set added 0} {$added < 24} {incr added} {
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
    set next [tcl::mathfunc::max {*}[lmap gap $gaps step $steps {expr {abs($gap - $step)}}]]
    if {$next >= $worst} break
    delay_net $delay_buffer $root_net ctl_clk_delay_$added $ctl_location
    set previous $gaps
    set gaps [clock_gaps]
    set steps [lmap before $previous after $gaps {expr {$before - $after}}]
}
utl::info FLW 940 [format "clk ahead of ctl_clk by %.1f ps (slow) and %.1f ps (fast) in mean register arrival, with %d root buffers on ctl_clk" \
    {*}$gaps $added]

# Slices
# Each slice clocks its registers through its own tree, whose insertion delay its Liberty gives as the
# clock tree path of its clk pin. The slice's pin must see the clock that much ahead of the top's
# registers, which is well up the core tree, so each slice gets a branch of its own: a buffer beside
# the tree buffer whose input sees the clock latest while still early enough, repeaters every 100 um
# toward the pin, and delay buffers beside the pin for what is left. Where no point is early enough,
# the nearest is taken and the slice comes out late: 300 um of wire from the port take about 150 ps
# at the slow corner.
proc liberty_insertion {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set values {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
                $text -> value]} {
            error "$file gives no ${kind}_clock_tree_path for the clock pin"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set insertion [dict create]
dict set insertion slow [liberty_insertion [lsearch -inline $::env(SLOW_LIB_FILES) *gather_slice_slow.lib]]
dict set insertion fast [liberty_insertion [lsearch -inline $::env(FAST_LIB_FILES) *gather_slice_fast.lib]]

# Tap points: the input of every buffer of the ungated core tree, with its arrival at the slow corner
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && [$inst getName] ne "clk_port_buffer"} continue
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL" || [macro_clocks::ungated_root [$input getNet]] ne "clk"} continue
    lappend taps [list $input [clock_arrival [flow_pin [$inst getName] A] slow] {*}[$inst getLocation]]
}

# Each stage of a branch, up to 100 um of M5 and a strong buffer, took 37 to 47 ps at the slow corner.
set stage_delay 47.0
set branch_buffer BUFx16f_ASAP7_75t_L
set mean_slow [mean_clock_arrival clk slow]
foreach slice [flow_macros gather_slice] {
    set iterm [lindex [macro_clocks::pins_of $slice] 0]
    set pin_name [[$iterm getMTerm] getName]
    set property [odb::dbStringProperty_find $slice "flow_clock_net_$pin_name"]
    if {$property eq "NULL"} {
        error "clock pin of [$slice getName] was not taken off before the tree"
    }
    odb::dbProperty_destroy $property
    set box [$iterm getBBox]
    set pin_x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [expr {[flow_um [$box yMax]] + 2.16}]
    set target [expr {$mean_slow - [dict get $insertion slow]}]

    set best ""
    set best_reach -inf
    set nearest ""
    set nearest_miss inf
    foreach entry $taps {
        lassign $entry input arrival x y
        set length [expr {abs([flow_um $x] - $pin_x) + abs([flow_um $y] - $pin_y)}]
        set reach [expr {$arrival + $stage_delay * (1 + ceil($length / 100.0))}]
        if {$reach <= $target && $reach > $best_reach} {
            set best $entry
            set best_reach $reach
        }
        if {abs($reach - $target) < $nearest_miss} {
            set nearest $entry
            set nearest_miss [expr {abs($reach - $target)}]
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    lassign $best input arrival tap_x tap_y
    lassign [branch $branch_buffer [$input getNet] [list [flow_um $tap_x] [flow_um $tap_y]] \
        [list $pin_x $pin_y] 100.0 "[$slice getName]_clock_branch"] slice_net stages
    $iterm connect $slice_net
    estimate_parasitics -placement

    set pin [flow_pin [$slice getName] $pin_name]
    for {set added 0} {$added < 12} {incr added} {
        if {$target - [clock_arrival $pin slow] < 8.0} break
        delay_net $delay_buffer $slice_net "[$slice getName]_clock_delay_$added" [list $pin_x $pin_y]
    }
    foreach corner $corners {
        utl::info FLW 941 [format "Slice %s at %s: pin %.1f ps + own insertion %.1f ps = %.1f ps against a register mean of %.1f ps (%d branch and %d delay buffers from %s)" \
            [$slice getName] $corner [clock_arrival $pin $corner] [dict get $insertion $corner] \
            [expr {[clock_arrival $pin $corner] + [dict get $insertion $corner]}] \
            [mean_clock_arrival clk $corner] $stages $added [[$input getInst] getName]]
    }
}

# Port budgets again, now that every clock pin is on its tree
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Port registers near the mean (flow/lib/port_clocks.tcl), ahead of the timing repair, so that the
# hold repair does not pay for a late port register on the port's trunk; then the port budgets again
source [file join [file dirname [info script]] .. lib port_clocks.tcl]
set port_clock_worst [port_clocks::worst]
utl::info FLW 966 [format "Clock tree: port register %s at %.1f ps from its clock's mean." {*}[lreverse $port_clock_worst]]
# The output streams' and fill router's port registers sit at the die's edges, where a 30 um reach
# found no leaf near the mean for 146 of them (worst 53.5 ps late), so the top reaches 45 um.
if {[port_clocks::move 20.0 10.0 45.0 30 both]} {
    source $::env(FLOW_SDC_FILE)
    estimate_parasitics -placement
    set port_clock_worst [port_clocks::worst]
    utl::info FLW 966 [format "Clock tree, moves made: port register %s at %.1f ps from its clock's mean." {*}[lreverse $port_clock_worst]]
}

# Hold margin at the macros' clock pins (hold_margins.tcl)
source [file join [file dirname [info script]] hold_margins.tcl]

# Most hold repairs are on the SRAM pins and the scan paths.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Spare flip-flops, free for the tree builder and this stage's repair, are kept from every later
# repair and from the ECO's sizing
source [file join [file dirname [info script]] .. lib spares.tcl]
spares::flops_dont_touch 1
