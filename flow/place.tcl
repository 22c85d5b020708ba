# Placement of cdm: timing-driven global placement, electrical repair, legalization
source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The stage runs in two parts, each with its own checkpoint, and CI's early
# sign-off reads the first. CDM_PLACE_PART picks one; without it both run.
set part [expr {[info exists ::env(CDM_PLACE_PART)] ? $::env(CDM_PLACE_PART) : "all"}]
set reports $build/reports
file mkdir $reports

if {$part in {global all}} {
  read_db $build/3_pdn.odb
  read_stage_timing $synth_corner

  # global placement
  # Port buffers go in first, so the timing-driven passes see the same port
  # drivers as the repair that follows.
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[flavour_tag [lindex $flavours 0]]
  # CI judges constraints, macros and supplies here, not slack, so it skips the
  # timing-driven passes, which take most of an hour at this size.
  set timing_driven [expr {![info exists ::env(CDM_GPL_TIMING)] || $::env(CDM_GPL_TIMING)}]
  global_placement {*}[expr {$timing_driven ? "-timing_driven" : ""}] -density $place_density -pad_left 1 -pad_right 1
  global_connect
  check_supplies
  check_constraints $reports/global_constraints.rpt
  estimate_parasitics -placement
  report_stage $reports/global
  write_db $build/4_1_global.odb
}

if {$part in {detail all}} {
  if {$part eq "detail"} {
    read_db $build/4_1_global.odb
    read_stage_timing $synth_corner
  }

  # electrical and setup repair
  # Setup is repaired on ideal clocks here, and again on the built tree.
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $place_setup_margin -max_iterations $place_repair_iterations

  # legalization
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  check_supplies

  # reports
  estimate_parasitics -placement
  report_stage $reports/place
  write_db $build/4_place.odb
}
