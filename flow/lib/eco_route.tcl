# Detailed routing of an ECO round, with one remedy for a known stop
# The router can stop ten minutes into an ECO's detailed route with DRT-1231 (a pin without an
# access point) on a net that the edit did not touch. The pins that it names in the session's log
# (LOG_DIR) and the cells near the changed cells then lose the wires of their nets too, and the route
# runs again, at most three times, over a wider reach each time.

namespace eval eco_route {}

# Signal nets of the cells within reach (um) of any of the given cells
proc eco_route::nearby_nets {changed reach} {
    set block [ord::get_db_block]
    set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set bin [expr {10 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set key [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
        if {![dict exists $boxes $key]} continue
        foreach area [dict get $boxes $key] {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
                    dict set nets [$net getName] $net
                }
            }
            break
        }
    }
    return [dict values $nets]
}

# Pins named by DRT-1231 in the logs of the session's log folder
proc eco_route::pins_without_access {} {
    set pins {}
    foreach log [glob -nocomplain [file join $::env(LOG_DIR) *.log]] {
        set stream [open $log]
        set text [read $stream]
        close $stream
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# Signal nets of the instances of the given pins (instance/pin, as the router names them)
proc eco_route::nets_of_pins {pins} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            utl::warn FLW 969 "Pin $pin named by the router: no instance found."
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc eco_route::route {drc_report changed} {
    set reaches {2.0 4.0 6.0}
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message] || $attempt >= [llength $reaches]} {
            error $message
        }
        set reach [lindex $reaches $attempt]
        set destroyed 0
        set pins [eco_route::pins_without_access]
        foreach net [concat [eco_route::nets_of_pins $pins] [eco_route::nearby_nets $changed $reach]] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        utl::warn FLW 968 "Detailed route stopped on a pin without access point (DRT-1231, [join $pins {, }]): the wires of $destroyed nets of those pins' cells and of the cells within $reach um of the [llength $changed] changed cells are taken off, and the route runs again."
    }
}
