# Hand-off abstract of the routed top, with its notch left open

read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# The notch is kept clear by obstructions on every layer of the block, which the abstract would copy.
# They are taken out of this session's database, and the notch is then cut out of the blockages of
# the occupied layers, so that the level above can place the decompressor in it.
set notch_property [odb::dbStringProperty_find $block flow_notch]
if {$notch_property eq "NULL"} {
    error "handoff_abstract: the database of $design has no flow_notch property"
}
set notch [lmap value [$notch_property getValue] {expr {round($value * $dbu)}}]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
set lef $::env(ABSTRACT_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

proc microns {value} {
    return [regsub {\.?0+$} [format %.3f [expr {double($value) / $::dbu}]] ""]
}

# Parts of a rectangle outside the notch, in database units
proc outside_notch {box} {
    lassign $box x0 y0 x1 y1
    lassign $::notch notch_x0 notch_y0 notch_x1 notch_y1
    if {$x1 <= $notch_x0 || $x0 >= $notch_x1 || $y1 <= $notch_y0 || $y0 >= $notch_y1} {
        return [list $box]
    }
    set parts {}
    if {$y0 < $notch_y0} {
        lappend parts [list $x0 $y0 $x1 $notch_y0]
    }
    if {$y1 > $notch_y1} {
        lappend parts [list $x0 $notch_y1 $x1 $y1]
    }
    set band_y0 [expr {max($y0, $notch_y0)}]
    set band_y1 [expr {min($y1, $notch_y1)}]
    if {$x0 < $notch_x0} {
        lappend parts [list $x0 $band_y0 $notch_x0 $band_y1]
    }
    if {$x1 > $notch_x1} {
        lappend parts [list $notch_x1 $band_y0 $x1 $band_y1]
    }
    return $parts
}

# Blockages cut around the notch; pins stay as written
set file [open $lef]
set lines [split [read $file] \n]
close $file
set text {}
set in_obstructions 0
set cut 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        set parts [outside_notch $box]
        if {$parts ne [list $box]} {
            incr cut
        }
        foreach part $parts {
            lappend text "${indent}RECT  [join [lmap value $part {microns $value}]] ;"
        }
        continue
    }
    lappend text $line
}
if {!$cut} {
    error "handoff_abstract: no blockage of the abstract covers the notch"
}
set text [join $text \n]

# The level above may mirror the block, which LEF allows only with a SYMMETRY statement.
if {![regexp {\n\s*SYMMETRY } $text]} {
    regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text
}
set file [open $lef w]
puts -nonewline $file $text
close $file
utl::info FLW 963 "Abstract of $design written, with the notch cut out of $cut blockages."
