# Eight copies of cdm on the chip's bump grid, from the hand-off views alone

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$root/views"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$root/build/check_copies"}]
file mkdir $work

# chip plan
# The first copy's lower-left corner sits one bump pitch in from the chip's
# corner, and the block's lower-left bump site carries VDD.
set bump_pitch 43.2
set pad_diameter 20.0
set block_bump {7.76 12.69}
set block_bump_net VDD
set columns 4
set rows 2
set pitch_x 345.6
set pitch_y 259.2
set first_copy {43.2 43.2}
set orientations {R0 R0 R0 R0 R0 R0 R0 R0}
set ring_order {0 1 2 3 4 5 6 7}
set ring_period 10000
set ring_uncertainty {300 8}
set repeater BUFx4f_ASAP7_75t_R
set repeater_spacing 200.0
set corners {SS TT FF}
set placement_grid {0.054 0.27}
if {[info exists ::env(CHECK_PLAN)]} {
  source $::env(CHECK_PLAN)
}

set failures 0
proc fail {what} {
  global failures
  incr failures
  puts "FAIL $what"
}
proc pass {what} {
  puts "PASS $what"
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# views
foreach file [list $views/cdm.lef {*}[lmap corner $corners {string cat $views/cdm_$corner.lib}]] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/cdm.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $views/cdm_$corner.lib
}

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster cdm]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "block %.3f x %.3f um, %d copies at %.3f x %.3f um" $width $height [llength $orientations] $pitch_x $pitch_y]

# size
lassign $placement_grid site_width row_height
if {[on_grid $width $site_width] && [on_grid $height $row_height]} {
  pass "block size on the placement grid ($site_width x $row_height um)"
} else {
  fail "block size $width x $height um is off the placement grid ($site_width x $row_height um)"
}

# copies
set copies {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[lindex $first_copy 0] + $column * $pitch_x}]
    set y [expr {[lindex $first_copy 1] + $row * $pitch_y}]
    lappend copies [list $x $y [lindex $orientations [llength $copies]]]
  }
}
set chip_width [expr {2 * [lindex $first_copy 0] + ($columns - 1) * $pitch_x + $width}]
set chip_height [expr {2 * [lindex $first_copy 1] + ($rows - 1) * $pitch_y + $height}]
puts [format "chip outline %.3f x %.3f um" $chip_width $chip_height]

# netlist
# Only the ring and its clock are connected. Each hop starts with a
# repeater next to ring_dout, so the block's output sees the load that its
# timing was closed with, and repeaters follow every repeater_spacing um.
proc pin_centre {copy name} {
  global master dbu width height
  lassign $copy x y orient
  set mterm [$master findMTerm $name]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [chip_point $copy $px $py]
}

