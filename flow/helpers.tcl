# Procedures shared by the flow stages and the floorplan check

proc flavour_tag {flavour} {
  return [string map {LVT L RVT R SLVT SL} $flavour]
}

proc kit_libs {corner} {
  global platform flavours macro_masters
  set dir $platform/lib/NLDM
  set libs {}
  foreach flavour $flavours {
    lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib.gz
    }
  }
  foreach master $macro_masters {
    lappend libs $dir/$master.lib
  }
  return $libs
}

proc kit_lefs {} {
  global platform flavours macro_masters tech_lef
  set lefs [list $tech_lef]
  foreach flavour $flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $platform/lef/$master.lef
  }
  return $lefs
}

proc read_views {corner} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
}

proc macro_group {inst} {
  global macro_groups
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  foreach {group entry} $macro_groups {
    lassign $entry group_master pattern
    if {$master eq $group_master && [regexp $pattern $name -> index]} {
      return [list $group $index]
    }
  }
  return {}
}

# Inner edges of the bank ring, in database units: left, bottom, right, top.
# Banks 12, 11, 4 and 0 face the interior from the west, south, east and north.
proc ring_interior {block} {
  foreach inst [$block getInsts] {
    set group [macro_group $inst]
    if {[lindex $group 0] eq "bank"} {
      set box([lindex $group 1]) [$inst getBBox]
    }
  }
  foreach index {12 11 4 0} {
    if {![info exists box($index)]} {
      error "no bank $index"
    }
  }
  return [list [$box(12) xMax] [$box(11) yMax] [$box(4) xMin] [$box(0) yMin]]
}

# Every stage after the floorplan times the design the same way: the slow
# corner, the functional constraints and the platform's wire estimates. M8 and
# M9 get the extraction rules' resistance, which the platform leaves out.
proc read_stage_timing {corner} {
  global root dont_use
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  read_strict_sdc $root/constraints/cdm_func.sdc
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use [get_lib_cells $dont_use]
}

proc report_stage {prefix} {
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  report_design_area
  report_wns
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  puts "cells $cells"
}

# A constraint whose object query matches nothing stops the flow, because
# OpenSTA only warns and an empty derate or exception list can widen silently.
proc read_strict_sdc {file} {
  set commands {get_cells get_ports get_pins get_nets get_lib_cells get_clocks}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {[llength $args] && "-of_objects" ni $args && "-quiet" ni $args} {
        foreach pattern [lindex $args end] {
          if {![llength [::loose_COMMAND {*}[lrange $args 0 end-1] -quiet $pattern]]} {
            error "COMMAND $pattern matches nothing"
          }
        }
      }
      return [::loose_COMMAND {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    error "timing checks failed, see $report"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "unconnected supply pins: $open"
  }
}
