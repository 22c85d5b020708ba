# Floorplan and scan check of cdm, run by the Makefile with CHECK_SETTINGS,
# CHECK_ODB and CHECK_LEVEL (floorplan, global, scan or final) in the environment

foreach name {CHECK_SETTINGS CHECK_ODB CHECK_LEVEL} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
set settings_file $::env(CHECK_SETTINGS)
set odb_file $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
if {$level ni {floorplan global scan final}} {
  puts "FAIL unknown level $level"
  exit 2
}
source $settings_file
source [file join [file dirname [file dirname [file normalize [info script]]]] flow netlist.tcl]
read_db $odb_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {what} {
  global failures
  incr failures
  puts "FAIL $what"
}

proc pass {what} {
  puts "PASS $what"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# macros
set macros {}
set group_count [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set found [macro_group $inst]
  if {$found eq ""} {
    fail "macro [$inst getName] belongs to no group"
    continue
  }
  lassign $found group index
  dict incr group_count $group
  set place($group,$index) $inst
}
dict for {group count} $macro_counts {
  set seen [expr {[dict exists $group_count $group] ? [dict get $group_count $group] : 0}]
  if {$seen != $count} {
    fail "$group macros: $seen found, $count planned"
  }
}

set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
    incr bad_macros
  }
  set low [on_grid [um [expr {[$box yMin] - [$core yMin]}]] $row_height]
  set high [on_grid [um [expr {[$box yMax] - [$core yMin]}]] $row_height]
  if {!$low && !$high} {
    fail "$name meets no row boundary"
    incr bad_macros
  }
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL"} {
    fail "$name has no halo"
    incr bad_macros
  } else {
    foreach side {xMin yMin xMax yMax} {
      if {[um [$halo_box $side]] < $halo - 1e-6} {
        fail "$name halo [format %.3f [um [$halo_box $side]]] um below $halo um"
        incr bad_macros
        break
      }
    }
  }
}

# Halos may touch each other but no macro may enter another one's halo.
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round($halo * $dbu)}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] + $reach && [$near xMax] > [$box xMin] - $reach &&
        [$near yMin] < [$box yMax] + $reach && [$near yMax] > [$box yMin] - $reach} {
      fail "[$other getName] enters the halo of [$inst getName]"
      incr bad_macros
    }
  }
}

# bank orientation
# The pins of a fakeram lie on its west edge in R0 and on its east edge in MY.
# Column banks must face the ring's interior and pair banks their mate.
dict for {role indices} $bank_roles {
  set wanted [dict get $bank_orient $role]
  foreach index $indices {
    if {![info exists place(bank,$index)]} {
      continue
    }
    set inst $place(bank,$index)
    if {[$inst getOrient] ne $wanted} {
      fail "bank $index ($role) is [$inst getOrient], planned $wanted"
      incr bad_macros
    }
    if {[$inst getOrient] ni {R0 MY}} {
      fail "bank $index is [$inst getOrient], which is neither R0 nor MY"
      incr bad_macros
    }
  }
}
proc pin_edge {inst} {
  set box [$inst getBBox]
  return [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
}
proc facing {inst} {
  return [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
}
foreach role {west east} {
  foreach index [dict get $bank_roles $role] {
    if {![info exists place(bank,$index)]} {
      continue
    }
    set inst $place(bank,$index)
    set inward [expr {$role eq "west" ? 1 : -1}]
    if {[facing $inst] != $inward} {
      fail "bank $index in the $role column faces outwards"
      incr bad_macros
    }
  }
}
foreach side {north south} {
  foreach left [dict get $bank_roles ${side}_left] right [dict get $bank_roles ${side}_right] {
    if {![info exists place(bank,$left)] || ![info exists place(bank,$right)]} {
      continue
    }
    set gap [um [expr {[[$place(bank,$right) getBBox] xMin] - [[$place(bank,$left) getBBox] xMax]}]]
    if {[facing $place(bank,$left)] != 1 || [facing $place(bank,$right)] != -1} {
      fail "banks $left and $right in the $side row do not face each other"
      incr bad_macros
    } elseif {$gap < $pair_channel - 1e-6} {
      fail "banks $left and $right leave a [format %.2f $gap] um channel, below $pair_channel"
      incr bad_macros
    }
  }
}
if {$bad_macros == 0} {
  pass "[llength $macros] macros placed, fixed, in the core, with halos, on row boundaries and facing inwards"
}

# rows
set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set halo_box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    if {[$box xMin] < [$halo_box xMax] + $reach && [$box xMax] > [$halo_box xMin] - $reach &&
        [$box yMin] < [$halo_box yMax] + $reach && [$box yMax] > [$halo_box yMin] - $reach} {
      incr row_hits
    }
  }
}
if {$row_hits} {
  fail "$row_hits rows enter a macro halo"
} else {
  pass "no row enters a macro halo"
}

