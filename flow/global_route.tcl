# Before global routing: wire RC per corner, antenna diodes at the macros, and no Metal4 signal wires over them
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
source [file join [file dirname [info script]] macro_routing.tcl]
