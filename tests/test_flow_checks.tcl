# The flow's constraint and supply checks, on good inputs and on broken ones
source flow/settings.tcl
read_db $build/3_pdn.odb
foreach lib [kit_libs $synth_corner] {
  read_liberty $lib
}
set status 0

proc expect {name outcome script {pattern ""}} {
  global status
  set failed [catch {uplevel #0 $script} message]
  if {$outcome eq "pass" && !$failed} {
    puts "PASS $name accepted"
  } elseif {$outcome eq "fail" && $failed && [regexp $pattern $message]} {
    puts "PASS $name rejected: $message"
  } else {
    puts "FAIL $name: expected to $outcome, got '$message'"
    set status 1
  }
}

# OpenSTA only adds constraints, so the clocks-only case must come first.
expect clocks_only fail {
  read_sdc tests/cases/flow/constraints_clocks_only.sdc
  check_constraints $build/logs/test_flow_checks.rpt
} {timing checks failed}
expect functional_constraints pass {
  read_strict_sdc constraints/cdm_func.sdc
  check_constraints $build/logs/test_flow_checks.rpt
}
expect unmatched_constraint fail {
  read_strict_sdc tests/cases/flow/constraints_unmatched.sdc
} {u_nowhere.state\* matches nothing}

expect connected_supplies pass {check_supplies}
set inst [lindex [[ord::get_db_block] getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
expect unconnected_supply fail {check_supplies} {unconnected supply pins: 1$}
exit $status
