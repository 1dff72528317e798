# Spare cells: clusters of gates and scan flip-flops for fixes that change metal only
#
# The specification's "Spare cells" section gives the mix and the reasoning. Each cluster holds the
# gates below, two scan flip-flops and the tie cells that hold every functional input low. Names say
# what a cell is: spare_cNN_KIND for a gate or flip-flop of cluster NN, spare_cNN_tie_K for a tie cell
# and spare_cNN_tie_K_net for its net, so that every later step can tell them apart.
#
# A level's plan (flow/LEVEL/spare_plan.tcl) names its anchors, units whose cells draw clusters, and
# how many more clusters are spread over the rest of the standard-cell area. The clusters are made
# after the global placement without pins, where the units' cells have places, and before the scan
# stitching, which then chains the spare flip-flops like any other. They stay LOCKED through the main
# global placement, so that it places the logic around them, and are set PLACED after it, so that
# detailed placement legalizes them where they are.

namespace eval spares {
    # kind master (RVT, from the approved list)
    variable gates {
        inv_0   INVx2_ASAP7_75t_R
        inv_1   INVx2_ASAP7_75t_R
        inv_2   INVx4_ASAP7_75t_R
        buf_0   BUFx2_ASAP7_75t_R
        buf_1   BUFx4_ASAP7_75t_R
        nand2   NAND2x1_ASAP7_75t_R
        nor2    NOR2x1_ASAP7_75t_R
        and2    AND2x2_ASAP7_75t_R
        or2     OR2x2_ASAP7_75t_R
        xor2    XOR2x1_ASAP7_75t_R
        xnor2   XNOR2x1_ASAP7_75t_R
        aoi22   AOI22x1_ASAP7_75t_R
        oai22   OAI22x1_ASAP7_75t_R
        ao22    AO22x1_ASAP7_75t_R
    }
    variable flops {
        dff_0   SDFHx1_ASAP7_75t_R
        dff_1   SDFHx1_ASAP7_75t_R
    }
    variable tie_master TIELOx1_ASAP7_75t_R
    # Inputs held by one tie cell
    variable tie_fanout 11
    # Keep-out around macros and blockages, and the step of the grid of candidate points (um)
    variable keep_out 4.0
    variable grid 2.16
}

proc spares::is_spare {inst} {
    return [regexp {^spare_c[0-9]+_} [$inst getName]]
}

proc spares::cluster_of {inst} {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
        return ""
    }
    return $cluster
}

proc spares::all {} {
    return [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[spares::is_spare $inst] ? $inst : ""}
    }] {}]
}

proc spares::is_flop {inst} {
    return [regexp {^spare_c[0-9]+_dff_[0-9]+$} [$inst getName]]
}

proc spares::is_tie {inst} {
    return [regexp {^spare_c[0-9]+_tie_[0-9]+$} [$inst getName]]
}

# Expected cells of one cluster as {name master}
proc spares::expected {cluster} {
    variable gates
    variable flops
    set cells {}
    foreach {kind master} [concat $gates $flops] {
        lappend cells [list spare_${cluster}_$kind $master]
    }
    return $cells
}

