# Flow settings asking for a wider macro halo than the floorplan has
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set halo 4.32
