# Repair of cdm on its routed layout, with extracted parasitics
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

read_db $build/6_3_route.odb
set ::clock_tree_built 1
read_corner_timing
set reports $build/reports
set block [ord::get_db_block]

# extraction
# The kit's rules hold one process corner, so one extraction serves both
# corners. Each corner reads the file by name, because a single read leaves
# the fast corner's hold a few picoseconds off the sign-off figure.
proc extract_routes {spef} {
  global platform timing_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

proc report_routed {prefix} {
  global timing_corners
  report_stage $prefix
  foreach corner $timing_corners {
    puts "corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
  }
}

define_process_corner -ext_model_index 0 X
extract_routes $build/6_4_eco_routed.spef
report_routed $reports/eco_routed

# snapshot
# Nets whose pins change, or whose cells move or change size, lose their
# wires before the incremental route. Everything else keeps its routing.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins_before([$net getName]) [net_signature $net]
  }
}

# clock leaves
# Leaves were split on placement estimates at the tree. On the extracted
# routes a leaf can still come out slow (the ring clock's long leaves), so
# any leaf over the target at SS is split once more here. The target leaves
# the signed-off slew at TT below its limit of 60 ps.
set clock_slew_target 50
source [file join [file dirname [file normalize [info script]]] netlist.tcl]
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]
set slow {}
foreach sta_net [get_nets -of_objects [all_registers -clock_pins]] {
  set net [sta::sta_to_db_net $sta_net]
  if {[info exists seen($net)]} {
    continue
  }
  set seen($net) 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set slew [leaf_slew $net]
  if {$slew > $clock_slew_target} {
    lappend slow $net
    puts [format "slow clock leaf %s: %.1f ps" [$net getName] $slew]
  }
}

# repair
# The incremental route needs the global route's layers and adjustments.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair leaves a constant net alone, so the case analysis on the test pins
# is lifted while it runs, as in the earlier stages.
remove_fillers
global_route -start_incremental
foreach net $slow {
  split_leaf $net clkbuf_eco_[$net getId]
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# slow signal nets
# repair_design judges the nets that it changes by wire load models
# (EST-0027), since the extracted parasitics are not the resizer's own. In
# the closure run it left a buffer driving 97 loads over 62 um, whose
# extracted slew rose from 323 to 351 ps with the reroute. So after it, every
# signal net that it left unchanged and whose extracted slew is within the
# slew margin of the cells' limit (320 ps, the max_transition of every input
# pin in the kit's Liberty) is split, on the extracted figure. Nets that it
# changed have no extracted figure: long wires among them it buffers itself.
set signal_slew_limit 320
set signal_slew_target [expr {$signal_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set split_buffer BUFx4f_ASAP7_75t_[flavour_tag [lindex $flavours 0]]
set slow_signals {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
      || ![info exists pins_before($name)] || $pins_before($name) ne [net_signature $net]} {
    continue
  }
  set slew [leaf_slew $net]
  if {$slew > $signal_slew_target} {
    lappend slow_signals $net
    puts [format "slow signal net %s: %.1f ps, %d pins" $name $slew [llength [$net getITerms]]]
  }
}
foreach net $slow_signals {
  split_leaf $net split_eco_[$net getId] SIGNAL $split_buffer
}
read_strict_sdc $root/constraints/cdm_func.sdc
repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin $eco_hold_margin

# legalization
# Cells that the ECO left alone are locked, so that only new, moved and
# resized cells are legalized.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes
set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    set changed($name) 1
    incr changed_count
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_signature $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[info exists changed([[$iterm getInst] getName])]} {
        set dirty 1
        break
      }
    }
  }
  incr touched $dirty
}
puts "ECO: $changed_count cells new, moved or resized, $touched nets touched"

# rip-up
# The detailed router routes every net that has guides again, and a wire
# left in place then collides with its own new route (5.5 million markers
# in the first iteration of the closure run's first ECO, which then
# crashed). So every signal wire is removed and the block is routed again
# on the guides of the incremental global route.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# route
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt] && [file size $reports/congestion_eco.rpt] > 0} {
  error "the incremental global route of the ECO overflows, see $reports/congestion_eco.rpt"
}
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The database is written before the extraction below, which drops the
# router's patches from the wires (in the closure run's first sign-off, 22
# shapes of the database were missing from the GDS).
write_db $build/6_4_eco.odb

# timing after the ECO
extract_routes $build/6_4_eco.spef
report_routed $reports/eco
lassign [flavour_share SLVT] slvt cells
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$violations} {
  error "$violations routing violations remain, see $reports/eco_drc.rpt"
}