proc spares::tie_count {} {
    variable gates
    variable flops
    variable tie_fanout
    set inputs 0
    set db [ord::get_db]
    foreach {kind master} $gates {
        foreach mterm [[$db findMaster $master] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    incr inputs [expr {[llength $flops] / 2}]
    return [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
}

# Functional inputs of a spare: every signal input of a gate, D of a flip-flop
proc spares::tied_inputs {inst} {
    if {[spares::is_flop $inst]} {
        return [list [$inst findITerm D]]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

# Candidate points: inside a row, away from the row's ends, every macro and every placement blockage.
# The point and the points a keep-out above and below it must lie in rows, so that the cluster's
# three rows exist.
proc spares::candidates {} {
    variable grid
    variable keep_out
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($keep_out * $dbu)}]
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set core [$block getCoreArea]
    set points {}
    for {set y [expr {[$core yMin] / double($dbu) + $grid}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $grid}]} {
        for {set x [expr {[$core xMin] / double($dbu) + $grid}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $grid}]} {
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            set valid 1
            foreach dy [list [expr {-$margin}] 0 $margin] {
                set in_row 0
                foreach box $rows {
                    lassign $box x0 y0 x1 y1
                    if {$py + $dy >= $y0 && $py + $dy < $y1 && $px >= $x0 + $margin && $px <= $x1 - $margin} {
                        set in_row 1
                        break
                    }
                }
                if {!$in_row} {
                    set valid 0
                    break
                }
            }
            if {!$valid} continue
            foreach box $keep_outs {
                lassign $box x0 y0 x1 y1
                if {$px > $x0 - $margin && $px < $x1 + $margin && $py > $y0 - $margin && $py < $y1 + $margin} {
                    set valid 0
                    break
                }
            }
            if {$valid} {
                lappend points [list $x $y]
            }
        }
    }
    if {![llength $points]} {
        error "spares: no point of the core can take a cluster"
    }
    return $points
}

proc spares::nearest {point candidates} {
    lassign $point x y
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        lassign $candidate cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# Nearest candidate at least a keep-out from every point already taken
proc spares::nearest_free {point candidates taken} {
    variable keep_out
    set free {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        set clear 1
        foreach other $taken {
            lassign $other x y
            if {abs($cx - $x) < $keep_out && abs($cy - $y) < $keep_out} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $candidate
        }
    }
    if {![llength $free]} {
        error "spares: no free point left for a cluster"
    }
    return [spares::nearest $point $free]
}

# Split a list of {x y} points into count groups of near-equal size along the longer side, and
# return each group's centroid
proc spares::centroids {points count} {
    if {$count <= 1} {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            lassign $point x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $points]
        return [list [list [expr {$sx / $n}] [expr {$sy / $n}]]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {([llength $sorted] * $first) / $count}]
    return [concat [spares::centroids [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [spares::centroids [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Cluster points: count for each anchor unit (the cells whose names begin with the unit's instance
# name), then the spread ones; each at the free candidate point nearest to its centroid
proc spares::plan {anchors spread} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set candidates [spares::candidates]
    set points {}
    foreach {unit count} $anchors {
        set cells {}
        foreach inst [$block getInsts] {
            if {[string first "$unit/" [$inst getName]] != 0 && [string first "$unit." [$inst getName]] != 0} continue
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        if {[llength $cells] < $count} {
            error "spares: unit $unit has [llength $cells] placed cells, too few to anchor $count clusters"
        }
        foreach centroid [spares::centroids $cells $count] {
            lappend points [list {*}[spares::nearest_free $centroid $candidates $points] $unit]
        }
    }
    # Spread clusters: among the candidate points amid the logic (in an 8 um bin that holds at least a
    # quarter of the mean count of the bins that hold cells), each takes the one farthest from every
    # cluster already placed, so that they cover the logic rather than the empty corners of the core
    set bin 8.0
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [spares::is_spare $inst]} continue
        if {[$master getType] ne "CORE"} continue
        set box [$inst getBBox]
        set key [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
        dict incr counts $key
    }
    set floor [expr {0.25 * [tcl::mathop::+ {*}[dict values $counts]] / max(1, [dict size $counts])}]
    set amid {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        set key [expr {int($cx / $bin)}],[expr {int($cy / $bin)}]
        if {[dict exists $counts $key] && [dict get $counts $key] >= $floor} {
            lappend amid $candidate
        }
    }
    for {set index 0} {$index < $spread} {incr index} {
        set best ""
        set best_distance -1.0
        foreach candidate $amid {
            lassign $candidate cx cy
            set distance 1e30
            foreach point $points {
                lassign $point x y
                set distance [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
            }
            if {$distance > $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "spares: no candidate point amid the logic for a spread cluster"
        }
        lappend points [list {*}$best spread]
    }
    return $points
}

# Cells of one cluster side by side on three rows from the point, one site apart, LOCKED
proc spares::place_cluster {insts x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$px < [$box xMin] || $px > [$box xMax]} continue
        lappend rows [list [$box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    set home [lsearch -exact [lmap entry $rows {expr {[lindex $entry 0] <= $py}}] 0]
    set home [expr {$home < 0 ? [llength $rows] - 1 : max(0, $home - 1)}]
    set home [expr {max(1, min($home, [llength $rows] - 2))}]
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set site [[lindex $rows $home 1] getSite]
    set site_width [$site getWidth]
    set per_row [expr {$width / 3 + 4 * $site_width}]
    set row_index [expr {$home - 1}]
    set row [lindex $rows $row_index 1]
    set origin_x [expr {[lindex [$row getOrigin] 0] + (($px - $per_row / 2 - [lindex [$row getOrigin] 0]) / $site_width) * $site_width}]
    set cursor $origin_x
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor + $cell_width - $origin_x > $per_row && $row_index < $home + 1} {
            incr row_index
            set row [lindex $rows $row_index 1]
            set cursor $origin_x
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [lindex [$row getOrigin] 1]
        $inst setPlacementStatus LOCKED
        set cursor [expr {$cursor + $cell_width + $site_width}]
    }
}

# Make the clusters. clock and enable are the ports whose nets feed the spare flip-flops' CLK and SE.
proc spares::insert {anchors spread clock_port enable_port} {
    variable gates
    variable flops
    variable tie_master
    variable tie_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    if {[llength [spares::all]]} {
        error "spares: the database already holds [llength [spares::all]] spare cells"
    }
    set clock_net [[$block findBTerm $clock_port] getNet]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
        error "spares: port $clock_port or $enable_port has no net"
    }
    set index 0
    foreach point [spares::plan $anchors $spread] {
        lassign $point x y unit
        set cluster [format c%02d $index]
        set made {}
        set inputs {}
        foreach entry [spares::expected $cluster] {
            lassign $entry name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: $master_name is not loaded"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend made $inst
            lappend inputs {*}[spares::tied_inputs $inst]
            if {[spares::is_flop $inst]} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $enable_net
            }
        }
        set tie_index 0
        for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${cluster}_tie_$tie_index]
            set net [odb::dbNet_create $block spare_${cluster}_tie_${tie_index}_net]
            [$tie findITerm [spares::tie_output $tie]] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend made $tie
            incr tie_index
        }
        spares::place_cluster $made $x $y
        utl::info FLW 970 [format "Spare cluster %s at (%.2f, %.2f) um (%s): %d cells, %d of them tie cells." \
            $cluster $x $y $unit [llength $made] $tie_index]
        incr index
    }
    # Supply pins onto the grid's nets, by the rules that the power grid step stored. global_connect
    # passes dont_touch cells by, so it runs first.
    global_connect
    # Gates and tie cells are kept from every repair from here on. The flip-flops stay free through
    # the stitching, placement and the tree (a dont_touch sink stops the tree builder, and a
    # dont_touch scan input stops the placer's buffering) and are kept from the end of the clock tree
    # stage.
    foreach inst [spares::all] {
        if {![spares::is_flop $inst]} {
            $inst setDoNotTouch 1
        }
    }
    utl::info FLW 971 "Spares: [llength [spares::all]] cells in $index clusters."
}

proc spares::tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "spares: [$inst getName] has no output"
}

# After the main global placement: legalized with the rest from here on
proc spares::release {} {
    set count 0
    foreach inst [spares::all] {
        $inst setPlacementStatus PLACED
        incr count
    }
    utl::info FLW 972 "Spares: $count cells set PLACED for legalization."
}

# At the end of the clock tree stage: spare flip-flops kept from every later repair
proc spares::flops_dont_touch {value} {
    set count 0
    foreach inst [spares::all] {
        if {[spares::is_flop $inst]} {
            $inst setDoNotTouch $value
            incr count
        }
    }
    utl::info FLW 973 "Spares: dont_touch $value on $count flip-flops."
}
