# Functional mode of cdm, at the full core clock
set core_period 888.9

# test pins
# In mission mode scan is off and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] cdm_common.sdc]
