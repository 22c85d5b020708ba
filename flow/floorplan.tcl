# Floorplan of cdm: die, rows, SRAM ring, pins and taps
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_views $synth_corner
read_verilog $build/1_synth.v
link_design $design

# die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros by group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found [macro_group $inst]
  if {$found eq ""} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) belongs to no group"
  }
  lassign $found group index
  set macro($group,$index) $inst
}
foreach {group count} $macro_counts {
  for {set index 0} {$index < $count} {incr index} {
    if {![info exists macro($group,$index)]} {
      error "no $group macro with index $index"
    }
  }
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

# Positions are relative to the core origin. Every call puts the macro's lower
# left corner there, whatever its orientation.
proc put {inst x y orient} {
  global core_margin halo dbu
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

lassign [size_of $macro(bank,0)] bank_width bank_height
lassign [size_of $macro(map,0)] map_width map_height
lassign [size_of $macro(profile,0)] profile_width profile_height

# vertical plan
set south_y [snap_up $south_strip $macro_grid]
set site_y [snap_down [expr {$core_height - $top_strip - $bank_height}] $macro_grid]
set north_y [snap_down [expr {$site_y - $stack_gap - $bank_height}] $macro_grid]
set column_pitch [snap_up [expr {$bank_height + $stack_gap}] $macro_grid]

# horizontal plan
# The east strip holds the two maps as a facing pair and the two profile
# SRAMs, flush with the core's east edge. The collector fills the gap between
# that strip and the east bank column.
set mate_offset [snap_up [expr {$bank_width + $pair_channel}] $macro_grid_x]
set pair_width [expr {$mate_offset + $bank_width}]
set map_mate [snap_up [expr {$map_width + $pair_channel}] $macro_grid_x]
set east_width [expr {max($map_mate + $map_width, $profile_width)}]
set east_x [snap_down [expr {$core_width - $east_width}] $macro_grid_x]
set west_x [snap_up $west_strip $macro_grid_x]
set east_column_x [snap_down [expr {$east_x - $east_strip_gap - $bank_width}] $macro_grid_x]
set inner_left [expr {$west_x + $bank_width}]
set left_pair_x [snap_up [expr {$inner_left + $north_pair_inset}] $macro_grid_x]
set right_pair_x [snap_down [expr {$east_column_x - $north_pair_inset - $pair_width}] $macro_grid_x]

# bank ring
# Banks run clockwise from the north-west: B0 to B3 along the north, B4 to B7
# down the east column, B8 to B11 along the south and B12 to B15 up the west.
# Each bank turns its pins towards the crossbar, and the north and south pairs
# face each other across a channel that opens towards the centre.
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$south_y + $row * $column_pitch}]
  foreach {role x} [list west $west_x east $east_column_x] {
    put $macro(bank,[lindex [dict get $bank_roles $role] $row]) $x $y [dict get $bank_orient $role]
  }
}
foreach pair {0 1} x [list $left_pair_x $right_pair_x] {
  foreach {side y} [list north $north_y south $south_y] {
    put $macro(bank,[lindex [dict get $bank_roles ${side}_left] $pair]) $x $y [dict get $bank_orient ${side}_left]
    put $macro(bank,[lindex [dict get $bank_roles ${side}_right] $pair]) [expr {$x + $mate_offset}] $y [dict get $bank_orient ${side}_right]
  }
}

# site SRAMs
# They stand above the north pairs in the same facing order, so the loader
# sits in the upper channels next to the site pins.
put $macro(site,0) $left_pair_x $site_y MY
put $macro(site,1) [expr {$left_pair_x + $mate_offset}] $site_y R0
put $macro(site,2) $right_pair_x $site_y MY
put $macro(site,3) [expr {$right_pair_x + $mate_offset}] $site_y R0

# maps and profiles
put $macro(map,0) $east_x $south_y MY
put $macro(map,1) [expr {$east_x + $map_mate}] $south_y R0
set profile_x [snap_down [expr {$core_width - $profile_width}] $macro_grid_x]
set profile_top_y [snap_down [expr {$core_height - $top_strip - $profile_height}] $macro_grid]
put $macro(profile,1) $profile_x $profile_top_y R0
put $macro(profile,0) $profile_x [snap_down [expr {$profile_top_y - $stack_gap - $profile_height}] $macro_grid] R0

# rows around macros and taps
cut_rows -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Edge spans come from the macros next to each edge, so the pins enter where
# the rows are free. The ring ports sit at the two ends of the south edge, so
# neighbouring slices chain side by side.
proc span {low high} {
  global core_margin
  return [format "%.3f-%.3f" [expr {$core_margin + $low}] [expr {$core_margin + $high}]]
}
set ring_span 8.0
set site_low [expr {$left_pair_x + $pair_width + $halo}]
set site_high [expr {$right_pair_x - $halo}]
set map_top [expr {$south_y + $map_height + $halo}]
set profile_bottom [expr {[[$macro(profile,0) getBBox] yMin] / double($dbu) - $core_margin - $halo}]

set side_span [dict create \
  west left:* \
  north top:[span $site_low $site_high] \
  east right:[span $map_top $profile_bottom] \
  south bottom:[span [expr {$ring_span + 2}] [expr {$core_width - $ring_span - 2}]]]
set ends [concat $pin_south_west_end $pin_south_east_end]
foreach {side patterns} $pin_sides {
  set ports {}
  foreach port [get_ports $patterns] {
    if {[get_full_name $port] ni $ends} {
      lappend ports $port
    }
  }
  set_io_pin_constraint -pin_names $ports -region [dict get $side_span $side]
}
set_io_pin_constraint -pin_names [get_ports $pin_south_west_end] -region bottom:[span 0 $ring_span]
set_io_pin_constraint -pin_names [get_ports $pin_south_east_end] -region bottom:[span [expr {$core_width - $ring_span}] $core_width]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# routing layers
# Signals and clocks stay on M2 to M7, and M8 and M9 carry only the grid.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

write_db $build/2_floorplan.odb
