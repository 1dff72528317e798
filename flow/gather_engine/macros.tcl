# gather_engine macros: the four slices in the band, the level queues and the reorder buffer in the arm
# Every SRAM of the kit has its pins on its left edge (M4). The slices have theirs on their north
# edge (M5), the value lane west of centre and the offset lane and fill port east of it.

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set block [flow_block]

proc master_width {inst} {
    return [flow_um [[$inst getMaster] getWidth]]
}

proc master_height {inst} {
    return [flow_um [[$inst getMaster] getHeight]]
}

# Offset that puts the instance's pins on the routing tracks of their layer
# Pins on a vertical layer need their x on the track grid, pins on a horizontal layer their y.
proc track_shift {inst} {
    set block [flow_block]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set tracks [$grid getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set tracks [$grid getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set residue [expr {($centre - [lindex $tracks 0]) % $pitch}]
        return [list [$layer getDirection] $residue $pitch]
    }
    error "no signal pin on [$inst getName]"
}

# Place, move onto the tracks (east for x, south for y) and lock
# place_macro already puts pins on their tracks, so the shift is a guard.
proc place_on_tracks {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus PLACED
    lassign [track_shift $inst] direction residue pitch
    if {$residue != 0} {
        lassign [$inst getLocation] x_dbu y_dbu
        if {$direction eq "VERTICAL"} {
            $inst setLocation [expr {$x_dbu + $pitch - $residue}] $y_dbu
        } else {
            $inst setLocation $x_dbu [expr {$y_dbu - $residue}]
        }
    }

    # place_macro may round a macro up onto its tracks, past a core edge that it was put against:
    # whole track steps bring it back.
    set core [[flow_block] getCoreArea]
    lassign [$inst getLocation] x_dbu y_dbu
    while {[[$inst getBBox] yMax] > [$core yMax]} {
        set y_dbu [expr {$y_dbu - ($direction eq "VERTICAL" ? [flow_dbu_of 0.27] : $pitch)}]
        $inst setLocation $x_dbu $y_dbu
    }
    while {[[$inst getBBox] xMax] > [$core xMax]} {
        set x_dbu [expr {$x_dbu - ($direction eq "VERTICAL" ? $pitch : [flow_dbu_of 0.054])}]
        $inst setLocation $x_dbu $y_dbu
    }
    $inst setPlacementStatus LOCKED
}

# Reorder buffer
# The three row macros stand against the north edge under the value stream pins, 16.2 um apart, their
# pins facing west. Each 7.84 um gap takes the pin wiring of the macro east of it and the hold buffers
# of its inputs. The output packer and the combiner sit south and west of them.
set row_macros [flow_macros fakeregfile_64x64]
set row_pitch 16.2
set row_east [expr {$geometry::core_notch_west - 18.0}]
set row_west [expr {$row_east - ([llength $row_macros] - 1) * $row_pitch - [master_width [lindex $row_macros 0]]}]
set index 0
foreach macro $row_macros {
    set x [expr {$row_west + $index * $row_pitch}]
    set y [expr {$geometry::core_north - [master_height $macro]}]
    place_on_tracks $macro $x $y R0
    incr index
}

# Level queues
# The offset builder writes both queues and the sequencer reads them, so the two stand against the
# north edge facing each other across a 21.6 um column for the builder. The sequencer and the
# control registers keep the west end of the arm, beside their pins.
set queues [flow_macros fakeram_256x64]
set builder_column 21.6
set queue_west [expr {$geometry::core_west + 44.0}]
set queue_y [expr {$geometry::core_north - [master_height [lindex $queues 0]]}]
place_on_tracks [lindex $queues 0] $queue_west $queue_y MY
set queue_east_x [expr {$queue_west + [master_width [lindex $queues 0]] + $builder_column}]
place_on_tracks [lindex $queues 1] $queue_east_x $queue_y R0

# Slices
# West to east in name order, flush with the core's south edge, 4.32 um apart. Each is mirrored
# about its vertical axis when that brings its pins closer to where their nets go: the value lane
# to the reorder buffer, the offset lane to the level queues and the fill port to the notch corner.
proc lane_target {pin} {
    upvar targets targets
    foreach {pattern x} $targets {
        if {[string match $pattern $pin]} {
            return $x
        }
    }
    return ""
}

proc centre_x {instances} {
    set sum 0.0
    foreach inst $instances {
        set box [$inst getBBox]
        set sum [expr {$sum + [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
    return [expr {$sum / [llength $instances]}]
}

set targets [list \
    val_* [centre_x $row_macros] \
    off_* [centre_x $queues] \
    fill_* $geometry::notch_west]

# Distance along x from every pin to its target, for the slice at x in orientation R0 or MY
proc wire_estimate {master x orient} {
    upvar targets targets
    set width [flow_um [$master getWidth]]
    set total 0.0
    foreach mterm [$master getMTerms] {
        set target [lane_target [$mterm getName]]
        if {$target eq ""} continue
        set box [$mterm getBBox]
        set pin_x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$orient eq "MY"} {
            set pin_x [expr {$width - $pin_x}]
        }
        set total [expr {$total + abs($x + $pin_x - $target)}]
    }
    return $total
}

set slices [flow_macros gather_slice]
set x $geometry::core_west
foreach slice $slices {
    set master [$slice getMaster]
    set direct [wire_estimate $master $x R0]
    set mirrored [wire_estimate $master $x MY]
    set orient [expr {$mirrored < $direct ? "MY" : "R0"}]
    place_on_tracks $slice $x $geometry::core_south $orient
    utl::info FLW 923 [format "Slice %s at x %.3f, %s (pin distance %.0f um as R0, %.0f um as MY)" \
        [$slice getName] [flow_um [lindex [$slice getLocation] 0]] $orient $direct $mirrored]
    set x [expr {[flow_um [[$slice getBBox] xMax]] + $geometry::slice_gap}]
}
