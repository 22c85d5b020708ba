# Scan chains restitched by clock leaf, sourced by the clock tree stage
#
# The scan stage stitches by location before the tree exists, so neighbours in
# a chain often sit on different leaves or lane branches and every such hop
# needs hold buffers. Here each chain keeps its flops and ports, but visits one
# leaf's flops together, leaves in nearest-neighbour order from its scan input.

# Repair may have put buffers on a hop, so the next flop is searched for
# through buffers.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[iterm_of $inst Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {head_net} {
  set flops {}
  set net $head_net
  while {[set next [scan_successor $net 4]] ne ""} {
    lappend flops $next
    set net [[iterm_of $next QN] getNet]
  }
  return $flops
}

proc nearest_first {items here} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      lassign $item name x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

set scan_hops_before 0
set scan_hops_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_net [$block findNet scan_head_$chain]
  if {$head_net eq "NULL"} {
    error "chain $chain has no head net scan_head_$chain"
  }
  set flops [chain_flops $head_net]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set tail_load [iterm_of $out_buffer A]

  # leaves in order
  set leaves {}
  foreach inst $flops {
    set leaf [[iterm_of $inst CLK] getNet]
    set name [$leaf getName]
    if {![info exists members($name)]} {
      set members($name) {}
      lappend leaves $name
    }
    lappend members($name) [list $inst {*}[centre_of $inst]]
  }
  set previous ""
  foreach inst $flops {
    set leaf [[[iterm_of $inst CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr scan_hops_before
    }
    set previous $leaf
  }

  set here [list 0 0]
  set driver [$head_net getFirstOutput]
  if {$driver ne "NULL"} {
    set here [centre_of [$driver getInst]]
  }
  set groups {}
  foreach name $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members($name) {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members($name)]
    lappend groups [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set order {}
  foreach name [nearest_first $groups $here] {
    set walk [nearest_first $members($name) $here]
    lappend order {*}$walk
    set here [centre_of [lindex $walk end]]
    incr scan_hops_after
  }
  incr scan_hops_after -1
  array unset members

  # A chain must not end on a synchronizer's first stage.
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && [is_first_stage [lindex $order $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$position != [llength $order] - 1} {
    set moved [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $moved]]
  }

  # stitching
  set previous $head_net
  foreach inst $order {
    set si [iterm_of $inst SI]
    $si disconnect
    $si connect $previous
    set previous [[iterm_of $inst QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_tail_[$inst getId]]
      [iterm_of $inst QN] connect $previous
    }
  }
  $tail_load disconnect
  $tail_load connect $previous
  if {[llength [chain_flops $head_net]] != [llength $flops]} {
    error "chain $chain lost flops in restitching"
  }
}

# Buffers that repair put on the old hops now drive nothing.
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr dead
    }
  }
}
puts "scan hops between clock leaves: $scan_hops_before before, $scan_hops_after after; $dead idle buffers removed"
