# Final database, netlist and GDS of cdm
source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

read_db $build/6_4_eco.odb
set final $build/6_final
set logs $build/logs
file mkdir $logs

# net names
# The clock leaf splits name a new buffer and its output net alike, which
# odb allows and a Verilog reader does not (a cell and a wire of one name).
# Such nets get a suffix before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# database and netlist
# Fill and taps carry no logic, so the netlist leaves them out.
set physical [concat $filler_cells $tap_cell]
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $physical $final.v

# stream out
# KLayout reads the LEF paths of a technology file from the DEF's folder, and
# a DEF that misses its LEFs streams without vias and only warns. The run-time
# copy of the platform's technology file therefore names every LEF by its full
# path.
set handle [open $klayout_tech]
set tech [read $handle]
close $handle
set lef_entries ""
foreach lef [kit_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $tech
close $handle

set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$design -rd in_def=$final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
  -rd out_file=$final.gds -rd tech_file=$build/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py > $logs/gds.log 2>@1

# via check
# A technology LEF that KLayout cannot find costs the GDS its vias, and the
# merge only warns about each one.
set handle [open $logs/gds.log]
set text [read $handle]
close $handle
if {[regexp -line -nocase {^Warning:.*\mvia\M.*$} $text line]} {
  error "GDS stream: $line"
}
puts "GDS written to $final.gds"
