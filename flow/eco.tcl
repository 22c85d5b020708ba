# One ECO pass on the routed layout of cdm, with its extracted parasitics
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_corner_timing
set reports $build/reports
set block [ord::get_db_block]

# The extraction comes from a session of its own, and each corner reads it
# by name, because a single read leaves the fast corner's hold a few
# picoseconds off the sign-off figure.
foreach corner $timing_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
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
report_routed $::env(ECO_REPORT)

proc worst_slack_ps {side} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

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

# acceptance
# The pass ends here when the extracted timing holds the stage's acceptance
# margins, which lie below the repair margins so that a repair that loses a
# few picoseconds to its own reroute needs no second pass.
set setup_worst [worst_slack_ps max]
set hold_worst [worst_slack_ps min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts [format "ECO check: setup %.2f ps, hold %.2f ps, %d slew or load violations, %d slow clock leaves" \
  $setup_worst $hold_worst $electrical [llength $slow]]
set handle [open $::env(ECO_STATUS) w]
if {$setup_worst >= $eco_accept_setup && $hold_worst >= $eco_accept_hold && !$electrical && ![llength $slow]} {
  puts $handle met
  close $handle
  exit
}
puts $handle missed
close $handle
if {$::env(ECO_LAST)} {
  error "the ECO passes end short of the acceptance margins (setup $eco_accept_setup ps, hold $eco_accept_hold ps)"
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

# touched nets
# Only the nets whose pins changed, or whose cells moved or changed size,
# lose their wires. The incremental global route gives them new guides and
# keeps those of every other net.
set touched {}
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
  if {$dirty} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $changed_count cells new, moved or resized, [llength $touched] nets touched"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt] && [file size $reports/congestion_eco.rpt] > 0} {
  error "the incremental global route of the ECO overflows, see $reports/congestion_eco.rpt"
}

# The router skips a touched net that has no guides without a word.
foreach net $touched {
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    error "touched net [$net getName] has no guides"
  }
}
foreach net [$block getNets] {
  if {[$net isWireOrdered]} {
    error "net [$net getName] has wires rewritten by an extraction in this session"
  }
}
lassign [flavour_share SLVT] slvt cells
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $::env(ECO_REPAIRED).part
file rename -force $::env(ECO_REPAIRED).part $::env(ECO_REPAIRED)
