# Clock tree of cdm, then setup and hold repair on the propagated clocks
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]
source [file join [file dirname [file normalize [info script]]] netlist.tcl]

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
# Each SRAM gets a leaf buffer of its own at its clock pin, fed from the net
# above the nearest register leaf. It is then clocked at the depth of the
# registers that feed it, and its pin load and wire stay off their leaf.
set leaves {}
foreach iterm $free_registers {
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ni $leaves} {
    lappend leaves $net
  }
}
set db [ord::get_db]
set sram_buffer [$db findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[iterm_of [[$best getFirstOutput] getInst] A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set leaf [odb::dbNet_create $block clknet_sram_$index]
  $leaf setSigType CLOCK
  [iterm_of $buffer A] connect $parent
  [iterm_of $buffer Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName] on its own leaf from [$parent getName]"
  incr index
}
detailed_placement

# slow leaves
# The tree builder sizes leaves by load and diameter only. A leaf whose worst
# sink slew at SS (placement estimate) is above the target is split in two
# along its longer side. The far half gets a clone of the leaf buffer on the
# same parent net, and both buffers move to the centres of their halves. The
# target leaves room for routing detours, which made the signed-off slews up
# to a third higher than these estimates.
set ::clock_tree_built 1
read_strict_sdc $root/constraints/cdm_func.sdc
set_wire_rc -clock -layer $clock_wire_layer

source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]

set split 0
for {set round 0} {$round <= $leaf_split_rounds} {incr round} {
  estimate_parasitics -placement
  set slow {}
  array unset seen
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
    if {[leaf_slew $net] > $leaf_slew_target} {
      lappend slow $net
    }
  }
  puts "round $round: [llength $slow] clock nets over $leaf_slew_target ps"
  if {![llength $slow] || $round == $leaf_split_rounds} {
    break
  }
  foreach net $slow {
    incr split [split_leaf $net clkbuf_split_${round}_[$net getId]]
  }
  detailed_placement
}
puts "clock nets split: $split"

# lane branch balance
# The tree builder balances the lane branches against each other but leaves
# up to 80 ps between the leaves of one branch (lane[5] in the closure run),
# where its upper levels fan out unevenly around the bank ring. Early
# subtrees get a pad buffer in front of them until every leaf of the branch
# is within the tolerance of its latest one.
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
set pad_master [[ord::get_db] findMaster $lane_pad_buffer]
set pads 0
for {set round 0} {$round < $lane_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set padded 0
  foreach inst [$block getInsts] {
    if {[regexp $lane_gate_pattern [$inst getName] -> lane]} {
      incr padded [balance_branch [[$inst findITerm GCLK] getNet] $lane_balance_tolerance $lane_pad_step \
        $pad_master clkpad_${round}]
    }
  }
  puts "balance round $round: $padded pads"
  incr pads $padded
  if {!$padded} {
    break
  }
  detailed_placement
}
puts "lane pad buffers: $pads"

# scan chains by leaf
source [file join [file dirname [file normalize [info script]]] scan_order.tcl]
detailed_placement

# constraints on the built tree
# Reading the constraints again makes the clocks propagated and moves every
# port budget to the mean clock arrival at the registers.
read_strict_sdc $root/constraints/cdm_func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin $hold_margin

# legalization
# No mirroring pass here. On ties it flipped two cells differently in two
# runs of this stage on one database, which made every later stage differ.
detailed_placement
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
