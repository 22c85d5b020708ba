# Flow settings putting the ring flops on chain 14 instead of chain 15
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set ring_chain 14
