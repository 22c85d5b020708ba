# Latency balancing inside the lane clock branches, sourced by the clock tree stage

# Latest register clock arrival below each net of a branch, by a walk down
# through the tree's buffers
proc subtree_latest {net} {
  global latest children
  set worst 0
  set children($net) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set child [$output getNet]
      lappend children($net) $child
      set worst [expr {max($worst, [subtree_latest $child])}]
    } else {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  set latest($net) $worst
  return $worst
}

# A pad buffer goes in front of the driver of a net and delays its whole
# subtree. It is placed on the driver and legalized with the other cells.
proc pad_subtree {net name master} {
  global block
  set driver [[$net getFirstOutput] getInst]
  set input [iterm_of $driver A]
  set parent [$input getNet]
  set pad [odb::dbInst_create $block $master $name]
  set padded [odb::dbNet_create $block $name]
  $padded setSigType CLOCK
  [iterm_of $pad A] connect $parent
  [iterm_of $pad Y] connect $padded
  $input disconnect
  $input connect $padded
  lassign [centre_of $driver] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# Top-down, every subtree whose latest register is more than a pad's delay
# ahead of the branch's target gets one pad, and the walk stops there. The
# rounds repeat until no subtree qualifies, since one pad is about 20 ps.
proc balance_branch {root tolerance step master prefix} {
  global latest children
  set padded 0
  set target [expr {[subtree_latest $root] - $tolerance}]
  set queue $children($root)
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$target - $latest($net) >= $step} {
      pad_subtree $net ${prefix}_[$net getId] $master
      incr padded
    } else {
      lappend queue {*}$children($net)
    }
  }
  return $padded
}