proc chip_point {copy px py} {
  global width height
  lassign $copy x y orient
  switch $orient {
    R0 { return [list [expr {$x + $px}] [expr {$y + $py}]] }
    MX { return [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
    MY { return [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
    R180 { return [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]] }
  }
  error "orientation $orient"
}

proc block_point {copy cx cy} {
  global width height
  lassign $copy x y orient
  set px [expr {$cx - $x}]
  set py [expr {$cy - $y}]
  if {$orient in {MY R180}} {
    set px [expr {$width - $px}]
  }
  if {$orient in {MX R180}} {
    set py [expr {$height - $py}]
  }
  return [list $px $py]
}

# Route of one hop: down from ring_dout into the channel below its row, along
# that channel, up the east margin when the hop changes row, and along the
# channel below the next row to ring_din.
proc hop_route {from to} {
  global copies width pitch_y height
  lassign [pin_centre [lindex $copies $from] ring_dout] x0 y0
  lassign [pin_centre [lindex $copies $to] ring_din] x1 y1
  set below [expr {($pitch_y - $height) / 2}]
  set points [list [list $x0 $y0] [list $x0 [expr {$y0 - $below}]]]
  if {abs($y1 - $y0) > 1e-6} {
    set east [expr {[lindex [lindex $copies $from] 0] + $width + 10}]
    lappend points [list $east [expr {$y0 - $below}]] [list $east [expr {$y1 - $below}]]
  }
  lappend points [list $x1 [expr {$y1 - $below}]] [list $x1 $y1]
  return $points
}

proc repeater_points {route} {
  global repeater_spacing
  set points {}
  set length 0
  set next 1.0
  foreach start [lrange $route 0 end-1] end [lrange $route 1 end] {
    lassign $start xa ya
    lassign $end xb yb
    set segment [expr {abs($xb - $xa) + abs($yb - $ya)}]
    while {$next <= $length + $segment && $segment > 0} {
      set share [expr {($next - $length) / $segment}]
      lappend points [list [expr {$xa + $share * ($xb - $xa)}] [expr {$ya + $share * ($yb - $ya)}]]
      set next [expr {$next + $repeater_spacing}]
    }
    set length [expr {$length + $segment}]
  }
  return [list $points $length]
}

# Each copy gets its own clock port, which stands for a balanced tree.
set clock_ports [lmap index $ring_order {string cat ring_clk_ $index}]
set verilog "module chip ([join $clock_ports {, }], ring_din, ring_stb_in, ring_dout, ring_stb_out);\n"
append verilog "  input [join $clock_ports {, }], ring_din, ring_stb_in;\n  output ring_dout, ring_stb_out;\n"
set placements {}
set hop_lengths {}
set first [lindex $ring_order 0]
set last [lindex $ring_order end]
foreach signal {din stb} {
  set in [expr {$signal eq "din" ? "ring_din" : "ring_stb_in"}]
  set out [expr {$signal eq "din" ? "ring_dout" : "ring_stb_out"}]
  append verilog "  wire hop_${signal}_in = $in;\n"
  foreach from [lrange $ring_order 0 end-1] to [lrange $ring_order 1 end] {
    lassign [repeater_points [hop_route $from $to]] points length
    dict set hop_lengths $from $length
    set net "${signal}_${from}_0"
    append verilog "  wire $net;\n"
    set index 0
    foreach point $points {
      set next "${signal}_${from}_[expr {$index + 1}]"
      append verilog "  wire $next;\n  $::repeater rep_${signal}_${from}_$index (.A($net), .Y($next));\n"
      lappend placements rep_${signal}_${from}_$index $point
      set net $next
      incr index
    }
    set hop_end($signal,$to) $net
    set hop_start($signal,$from) "${signal}_${from}_0"
  }
  set hop_start($signal,$last) $out
  set hop_end($signal,$first) $in
}
foreach index $ring_order {
  append verilog "  cdm u_cdm_$index (.ring_clk(ring_clk_$index), .ring_din($hop_end(din,$index)), .ring_stb_in($hop_end(stb,$index)),"
  append verilog " .ring_dout($hop_start(din,$index)), .ring_stb_out($hop_start(stb,$index)));\n"
}
append verilog "endmodule\n"
set handle [open $work/chip.v w]
puts -nonewline $handle $verilog
close $handle
read_verilog $work/chip.v
link_design chip

set block [ord::get_db_block]
$block setDieArea [odb::new_Rect 0 0 [expr {round($chip_width * $dbu)}] [expr {round($chip_height * $dbu)}]]
source $platform/openRoad/make_tracks.tcl

# placement
foreach index $ring_order {
  lassign [lindex $copies $index] x y orient
  set inst [$block findInst u_cdm_$index]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
foreach {name point} $placements {
  set inst [$block findInst $name]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

# overlap
set overlaps {}
set outside {}
foreach index $ring_order {
  lassign [lindex $copies $index] x y
  if {$x < 0 || $y < 0 || $x + $width > $chip_width + 1e-6 || $y + $height > $chip_height + 1e-6} {
    lappend outside $index
  }
  foreach other $ring_order {
    if {$other <= $index} {
      continue
    }
    lassign [lindex $copies $other] ox oy
    if {$x < $ox + $width && $ox < $x + $width && $y < $oy + $height && $oy < $y + $height} {
      lappend overlaps "$index/$other"
    }
  }
}
if {[llength $overlaps]} {
  fail "copies overlap: [join $overlaps {, }]"
}
if {[llength $outside]} {
  fail "copies leave the chip: [join $outside {, }]"
}
if {![llength $overlaps] && ![llength $outside]} {
  pass [format "copies inside the chip and apart, %.3f um between columns and %.3f um between rows" \
    [expr {$pitch_x - $width}] [expr {$pitch_y - $height}]]
}

# bumps
# Every copy must see the block's own bump sites with the same nets, so that
# its static drop is the one signed off, and each pad must cover a supply
# strap of its own net.
set other_net [expr {$block_bump_net eq "VDD" ? "VSS" : "VDD"}]
set reference {}
lassign $block_bump bx by
for {set i 0} {$bx + $i * $bump_pitch < $width} {incr i} {
  for {set j 0} {$by + $j * $bump_pitch < $height} {incr j} {
    lappend reference [format "%.3f %.3f %s" [expr {$bx + $i * $bump_pitch}] [expr {$by + $j * $bump_pitch}] \
      [expr {($i + $j) % 2 ? $other_net : $block_bump_net}]]
  }
}
set reference [lsort $reference]
set chip_origin [list [expr {[lindex $first_copy 0] + $bx}] [expr {[lindex $first_copy 1] + $by}]]

set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend straps [list [$mterm getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

set radius [expr {$pad_diameter / 2}]
set bump_misses {}
set strap_misses {}
set worst_offset 0
foreach index $ring_order {
  set copy [lindex $copies $index]
  lassign $copy x y
  set seen {}
  set first_i [expr {int(ceil(($x - [lindex $chip_origin 0]) / $bump_pitch - 1e-9))}]
  set first_j [expr {int(ceil(($y - [lindex $chip_origin 1]) / $bump_pitch - 1e-9))}]
  for {set i $first_i} {[lindex $chip_origin 0] + $i * $bump_pitch < $x + $width} {incr i} {
    for {set j $first_j} {[lindex $chip_origin 1] + $j * $bump_pitch < $y + $height} {incr j} {
      set cx [expr {[lindex $chip_origin 0] + $i * $bump_pitch}]
      set cy [expr {[lindex $chip_origin 1] + $j * $bump_pitch}]
      set net [expr {($i + $j) % 2 ? $other_net : $block_bump_net}]
      lassign [block_point $copy $cx $cy] px py
      lappend seen [format "%.3f %.3f %s" $px $py $net]
      set nearest ""
      foreach strap $straps {
        lassign $strap strap_net x0 y0 x1 y1
        if {$strap_net ne $net} {
          continue
        }
        set dx [expr {max($x0 - $px, 0, $px - $x1)}]
        set dy [expr {max($y0 - $py, 0, $py - $y1)}]
        set gap [expr {hypot($dx, $dy)}]
        set offset [expr {abs($px - ($x0 + $x1) / 2)}]
        if {$gap <= $radius && ($nearest eq "" || $offset < $nearest)} {
          set nearest $offset
        }
      }
      if {$nearest eq ""} {
        lappend strap_misses [format "copy %d bump %s at (%.3f, %.3f)" $index $net $cx $cy]
      } else {
        set worst_offset [expr {max($worst_offset, $nearest)}]
      }
    }
  }
  if {[lsort $seen] ne $reference} {
    lappend bump_misses $index
  }
}
set vdd_bumps [llength [lsearch -all $reference "* VDD"]]
set vss_bumps [llength [lsearch -all $reference "* VSS"]]
if {[llength $bump_misses]} {
  fail "copies [join $bump_misses {, }] do not see the block's [llength $reference] bump sites and nets"
} else {
  pass "every copy sees the block's [llength $reference] bump sites ($vdd_bumps VDD, $vss_bumps VSS)"
}
if {[llength $strap_misses]} {
  fail "[llength $strap_misses] bumps have no strap of their own net under the pad, first [lindex $strap_misses 0]"
} else {
  pass [format "every bump lands on a strap of its own net, at most %.3f um from the strap's centre" $worst_offset]
}

# tracks
# A pin is on track when its centre lies on a track of its own layer across
# the layer's direction, in the chip's track grid.
set off_track {}
set pins 0
foreach index $ring_order {
  set copy [lindex $copies $index]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [chip_point $copy [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] cx cy
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] start count step
      set along [expr {round($cx * $dbu)}]
    } else {
      lassign [$grid getGridPatternY 0] start count step
      set along [expr {round($cy * $dbu)}]
    }
    incr pins
    if {($along - $start) % $step != 0} {
      lappend off_track "u_cdm_$index/[$mterm getName] ([$layer getName])"
    }
  }
}
if {[llength $off_track]} {
  fail "[llength $off_track] of $pins signal pins off track, first [lindex $off_track 0]"
} else {
  pass "all $pins signal pins of the copies on their layer's tracks"
}

# ring chain
create_clock -name ring_clk -period $ring_period [get_ports ring_clk_*]
set_propagated_clock [get_clocks ring_clk]
set_clock_uncertainty -setup [lindex $ring_uncertainty 0] [get_clocks ring_clk]
set_clock_uncertainty -hold [lindex $ring_uncertainty 1] [get_clocks ring_clk]
source $platform/setRC.tcl
estimate_parasitics -placement

foreach from [lrange $ring_order 0 end-1] to [lrange $ring_order 1 end] {
  foreach corner $corners {
    set setup ""
    set hold ""
    foreach pin [list u_cdm_$to/ring_din u_cdm_$to/ring_stb_in] {
      foreach side {max min} {
        set ends [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner]
        if {![llength $ends]} {
          fail "ring hop $from to $to: no timed path to $pin at $corner"
          continue
        }
        set slack [expr {[[lindex $ends 0] slack] * 1e12}]
        if {$side eq "max"} {
          set setup [expr {$setup eq "" ? $slack : min($setup, $slack)}]
        } else {
          set hold [expr {$hold eq "" ? $slack : min($hold, $slack)}]
        }
      }
    }
    if {$setup eq "" || $hold eq ""} {
      continue
    }
    set line [format "ring hop %d to %d at %s, %.0f um: setup slack %.1f ps, hold slack %.1f ps" \
      $from $to $corner [dict get $hop_lengths $from] $setup $hold]
    if {$setup >= 0 && $hold >= 0} {
      pass $line
    } else {
      fail $line
    }
  }
}

if {$failures} {
  puts "check_copies: $failures failed"
  exit 1
}
puts "check_copies: all passed"
