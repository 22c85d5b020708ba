# Clock leaf slew and leaf splitting, shared by the ECO stage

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

proc split_leaf {net name} {
  global block
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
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
  set far [expr {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position) ? $low : $high}]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  [iterm_of $buffer A] connect [[iterm_of $driver A] getNet]
  [iterm_of $buffer Y] connect $leaf
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  return 1
}
