# Power grid of cdm, from the cell rails up to the M9 supply pins
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset

# Default V6 and V8 arrays break the deck's cut spacing, so both get an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch [list $rail_via_pitch $rail_via_pitch]
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM supply pins are M4 bars across the macro. M5 straps over each macro
# pick them up and join the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_db $build/3_pdn.odb