# utilization
# Taps and fill are left out, so the floorplan's figure is the start
# utilization of the synthesized cells and the macros.
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_range low high
if {$level eq "floorplan"} {
  if {abs($utilization - $start_utilization) > $start_utilization_tolerance} {
    fail "start utilization [format %.3f $utilization], planned $start_utilization"
  } else {
    pass "start utilization [format %.3f $utilization], planned $start_utilization"
  }
} elseif {$utilization < $low || $utilization > $high} {
  fail "utilization [format %.3f $utilization] outside $low to $high"
} else {
  pass "utilization [format %.3f $utilization] within $low to $high"
}
if {$taps == 0} {
  fail "no tap cells"
}

# aspect
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {$aspect < 1.0 || $aspect > 1.3} {
  fail "core aspect [format %.2f $aspect] outside 1.0 to 1.3"
} else {
  pass "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, aspect [format %.2f $aspect]"
}

# pins
proc edge_of {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      lappend edges layer:[[$box getTechLayer] getName]
    }
  }
  return $edges
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set lowest [lsearch $layer_order $min_routing_layer]
set highest [lsearch $layer_order $max_routing_layer]
set bad_pins 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set edges [edge_of $bterm]
  if {$kind in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set wanted ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no side in the settings"
    incr bad_pins
    continue
  }
  if {$wanted ni $edges} {
    fail "pin $name is not on the $wanted edge ($edges)"
    incr bad_pins
  }
  foreach entry $edges {
    if {[regexp {^layer:(.*)$} $entry -> layer]} {
      set rank [lsearch $layer_order $layer]
      if {$rank < $lowest || $rank > $highest} {
        fail "pin $name is on $layer, outside $min_routing_layer to $max_routing_layer"
        incr bad_pins
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {[$box xMin] - [$die xMin]}]]
  set width [um [$die dx]]
  if {$name in $pin_south_west_end && $x > 0.1 * $width} {
    fail "pin $name is [format %.1f $x] um from the south-west corner"
    incr bad_pins
  }
  if {$name in $pin_south_east_end && $width - $x > 0.1 * $width} {
    fail "pin $name is [format %.1f [expr {$width - $x}]] um from the south-east corner"
    incr bad_pins
  }
}
if {$bad_pins == 0} {
  pass "$signal_pins signal pins on their edges and layers, ring ports at the south ends"
}

# routing layers
if {[$block getMaxRoutingLayer] <= 0} {
  fail "no signal routing layers are set"
} else {
  set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  if {$bottom ne $min_routing_layer || $top ne $max_routing_layer} {
    fail "signal routing on $bottom to $top, planned $min_routing_layer to $max_routing_layer"
  } else {
    pass "signal routing on $bottom to $top"
  }
}

# scan plan
# The chain settings are held to the specification's plan here at every level,
# because the chain check below only compares the database with the settings.
set planned_chains 16
set planned_ring_chain 15
set scan_ports 0
while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL" && [$block findBTerm "scan_out\[$scan_ports\]"] ne "NULL"} {
  incr scan_ports
}
set scan_plan_failures $failures
if {$scan_chains != $planned_chains} {
  fail "scan_chains is $scan_chains, planned $planned_chains"
}
if {$scan_ports != $planned_chains} {
  fail "$scan_ports scan port pairs, planned $planned_chains"
}
if {$ring_chain != $planned_ring_chain} {
  fail "ring_chain is $ring_chain, planned $planned_ring_chain"
}
if {$failures == $scan_plan_failures} {
  pass "$scan_chains scan chains with their ports, ring flops on chain $ring_chain"
}

