# Before the global route stage's repairs: spare flip-flops free (flow/lib/spares.tcl)
# OpenROAD's hold repair stops with RSZ-3009 when it would buffer a scan path out of a dont_touch
# flip-flop, rather than passing it by, so the spare flip-flops are free while the stage repairs and
# kept again after it (spares_keep.tcl). The spare check confirms that none was resized.

source [file join [file dirname [info script]] spares.tcl]

spares::flops_dont_touch 0
