# Clock tree of cdm, then setup and hold repair on the propagated clocks
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

read_db $build/5_scan.odb
read_corner_timing
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# Left on clk, the SRAMs get a macro tree of their own that clocks them far
# ahead of the registers around them. Their clock pins are cut off here and
# hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
set free_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_registers $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "SRAM clock pins cut: [llength $sram_pins]"

# tree
# Each lane clock gate becomes the root of a gated branch of its own. Dummy
# loads are left out, because with both corners loaded the tree builder stops
# on CTS-0118, finding no master for its dummy inverter.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set gates 0
foreach inst [$block getInsts] {
  if {[regexp $lane_gate_pattern [$inst getName] -> lane]} {
    set gated [[$inst findITerm GCLK] getNet]
    puts "lane $lane gated branch: [llength [$gated getITerms]] pins on [$gated getName]"
    incr gates
  }
}
if {$gates == 0} {
  error "no lane clock gate matches $lane_gate_pattern"
}

# SRAMs on the register tree
# Each SRAM joins the leaf net of the ungated tree whose driver lies nearest
# to its clock pin, so it is clocked with the registers that feed it.
set leaves {}
foreach iterm $free_registers {
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ni $leaves} {
    lappend leaves $net
  }
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

# constraints on the built tree
# Reading the constraints again makes the clocks propagated and moves every
# port budget to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_strict_sdc $root/constraints/cdm_func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin $hold_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constraints $reports/cts_constraints.rpt

# reports
# Latency is reported one corner at a time, because a report over both
# mixes the fast corner's early arrivals with the slow corner's late ones.
estimate_parasitics -placement
report_cts
report_stage $reports/cts
file delete $reports/cts.latency.rpt
foreach corner $timing_corners {
  puts "corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  report_clock_latency -scenes $corner
  report_clock_latency -scenes $corner >> $reports/cts.latency.rpt
}
report_clock_skew -setup > $reports/cts.skew.rpt
report_clock_skew -hold >> $reports/cts.skew.rpt
lassign [flavour_share SLVT] slvt cells
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_share_max * $cells} {
  error "SLVT share is above [expr {100 * $slvt_share_max}]%"
}
write_db $build/6_1_cts.odb
