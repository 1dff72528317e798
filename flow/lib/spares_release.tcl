# After the main global placement: the spare clusters, LOCKED through it, are legalized from here on

source [file join [file dirname [info script]] spares.tcl]

spares::release
