# Detailed route of cdm, antenna check and fill
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

read_db $build/6_2_grt.odb
set reports $build/reports

# overflow gate
# Overflow left by the global route only turns into violations here, so a
# database with any is refused.
set handle [open $reports/groute_overflow.txt]
set overflow [string trim [read $handle]]
close $handle
if {$overflow != 0} {
  error "global route left an overflow of $overflow"
}

# route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"

# antennas
# The kit's technology LEF has no antenna rules and its library no diode, so
# the check can only come out clean and nothing is repaired.
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas} {
  error "$antennas antenna violations with no diode to repair them"
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

write_db $build/6_3_route.odb
if {$violations} {
  error "$violations routing violations remain, see $reports/route_drc.rpt"
}
