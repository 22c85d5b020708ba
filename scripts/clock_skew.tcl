# Register-to-register skew of clk on a database with a built clock tree

# Any Tcl error is turned into a FAIL line, so a crash never reads as a pass.
if {![info exists skew_inner]} {
  set skew_inner 1
  if {[catch {source [info script]} message]} {
    puts "FAIL $message"
    exit 1
  }
  exit 0
}

proc fail {what} {
  puts "FAIL $what"
  exit 1
}

foreach name {SKEW_ODB SKEW_CORNER SKEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb_file $::env(SKEW_ODB)
set corner $::env(SKEW_CORNER)
set report_file $::env(SKEW_REPORT)
set spef_file ""
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  set spef_file [string map [list %s $corner] $::env(SKEW_SPEF)]
}

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
source $flow/settings_route.tcl
if {$corner ni $timing_corners} {
  fail "corner $corner is not one of $timing_corners"
}
if {![file isfile $odb_file]} {
  fail "no database $odb_file"
}
if {$spef_file ne "" && ![file isfile $spef_file]} {
  fail "no parasitics $spef_file"
}

# timing at one corner
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set ::clock_tree_built 1
read_stage_timing $corner
if {[llength [get_clocks -quiet clk]] != 1} {
  fail "no clock clk"
}
set clock [get_clocks clk]
if {![get_property $clock is_propagated]} {
  fail "clk is not propagated"
}
# Every figure below is printed in ps, so a kit in another time unit stops here.
if {abs([get_property $clock period] - $core_period) > 0.01} {
  fail "clk period reads [get_property $clock period], expected $core_period ps"
}

# clock tree
# The tree is walked from the port through buffers and inverters. A lane clock
# gate starts a branch of its own, and every other cell is a sink.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no net on port clk"
}
set repeater [dict create]
set sink_branch [dict create]
set sink_kind [dict create]
set sink_group [dict create]
set tree_drivers {}
set tree_cells 0
set gates 0
set widest_net ""
set widest_fanout 0
set queue [list [list [get_nets [[$port getNet] getName]] free]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net branch
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] > $widest_fanout} {
    set widest_fanout [llength $loads]
    set widest_net [get_full_name $net]
  }
  foreach pin $loads {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![dict exists $repeater $master]} {
      set lib_cell [get_lib_cells -quiet */$master]
      dict set repeater $master [expr {[llength $lib_cell] > 0 &&
        ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    set output [get_pins -of_objects $inst -filter "direction==output"]
    if {[regexp $lane_gate_pattern [get_full_name $inst] -> lane]} {
      set kind gate
      set group gate
      lappend queue [list [get_nets -of_objects $output] "lane\[$lane\]"]
      lappend tree_drivers [get_full_name $output]
      incr gates
    } elseif {[dict get $repeater $master]} {
      set output_net [get_nets -quiet -of_objects $output]
      if {[llength $output_net]} {
        lappend queue [list $output_net $branch]
      }
      lappend tree_drivers [get_full_name $output]
      incr tree_cells
      continue
    } elseif {$master in $macro_masters} {
      set kind sram
      set group sram
    } else {
      set kind flop
      set group $branch
    }
    dict set sink_branch [get_full_name $pin] $branch
    dict set sink_kind [get_full_name $pin] $kind
    dict set sink_group [get_full_name $pin] $group
  }
}
if {[dict size $sink_branch] == 0} {
  fail "clk reaches no sink"
}
# A net of the built tree drives a few dozen pins at most (28 in run frozen),
# so a wider one means that the tree is missing or was cut.
set clock_fanout_max 100
if {$widest_fanout > $clock_fanout_max} {
  fail "$widest_net drives $widest_fanout clock pins, the database has no built clock tree"
}

# parasitics
# Unused SRAM outputs have no net and stay unannotated, so only the drivers of
# the clock tree must be found in the SPEF.
if {$spef_file ne ""} {
  read_spef $spef_file
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  foreach driver [concat [get_full_name [get_ports clk]] $tree_drivers] {
    if {[lsearch -exact [split $unannotated \n] " $driver"] >= 0} {
      fail "clock net driven by $driver has no parasitics in $spef_file"
    }
  }
  set parasitics "SPEF [file tail $spef_file]"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as $clock_wire_layer"
}

# The OCV derates are removed, so that the arrivals are those of the tree
# itself. The hold and setup checks add them on the unshared part of the two
# clock paths.
unset_timing_derate

# endpoints
# Path ends are freed by the next timing query, so only names are kept.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set end_clock [get_property $path_end endpoint_clock]
  if {$end_clock ne "NULL" && $end_clock ne "" && [get_name $end_clock] eq "clk"} {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
}
if {[llength $endpoints] == 0} {
  fail "no timing path ends on clk"
}

# sink arrivals
# Both ends of a pair take the late arrival of the rising edge. The early one
# is smaller even without derates (by 28 ps at a lane[5] sink at SS), because
# the kit gives pin capacitance as a range, and mixing the two would count
# that range as skew.
set sink_instance [dict create]
set arrival [dict create]
set unclocked {}
dict for {pin_name branch} $sink_branch {
  set pin [sta::find_pin $pin_name]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend unclocked $pin_name
    continue
  }
  dict set arrival $pin_name $value
  dict set sink_instance [file dirname $pin_name] $pin_name
}
if {[llength $unclocked]} {
  fail "no clock arrival at [llength $unclocked] sinks, first [lindex $unclocked 0]"
}

