# Cells at the macros' pin edges, after macro placement
source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] ties.tcl]
