# Flow settings with a utilization window the floorplan cannot meet
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set utilization_range {0.20 0.30}
