# Scan flops in place of the plain ones, before placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

scan::replace_flops $::env(SCAN_ENABLE_PORT)
