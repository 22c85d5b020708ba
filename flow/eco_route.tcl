# Detailed route of the nets that an ECO pass touched, without timing data
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

# The router keeps the wires of every other net and routes the touched ones
# on their new guides. It needs no timing, and leaving it out keeps the
# session's memory to the router's own.
read_db $::env(ECO_REPAIRED)
detailed_route -output_drc $::env(ECO_ROUTED).drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"

# The router skips a net without guides and says nothing.
if {![design_is_routed -verbose]} {
  error "nets left unrouted after the ECO route"
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

write_db $::env(ECO_ROUTED).part
file rename -force $::env(ECO_ROUTED).part $::env(ECO_ROUTED)
if {$violations} {
  error "$violations routing violations remain, see $::env(ECO_ROUTED).drc.rpt"
}
