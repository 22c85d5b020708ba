# Scan shift mode of cdm, with both clocks at 100 MHz
set core_period 10000

# test pins
# Shift holds every clock gate open through its test enable, and test_mode
# bypasses the reset synchronizers so the tester controls the resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] cdm_common.sdc]
