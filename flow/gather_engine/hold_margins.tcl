# Hold margin at the macros' clock pins, in the flow's sessions only
# The flow repairs hold to HOLD_SLACK_MARGIN beyond the SDC's 8 ps hold uncertainty. Sign-off read an
# SRAM write pin 9 ps worse than the flow's hold estimate at the fast corner, for which release 1.0
# repaired every endpoint to 15 ps; most of the top's hold cells then sat on scan paths, where 8 ps is
# enough. The macros' clock pins (SRAMs and slices) instead get a hold uncertainty of 15 ps, which
# takes the place of the clock's 8 ps at those pins, so that their paths keep the old 7 ps more.
# Sign-off reads the project's SDC, without this.

source [file join [file dirname [info script]] .. lib macro_clocks.tcl]

set macro_clock_pins {}
foreach inst [flow_macros] {
    foreach iterm [macro_clocks::pins_of $inst] {
        if {[$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}
set_clock_uncertainty -hold 15 $macro_clock_pins
utl::info FLW 967 "Hold uncertainty of 15 ps at [llength $macro_clock_pins] macro clock pins."
