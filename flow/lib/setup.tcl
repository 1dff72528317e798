# Shared setup for every hook script of the flow

# Approved cell list
# The list comes in on make's command line as DONT_USE_CELLS. Some ORFS steps resize without
# reading it (the floorplan's timing repair, the post-placement repair), so every hook applies it.
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] < 100} {
    error "DONT_USE_CELLS does not hold the approved list: run the flow through the project's Makefile"
}
# The list also names the SRAM-Vt flavor, which the flow never loads, so only loaded cells are marked.
set_dont_use [get_lib_cells -quiet $::env(DONT_USE_CELLS)]

# Design queries
proc flow_block {} {
    return [ord::get_db_block]
}

proc flow_dbu {} {
    return [[flow_block] getDbUnitsPerMicron]
}

proc flow_um {value} {
    return [expr {double($value) / [flow_dbu]}]
}

proc flow_dbu_of {microns} {
    return [expr {round($microns * [flow_dbu])}]
}

proc flow_macros {{master_pattern *}} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {first second} {
    return [string compare [$first getName] [$second getName]]
}

# Exactly one instance of a master, or stop
proc flow_single_macro {master_name} {
    set found [flow_macros $master_name]
    if {[llength $found] != 1} {
        error "expected one instance of $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Standard-cell area of the netlist, in um2
proc flow_cell_area {} {
    set area 0
    foreach inst [[flow_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
        }
    }
    return $area
}

proc flow_macro_area {} {
    set area 0
    foreach inst [flow_macros] {
        set master [$inst getMaster]
        set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
    return $area
}

# Round up to a whole number of steps
proc flow_ceil_to {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Clock wire parasitics
# The platform estimates every clock wire at its signal average. A level that routes its tree on one
# layer names it in CLOCK_WIRE_LAYER, so that the tree builder and the repairs before global routing
# see that layer's resistance.
if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
