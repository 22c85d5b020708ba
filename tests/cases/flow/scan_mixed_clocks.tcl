# Moves the last ring flop to the head of chain 0, so that chain 0 mixes clk
# and ring_clk, and writes the result to BROKEN_ODB
source [file join [file dirname [file normalize [info script]]] .. .. .. flow netlist.tcl]
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc first_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[is_buffer $inst]} {
      set found [first_flop [[iterm_of $inst Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# chain 0 head
set first [first_flop [[$block findBTerm "scan_in\[0\]"] getNet]]

# ring chain tail, behind the buffers that lead to its port
set load [[[[$block findBTerm "scan_out\[15\]"] getNet] getFirstOutput] getInst]
set tail_net [[iterm_of $load A] getNet]
while {[is_buffer [[$tail_net getFirstOutput] getInst]]} {
  set load [[$tail_net getFirstOutput] getInst]
  set tail_net [[iterm_of $load A] getNet]
}
set last [[$tail_net getFirstOutput] getInst]
if {$first eq "" || [clock_root [iterm_of $first CLK]] ne "clk" || [clock_root [iterm_of $last CLK]] ne "ring_clk"} {
  error "chain 0 or chain 15 is not as the scan stage leaves it"
}

# The ring chain closes over the moved flop, which then leads chain 0.
set before [[iterm_of $last SI] getNet]
set head [[iterm_of $first SI] getNet]
foreach {inst pin net} [list $load A $before $last SI $head $first SI $tail_net] {
  [iterm_of $inst $pin] disconnect
  [iterm_of $inst $pin] connect $net
}
puts "moved [$last getName] ahead of [$first getName]"
write_db $::env(BROKEN_ODB)