if {$level in {global scan}} {
  # placed cells
  set unplaced 0
  set in_halo 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set near [$macro getBBox]
      set reach [expr {round($halo * $dbu)}]
      if {[$box xMin] < [$near xMax] + $reach && [$box xMax] > [$near xMin] - $reach &&
          [$box yMin] < [$near yMax] + $reach && [$box yMax] > [$near yMin] - $reach} {
        incr in_halo
      }
    }
  }
  # Global placement is not legalized yet. Rows stop at the halos, so the
  # detailed placer moves such cells out, and only the scan level holds them.
  if {$unplaced || ($in_halo && $level eq "scan")} {
    fail "$unplaced cells unplaced, $in_halo inside a macro halo"
  } elseif {$in_halo} {
    pass "every cell placed, $in_halo still over a macro halo before legalization"
  } else {
    pass "every cell placed and clear of the macro halos"
  }

  # supply pins
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      fail "no $net_name pin"
      continue
    }
    set layers {}
    foreach entry [edge_of $bterm] {
      if {[regexp {^layer:(.*)$} $entry -> layer]} {
        lappend layers $layer
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne [list $supply_pin_layer]} {
      fail "$net_name pins on $layers, planned $supply_pin_layer"
    } else {
      pass "$net_name pins on $supply_pin_layer"
    }
  }
}

if {$level eq "scan"} {
  # scan flops and enables
  set scan_flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      lappend scan_flops $inst
    } elseif {[string match DFFHQN* $name]} {
      incr plain
    }
  }
  if {$plain} {
    fail "$plain DFFHQN flops were not swapped"
  }

  proc enable_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }
  set loose 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} {
      if {[enable_root [$inst findITerm SE]] ne "scan_en"} {
        incr loose
      }
    }
  }
  if {$loose} {
    fail "$loose scan flops or clock gates have SE off scan_en"
  } else {
    pass "every scan flop and clock gate has SE on scan_en"
  }

  # chains
  # From each scan_in port we follow buffers to one SI pin, then from each
  # flop's QN to the next SI pin, until the scan_out port of the same chain.
  proc next_hops {net} {
    set hops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend hops [list flop $inst]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend hops {*}[next_hops $out]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend hops [list port [$bterm getName]]
      }
    }
    return $hops
  }
  set chained [dict create]
  set bad_chains 0
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fail "no scan_in\[$chain\]"
      incr bad_chains
      continue
    }
    set net [$port getNet]
    set flops {}
    set end ""
    while {1} {
      set hops [next_hops $net]
      set scan_hops [lsearch -all -inline -index 0 $hops flop]
      set port_hops [lsearch -all -inline -index 0 $hops port]
      if {[llength $scan_hops] == 1 && [llength $port_hops] == 0} {
        set inst [lindex $scan_hops 0 1]
        if {[dict exists $chained [$inst getName]]} {
          fail "chain $chain meets [$inst getName] twice"
          incr bad_chains
          break
        }
        dict set chained [$inst getName] $chain
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {[llength $scan_hops] == 0 && [llength $port_hops] == 1} {
        set end [lindex $port_hops 0 1]
      }
      break
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at '$end' after [llength $flops] flops, not at scan_out\[$chain\]"
      incr bad_chains
      continue
    }
    set clocks [dict create]
    foreach inst $flops {
      dict set clocks [clock_root [$inst findITerm CLK]] 1
    }
    set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $wanted]} {
      fail "chain $chain is clocked by [dict keys $clocks], planned $wanted"
      incr bad_chains
    }
    if {[llength $flops] && [is_first_stage [lindex $flops end]]} {
      fail "chain $chain ends on a synchronizer first stage [[lindex $flops end] getName]"
      incr bad_chains
    }
    lappend lengths [llength $flops]
  }
  if {[dict size $chained] != [llength $scan_flops]} {
    fail "[dict size $chained] flops in chains, [llength $scan_flops] scan flops placed"
    incr bad_chains
  }
  if {$bad_chains == 0} {
    pass "$scan_chains chains of $lengths flops, one clock each, ending clear of synchronizers"
  }
}

if {$level eq "final"} {
  # threshold voltage mix
  set counted 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / max($counted, 1)}]
  if {$counted == 0 || $share > $slvt_share_max} {
    fail "SLVT holds [format %.1f [expr {100 * $share}]]% of $counted cells, limit [expr {100 * $slvt_share_max}]%"
  } else {
    pass "SLVT holds [format %.1f [expr {100 * $share}]]% of $counted cells"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
