# gather_engine before the clock tree: SRAM and slice clock pins off the tree builder

source [file join [file dirname [info script]] .. lib setup.tcl]
source [file join [file dirname [info script]] .. lib macro_clocks.tcl]

macro_clocks::detach [flow_macros]
