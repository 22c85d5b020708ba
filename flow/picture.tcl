# Outline dump of a cdm stage for flow/picture.py
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_OUTLINES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"

# Flops keep their RTL names, so they show where each unit landed. Gates
# from ABC are anonymous and are drawn as plain cells.
set units {
  {^lane} lane {^u_xbar} xbar {^u_bank_alloc} alloc {^bank} bank
  {^u_collect} collect {^u_stats} stats {^u_profile} profile {^u_ingest} ingest
  {^u_site_load} site {^u_dispatch} dispatch {^u_(ring|cfg|core_reset|ring_reset)} ring
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set group cell
    foreach {pattern unit} $units {
      if {[regexp $pattern [$inst getName]]} {
        set group $unit
        break
      }
    }
  }
  puts $handle "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