# pairs
# Every register in the fan-in of an endpoint forms a pair with it, whatever
# the exceptions on the path. Fan-in stops at constants as the timer does, so
# scan enables add no pairs, while the scan inputs do.
set pairs [dict create]
set self_pairs 0
foreach endpoint $endpoints {
  set capture_instance [file dirname $endpoint]
  if {![dict exists $sink_instance $capture_instance]} {
    continue
  }
  set capture [dict get $sink_instance $capture_instance]
  if {$capture eq $endpoint} {
    continue
  }
  foreach start [get_fanin -to [sta::find_pin $endpoint] -startpoints_only -flat] {
    set launch [get_full_name $start]
    if {![dict exists $arrival $launch]} {
      continue
    }
    if {$launch eq $capture} {
      incr self_pairs
      continue
    }
    dict set pairs "$launch $capture" [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  }
}
if {[dict size $pairs] == 0} {
  fail "no path between two registers of clk"
}

# report
set report {}
proc add_line {text} {
  global report
  lappend report $text
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

add_line "clock skew of clk, corner $corner"
add_line "database $odb_file"
add_line "parasitics $parasitics, OCV derates removed"
add_line "tree cells $tree_cells, lane gates $gates, sinks [dict size $sink_branch], endpoints [llength $endpoints]"
add_line ""

add_line "arrival at sink clock pins (ps)"
add_line [format "%-18s %8s %8s %8s %8s" sinks count min max spread]
set groups [dict create]
dict for {pin_name branch} $sink_branch {
  set value [dict get $arrival $pin_name]
  switch [dict get $sink_kind $pin_name] {
    gate {
      dict lappend groups "lane clock gates" $value
    }
    sram {
      dict lappend groups "all registers" $value
      dict lappend groups "free tree" $value
      dict lappend groups "SRAM clock pins" $value
    }
    default {
      dict lappend groups "all registers" $value
      if {$branch eq "free"} {
        dict lappend groups "free tree" $value
        dict lappend groups "free flops" $value
      } else {
        dict lappend groups $branch $value
      }
    }
  }
}
set order [list "all registers" "free tree" "free flops" "SRAM clock pins"]
lappend order {*}[lsort -dictionary [dict keys $groups {lane\[*}]] "lane clock gates"
foreach key $order {
  if {![dict exists $groups $key]} {
    continue
  }
  set values [lsort -real [dict get $groups $key]]
  set low [lindex $values 0]
  set high [lindex $values end]
  add_line [format "%-18s %8d %8.1f %8.1f %8.1f" $key [llength $values] $low $high [expr {$high - $low}]]
}
add_line ""

# Pairs that end at a lane clock gate are also counted apart, because the gate
# is clocked ahead of the registers by the depth of its branch.
set all_skews {}
set register_skews {}
set ranked {}
set by_branch [dict create]
dict for {pair skew} $pairs {
  lassign $pair launch capture
  lappend all_skews $skew
  if {[dict get $sink_kind $capture] ne "gate"} {
    lappend register_skews $skew
  }
  lappend ranked [list $skew $launch $capture]
  dict lappend by_branch [list [dict get $sink_group $launch] [dict get $sink_group $capture]] $skew
}
set ranked [lsort -real -index 0 $ranked]

add_line "skew of connected pairs, capture arrival minus launch arrival (ps)"
add_line "pairs [dict size $pairs], registers feeding themselves left out $self_pairs"
add_line [format "%-16s %8s %8s %8s %8s %8s %8s %8s %8s" pairs count min p1 p5 p50 p95 p99 max]
foreach {label skews} [list "all" $all_skews "without gates" $register_skews] {
  set sorted [lsort -real $skews]
  set row [list $label [llength $sorted] [lindex $sorted 0]]
  foreach fraction {0.01 0.05 0.50 0.95 0.99} {
    lappend row [percentile $sorted $fraction]
  }
  lappend row [lindex $sorted end]
  add_line [format "%-16s %8d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
add_line ""

add_line "histogram of all pairs, 10 ps bins (ps)"
add_line [format "%6s %6s %8s" from to pairs]
set bins [dict create]
foreach skew $all_skews {
  dict incr bins [expr {int(floor($skew / 10.0)) * 10}]
}
set first [tcl::mathfunc::min {*}[dict keys $bins]]
set last [tcl::mathfunc::max {*}[dict keys $bins]]
for {set bin $first} {$bin <= $last} {incr bin 10} {
  set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
  add_line [format "%6d %6d %8d" $bin [expr {$bin + 10}] $count]
}
add_line ""

add_line "pairs by branch, SRAMs and lane gates as sinks of the free tree (ps)"
add_line [format "%-8s %-8s %8s %8s %8s %8s" launch capture pairs min p50 max]
foreach key [lsort -dictionary [dict keys $by_branch]] {
  set sorted [lsort -real [dict get $by_branch $key]]
  add_line [format "%-8s %-8s %8d %8.1f %8.1f %8.1f" {*}$key [llength $sorted] \
    [lindex $sorted 0] [percentile $sorted 0.5] [lindex $sorted end]]
}
add_line ""

# Skew inside a lane branch has a budget of its own in the clock tree notes,
# because the lane's pipeline paths never leave the branch.
add_line "skew within each lane branch (ps)"
add_line [format "%-8s %8s %8s %8s %8s %8s %8s %8s" branch sinks spread pairs min p1 p99 max]
foreach key [lsort -dictionary [dict keys $groups {lane\[*}]] {
  set arrivals [lsort -real [dict get $groups $key]]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set sorted [lsort -real [dict get $by_branch [list $key $key]]]
  add_line [format "%-8s %8d %8.1f %8d %8.1f %8.1f %8.1f %8.1f" $key [llength $arrivals] $spread \
    [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.01] [percentile $sorted 0.99] [lindex $sorted end]]
}
add_line ""

set latest [lreverse [lrange $ranked end-19 end]]
set earliest {}
foreach entry $ranked {
  if {[dict get $sink_kind [lindex $entry 2]] ne "gate"} {
    lappend earliest $entry
    if {[llength $earliest] == 20} {
      break
    }
  }
}
foreach {title listed} [list "capture late" $latest "capture early, lane gates left out" $earliest] {
  add_line "worst 20 pairs, $title (ps)"
  add_line [format "%8s  %-8s %-8s %s" skew launch capture "launch pin -> capture pin"]
  foreach entry $listed {
    lassign $entry skew launch capture
    add_line [format "%8.1f  %-8s %-8s %s -> %s" $skew [dict get $sink_branch $launch] \
      [dict get $sink_branch $capture] $launch $capture]
  }
  add_line ""
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
add_line "hold buffers $hold_buffers"

# output
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
if {[file size $report_file] == 0} {
  fail "empty report $report_file"
}
puts "PASS skew of [dict size $pairs] pairs at $corner in $report_file"
