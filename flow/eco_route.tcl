# Detailed route of the nets that an ECO pass touched, without timing data
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]
source [file join [file dirname [file normalize [info script]]] netlist.tcl]

# The router keeps the wires of every other net and routes the touched ones
# on their new guides. It needs no timing, and leaving it out keeps the
# session's memory to the router's own.
read_db $::env(ECO_REPAIRED)
set block [ord::get_db_block]

# pins without access
# An unchanged pin next to a moved cell can lose its access point, and the
# router then stops (DRT-1231). The stage routes again with the wires of
# those pins' nets removed, so that they are routed afresh on their guides.
# Names keep their escapes, so the list is split on blanks only.
set pins [expr {[info exists ::env(ECO_RIPUP_PINS)] ? [split [string trim $::env(ECO_RIPUP_PINS)] " "] : {}}]
foreach pin $pins {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name for pin $pin"
  }
  set net [[iterm_of $inst [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "wires of [$net getName] removed for $pin"
  }
}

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
