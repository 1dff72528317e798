# Changed nets' wiring from the spliced DEF, written into the patched database
# Environment: ECO_DB, ECO_SPLICED_DEF, ECO_NETS; ECO_RESULT_DB, by default 6_1_fill.odb in RESULTS_DIR.

proc read_file {path} {
    set stream [open $path]
    fconfigure $stream -translation binary
    set text [read $stream]
    close $stream
    return $text
}

# Statement of a net in a DEF's NETS section, from its '-' to its ';'
proc net_statement {text first last name} {
    set position $first
    while {[set found [string first "- $name" $text $position]] >= 0 && $found < $last} {
        set before [string range $text [expr {$found - 12}] [expr {$found - 1}]]
        set after [string index $text [expr {$found + [string length $name] + 2}]]
        if {[regexp {\n\s*$} $before] && [string is space $after]} {
            return [string range $text $found [string first ";\n" $text $found]]
        }
        set position [expr {$found + 1}]
    }
    return ""
}

# Wiring of a net from the words of its statement, path by path as the DEF reader writes it
proc write_wiring {net words} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set type ""
    set layer ""
    set index [lsearch -exact $words +]
    while {$index >= 0 && $index < [llength $words] - 1} {
        set word [lindex $words $index]
        if {$word eq "+"} {
            set keyword [lindex $words [incr index]]
            if {$keyword in {ROUTED FIXED COVER NOSHIELD}} {
                set type $keyword
                set layer ""
            } elseif {$type ne ""} {
                break
            }
        } elseif {$type eq ""} {
        } elseif {$word eq "NEW"} {
            set layer ""
        } elseif {$layer eq ""} {
            set layer [$tech findLayer $word]
            if {$layer eq "NULL"} {
                utl::error FLW 995 "Net [$net getName]: no layer $word."
            }
            $encoder newPath $layer $type
        } elseif {$word eq "("} {
            set point [lrange $words [expr {$index + 1}] [expr {[lsearch -exact -start $index $words )] - 1}]]
            lassign $point x y extension
            if {$x eq "*"} {
                set x $last_x
            }
            if {$y eq "*"} {
                set y $last_y
            }
            if {$extension eq ""} {
                $encoder addPoint $x $y
            } else {
                $encoder addPoint $x $y $extension
            }
            set last_x $x
            set last_y $y
            incr index [expr {[llength $point] + 1}]
        } elseif {$word eq "RECT"} {
            $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
            incr index 6
        } elseif {[set via [$tech findVia $word]] ne "NULL"} {
            $encoder addTechVia $via
        } elseif {[set via [$block findVia $word]] ne "NULL"} {
            $encoder addVia $via
        } else {
            utl::error FLW 995 "Net [$net getName]: '$word' in its wiring is not supported."
        }
        incr index
    }
    $encoder end
}

# Patched database
# A database read afresh from the DEF would lose the module hierarchy, the block's properties (the
# notch that the abstract is cut from among them), dont_touch on the spares and their tie nets, LOCKED
# placement and the route guides. The patched database is read as it is, and only the changed nets
# take their wiring from the DEF.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
if {[info exists ::env(ECO_RESULT_DB)]} {
    set result_db $::env(ECO_RESULT_DB)
} else {
    set result_db $::env(RESULTS_DIR)/6_1_fill.odb
}

set spliced [read_file $::env(ECO_SPLICED_DEF)]
if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $spliced -> units] || $units != [$block getDbUnitsPerMicron]} {
    utl::error FLW 996 "$::env(ECO_SPLICED_DEF) has other distance units than the database."
}
set first [string first "\nNETS " $spliced]
set last [string first "\nEND NETS" $spliced]
if {$first < 0 || $last < $first} {
    utl::error FLW 996 "$::env(ECO_SPLICED_DEF) has no NETS section."
}

# Changed nets
set names {}
foreach line [split [read_file $::env(ECO_NETS)] \n] {
    set name [string trim $line]
    if {$name ne "" && $name ni $names} {
        lappend names $name
    }
}
set wired 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 997 "Changed net $name is not in $::env(ECO_DB)."
    }
    set statement [net_statement $spliced $first $last $name]
    if {$statement eq ""} {
        utl::error FLW 997 "Changed net $name is not in $::env(ECO_SPLICED_DEF)."
    }
    set connections {}
    foreach bterm [$net getBTerms] {
        lappend connections "( PIN [$bterm getName] )"
    }
    foreach iterm [$net getITerms] {
        lappend connections "( [[$iterm getInst] getName] [[$iterm getMTerm] getName] )"
    }
    if {[lsort [regexp -all -inline {\( \S+ \S+ \)} [lindex [split $statement +] 0]]] ne [lsort $connections]} {
        utl::error FLW 997 "Changed net $name has other connections in $::env(ECO_SPLICED_DEF) than in $::env(ECO_DB)."
    }
    if {[$net getWire] ne "NULL"} {
        utl::warn FLW 998 "Changed net $name has wiring in $::env(ECO_DB), which is replaced."
        odb::dbWire_destroy [$net getWire]
    }
    set words [regexp -all -inline {\S+} $statement]
    if {[lsearch -regexp $words {^(ROUTED|FIXED|COVER|NOSHIELD)$}] >= 0} {
        write_wiring $net $words
        incr wired
    }
}
utl::info FLW 999 "Wiring of $wired of [llength $names] changed nets taken from $::env(ECO_SPLICED_DEF)."

# Database, held to the spliced DEF
write_db $result_db
set check_def [file rootname $result_db]_check.def
write_def $check_def
if {[read_file $check_def] ne $spliced} {
    set line 1
    foreach written [split [read_file $check_def] \n] expected [split $spliced \n] {
        if {$written ne $expected} break
        incr line
    }
    file delete $result_db
    utl::error FLW 999 "The database's DEF ($check_def) differs from $::env(ECO_SPLICED_DEF) at line $line."
}
file delete $check_def
