# Flow checks on a placed level: constraints, macros and supplies
# Run through ORFS ('make ... run RUN_SCRIPT=...'), so that the level's settings are in the environment.

source $::env(SCRIPTS_DIR)/util.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source [file join [file dirname [info script]] setup.tcl]
puts "Checking $stage of $::env(DESIGN_NAME)"

# Constraints that match nothing
# A committed SDC is read again, and every object it names but does not find is a failure. With
# CHECK_SDC set, only that SDC's names are checked, with scan_en held as the mode holds it.
set sdc $::env(FLOW_SDC_FILE)
set names_only [info exists ::env(CHECK_SDC)]
if {$names_only} {
    set sdc $::env(CHECK_SDC)
    unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        fail "constraint names nothing: $message"
    }
    ::sta::sta_warn_unchecked $id $message
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
if {$names_only} {
    puts "Checked the names in $sdc"
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Unconstrained endpoints, unclocked registers, loops
# check_setup prints a warning for each kind of fault it finds. Asynchronous inputs that the level
# names in FLOW_ASYNC_INPUTS are bounded by set_max_delay alone, so they may lack an input delay.
sta::redirect_string_begin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    puts $setup_report
    fail "check_setup is not clean"
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_report [string trim [sta::redirect_string_end]]
set async_inputs [expr {[info exists ::env(FLOW_ASYNC_INPUTS)] ? $::env(FLOW_ASYNC_INPUTS) : {}}]
foreach line [lrange [split $input_report "\n"] 1 end] {
    set port [string trim $line]
    if {$port ni $async_inputs} {
        fail "input $port has no input delay"
    }
}
if {$input_report ne ""} {
    puts $input_report
}

# Macros: placed and fixed, on the manufacturing grid, inside the core, apart from each other
set block [flow_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [flow_macros]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on its net, and each grid connected
# Cells added since the grid was built (placement buffers) get their supplies from the stored rules.
# The grid's reach to the cells is checked only once they sit on rows.
global_connect
set legal [expr {![string match 3_3* $stage] && ![string match 3_1* $stage] && ![string match 3_2* $stage]}]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
        fail "supply net [$net getName]: $message"
    }
}

# Timing at placement, for the record
# Setup binds at the slow corner and hold at the fast one, so the worst over both corners is shown.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_wns -max
report_tns -max
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 3 -format end

puts "Checked: constraints, [llength $macros] macros, supply pins and grids"
if {[llength $failures]} {
    puts "FLOW CHECK FAILED: [llength $failures] faults"
    exit 1
}
puts "FLOW CHECK PASSED"
