# Scan insertion of cdm on the placed design
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] netlist.tcl]

read_db $build/4_place.odb
set reports $build/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[flavour_tag [lindex $flavours 0]]]

# flop swap
# SDFH has the same D to QN function as DFFHQN, and its scan path inverts too.
# odb refuses to swap masters with more pins, so each flop is rebuilt in place
# under its own name.
proc swap_to_scan {inst scan_master} {
  global block
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[iterm_of $inst $pin] getNet]
  }
  set twin [odb::dbInst_create $block $scan_master scan_twin_[$inst getId]]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [iterm_of $twin $pin] connect $net
    }
  }
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

set swapped {}
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend plain [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
  }
}
foreach entry $plain {
  lappend swapped [swap_to_scan {*}$entry]
}
puts "scan flops [llength $swapped]"

# chains by clock
set core_flops {}
set ring_flops {}
foreach inst $swapped {
  switch -- [clock_root [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "[$inst getName] has no clock root" }
  }
}
puts "core flops [llength $core_flops], ring flops [llength $ring_flops]"

# Core flops are cut into vertical strips of equal count, one strip a chain.
# Each chain climbs the left half of its strip and comes down the right half,
# so it starts and ends near its scan pins on the south edge.
set core_chains [expr {$scan_chains - 1}]
set placed {}
foreach inst $core_flops {
  lappend placed [list $inst {*}[centre_of $inst]]
}
set placed [lsort -integer -index 1 $placed]
set total [llength $placed]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set strip [lrange $placed $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order($chain) {}
  foreach entry [concat $up $down] {
    lappend order($chain) [lindex $entry 0]
  }
}

# The ring chain is short, so a nearest-neighbour walk from its scan pin serves.
set here [list 0 0]
foreach box [[$block findBTerm "scan_in\[$ring_chain\]"] getBPins] {
  set here [list [[$box getBBox] xMin] [[$box getBBox] yMin]]
}
set left $ring_flops
set order($ring_chain) {}
while {[llength $left]} {
  set best -1
  set best_distance 0
  set index 0
  foreach inst $left {
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $left $best]
  lappend order($ring_chain) $inst
  set here [centre_of $inst]
  set left [lreplace $left $best $best]
}

# chain ends
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {[llength $order($chain)] - 1}]
  set position $end
  while {$position >= 0 && [is_first_stage [lindex $order($chain) $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$position != $end} {
    set moved [lindex $order($chain) $position]
    set order($chain) [concat [lreplace $order($chain) $position $position] [list $moved]]
    puts "chain $chain: moved [$moved getName] to the end, away from a synchronizer"
  }
}

# scan enable
# The input buffer of scan_en already drives the lane clock gates' SE pins.
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set enable_net [[iterm_of $inst Y] getNet]
  }
}
foreach inst $swapped {
  [iterm_of $inst SE] connect $enable_net
}

# scan enable tree
# Repair alone would string slew buffers along scan_en in a chain over the
# whole core, so we build a two-level tree by location first: one buffer for
# every 8 um tile of SE pins, and one for every 48 um tile of those buffers.
proc buffer_by_tile {net tile master prefix} {
  global block dbu
  set step [expr {round($tile * $dbu)}]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre_of [$iterm getInst]] x y
    dict lappend groups [expr {$x / $step}],[expr {$y / $step}] $iterm
  }
  set count 0
  dict for {key iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [centre_of [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set branch [odb::dbNet_create $block ${prefix}_$count]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$count]
    [iterm_of $buffer A] connect $net
    [iterm_of $buffer Y] connect $branch
    foreach iterm $iterms {
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}
set leaves [buffer_by_tile $enable_net 8.0 [$db findMaster BUFx4f_ASAP7_75t_[flavour_tag [lindex $flavours 0]]] scan_enable_leaf]
set trunks [buffer_by_tile $enable_net 48.0 [$db findMaster BUFx8_ASAP7_75t_[flavour_tag [lindex $flavours 0]]] scan_enable_trunk]
puts "scan enable tree: $leaves leaf and $trunks trunk buffers"

# stitching
proc add_buffer {name input output x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [iterm_of $inst A] connect $input
  [iterm_of $inst Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set flops $order($chain)

  # head of the chain
  set head_net [odb::dbNet_create $block scan_head_$chain]
  add_buffer scan_in_buffer_$chain [$in_port getNet] $head_net {*}[port_location $in_port]
  set previous $head_net
  foreach inst $flops {
    [iterm_of $inst SI] connect $previous
    set previous [[iterm_of $inst QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_tail_[$inst getId]]
      [iterm_of $inst QN] connect $previous
    }
  }

  # The RTL ties scan_out low, so the tie (or the port buffer that repeats
  # it) is cut away and the chain's last QN drives the port.
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [iterm_of [$driver getInst] A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    add_buffer scan_out_buffer_$chain $previous $out_net {*}[port_location $out_port]
  }
}

# orphaned ties
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# chain list
set handle [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $handle "chain $chain [llength $order($chain)] [clock_root [[lindex $order($chain) 0] findITerm CLK]]"
}
close $handle

# legalization and repair
# Timing is read only now, because the rebuilt flops would have dropped out of
# any exception read before. The scan flops are wider than the flops they
# replace, so we legalize, repair and legalize again.
read_stage_timing $synth_corner
detailed_placement

# Case analysis holds scan_en constant, and repair leaves a constant net alone,
# so the pins are freed while it runs. Reading the constraints again restores
# the case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_strict_sdc $root/constraints/cdm_func.sdc
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constraints $reports/scan_constraints.rpt

# reports
estimate_parasitics -placement
report_stage $reports/scan
write_db $build/5_scan.odb
write_verilog $build/5_scan.v
