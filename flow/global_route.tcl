# Before global routing: wire RC per corner, then antenna diodes at the macros
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
