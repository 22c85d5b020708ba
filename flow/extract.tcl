# Parasitics of a routed database of cdm, in a session that writes no database
source [file join [file dirname [file normalize [info script]]] settings.tcl]

# extract_parasitics rewrites every signal wire in memory and drops the
# router's patches, so a database must never be written after it. A route
# of such wires repairs them everywhere, which broke the closure run's
# first ECO.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
