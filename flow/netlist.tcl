# Netlist queries shared by the scan stage and the floorplan check

proc iterm_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gates and port buffers pass the clock through, so a register's clock
# root is the port found by walking up through them.
proc clock_root {iterm} {
  global root_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists root_of_net($key)]} {
    return $root_of_net($key)
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [$bterm getName]
    }
  }
  if {$result eq ""} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set through [$inst findITerm CLK]
      if {$through eq "NULL"} {
        set through [$inst findITerm A]
      }
      if {$through ne "NULL"} {
        set result [clock_root $through]
      }
    }
  }
  set root_of_net($key) $result
  return $result
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# A chain must not end on the first stage of a synchronizer. We call a flop a
# first stage when, within a few gates, its D input comes from another clock's
# register, from an asynchronous-reset flop or from a reset pin.
proc sources_of {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    lappend found [list register $inst]
  } elseif {$depth > 0} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[sources_of $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc is_first_stage {inst} {
  set own [clock_root [$inst findITerm CLK]]
  foreach source [sources_of [$inst findITerm D] 3] {
    lassign $source kind object
    if {$kind eq "port" && $object in {rst_n ring_rst_n}} {
      return 1
    }
    if {$kind eq "register"} {
      if {[string match DFFASR* [[$object getMaster] getName]]} {
        return 1
      }
      if {[clock_root [$object findITerm CLK]] ne $own} {
        return 1
      }
    }
  }
  return 0
}
