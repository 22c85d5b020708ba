# Flow settings that turn the west bank column away from the crossbar
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
dict set bank_orient west R0
