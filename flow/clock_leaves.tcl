# Slew of a net's loads and load splitting, shared by the clock tree and ECO stages

proc leaf_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# A net's loads are cut in two halves along the longer side of their box,
# and the half further from the driver moves to a new driver placed at its
# centre. A driver with a single input (a buffer or an inverter) is cloned,
# so the far half gains no stage, and the driver then moves to the centre of
# the half that it keeps. Any other driver keeps its place and drives the
# new buffer. A buffer left with a single load moves next to it: earlier
# splits left the ring clock's leaf buffer 77 um from its last register,
# whose clock pin was the one over the limit in the closure run (76.3 ps at
# TT).
proc split_leaf {net name {sig_type CLOCK} {buffer_master ""}} {
  global block
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set clone [expr {[llength $inputs] == 1}]
  if {[llength $sinks] < 2} {
    if {$clone && [llength $sinks] == 1} {
      place_at_centre $driver $sinks
      return 1
    }
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  lassign [centre_of $driver] driver_x driver_y
  set middle [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$middle - 1}]]
  set high [lrange $sinks $middle end]
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  if {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position)} {
    set far $low
    set near $high
  } else {
    set far $high
    set near $low
  }
  if {$clone} {
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set input [lindex $inputs 0]
    [iterm_of $buffer [[$input getMTerm] getName]] connect [$input getNet]
  } else {
    set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $buffer_master] $name]
    [iterm_of $buffer A] connect $net
  }
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType $sig_type
  [iterm_of $buffer Y] connect $leaf
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  place_at_centre $buffer $far
  if {$clone} {
    place_at_centre $driver $near
  }
  return 1
}

proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
}
