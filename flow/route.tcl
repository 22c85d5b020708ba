# Global route of cdm, with a congestion summary by layer and by region
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

read_db $build/6_1_cts.odb
set ::clock_tree_built 1
read_corner_timing
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
# With -allow_congestion the router finishes and reports its overflow instead
# of stopping, so the map can be judged. It writes the congestion report only
# when overflow remains, and the detailed route refuses any.
file delete $reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set overflow 0
if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
  set handle [open $reports/congestion.rpt]
  set overflow [expr {max(1, [regexp -all {violation type} [read $handle]])}]
  close $handle
}
set handle [open $reports/groute_overflow.txt w]
puts $handle $overflow
close $handle
puts "overflowing gcells $overflow"

# timing on the routes
estimate_parasitics -global_routing
report_stage $reports/groute_first
foreach corner $timing_corners {
  puts "corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}

# repair on the routes
# Route parasitics put the scan enable leaves over the slew limit and move
# setup and hold away from the tree's estimate, so both are repaired here.
# Each repair is legalized and its changed nets routed again. Repair leaves a
# constant net alone, so the case analysis on the test pins is lifted while it
# runs, as in the scan stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_strict_sdc $root/constraints/cdm_func.sdc
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_iterations
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

foreach report {congestion_design congestion_timing} {
  set file $reports/$report.rpt
  if {[file exists $file] && [file size $file] > 0} {
    set handle [open $file]
    set overflow [expr {$overflow + max(1, [regexp -all {violation type} [read $handle]])}]
    close $handle
  }
}
set handle [open $reports/groute_overflow.txt w]
puts $handle $overflow
close $handle
puts "overflowing gcells after repair $overflow"

# heat map
# The map and the summary describe the routes as saved, after repair.
# The viewer's maps exist only once it has started, which the picture does.
# Qt draws offscreen, since there is no display, and outside the GUI the
# picture takes a single display option.
if {![info exists ::env(QT_QPA_PLATFORM)]} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -width 1400 -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
gui::dump_heatmap Routing $reports/congestion.csv

# congestion by region
# Each heat map cell holds the routing usage there, in percent. The core is
# cut into tiles. The ring interior lies between the inner edges of the bank
# ring, and the crossbar box holds the middle 80% of the crossbar registers
# along each axis.
proc add_usage {key value} {
  global usage crowded_usage
  if {![info exists usage($key)]} {
    set usage($key) {0 0 0 0}
  }
  lassign $usage($key) count sum peak crowded
  set usage($key) [list [incr count] [expr {$sum + $value}] [expr {max($peak, $value)}] \
    [expr {$crowded + ($value >= $crowded_usage)}]]
}

set core [$block getCoreArea]
set tile_width [expr {double([$core dx]) / $congestion_tiles}]
set tile_height [expr {double([$core dy]) / $congestion_tiles}]
set regions [dict create interior [ring_interior $block]]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[regexp $crossbar_pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] * 9 / 10}]
dict set regions crossbar [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]

set handle [open $reports/congestion.csv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  set x [expr {($x0 + $x1) / 2.0 * $dbu}]
  set y [expr {($y0 + $y1) / 2.0 * $dbu}]
  set column [expr {min($congestion_tiles - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($congestion_tiles - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  add_usage $column,$row $value
  add_usage core $value
  dict for {name box} $regions {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      add_usage $name $value
    }
  }
}
close $handle

set handle [open $reports/congestion_tiles.txt w]
puts $handle "mean usage / share of cells at or above $crowded_usage%, in percent, by tile, north at the top"
for {set row [expr {$congestion_tiles - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $congestion_tiles} {incr column} {
    lassign $usage($column,$row) count sum peak crowded
    append line [format " %3.0f/%-3.0f" [expr {$sum / $count}] [expr {100.0 * $crowded / $count}]]
  }
  puts $handle $line
}
foreach name [concat core [dict keys $regions]] {
  lassign $usage($name) count sum peak crowded
  set where ""
  if {[dict exists $regions $name]} {
    set where [format " (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value [dict get $regions $name] {expr {$value / double($dbu)}}]]
  }
  puts $handle [format "%s%s: mean %.0f%%, peak %.0f%%, %.1f%% of cells at or above %d%%" \
    $name $where [expr {$sum / $count}] $peak [expr {100.0 * $crowded / $count}] $crowded_usage]
}
close $handle
puts [exec cat $reports/congestion_tiles.txt]

check_placement -verbose
estimate_parasitics -global_routing
report_stage $reports/groute
foreach corner $timing_corners {
  puts "corner $corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
lassign [flavour_share SLVT] slvt cells
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $build/6_2_grt.odb
