# Flow settings asking for 15 scan chains instead of 16
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set scan_chains 15
