# Flow settings planning a start utilization the floorplan does not have
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set start_utilization 0.70
