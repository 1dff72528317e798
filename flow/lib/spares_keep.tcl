# After the global route stage's repairs: spare flip-flops kept again (see spares_free.tcl)

source [file join [file dirname [info script]] spares.tcl]

spares::flops_dont_touch 1
