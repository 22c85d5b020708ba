# Synthesis of cdm to the ASAP7 cells, with the SRAMs as black boxes
yosys -import
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set reports $build/reports
file mkdir $build $reports
set libs [kit_libs $synth_corner]
set primary [flavour_tag [lindex $flavours 0]]

# kit cells and macros
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources
set sources {}
foreach file $::env(RTL_FILES) {
  if {![string match rtl/models/* $file]} {
    lappend sources $root/$file
  }
}
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang --top $design --compat=vcs --ignore-assertions {*}$blackboxes {*}$sources
setattr -unset init
hierarchy -check -top $design

# reset copies
# The per-unit copies of the core reset are equal registers, which synthesis
# would merge into one flop driving the whole die.
yosys proc
flatten
setattr -set keep 1 w:rst_copy %ci1 t:\$dff %i

# generic synthesis
# There is no adder map and no early ABC pass, so the final ABC run sees the
# whole carry logic and maps it for delay instead of onto FA cells.
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check
chformal -remove
delete t:\$print

# register names
# Flops take the name of the signal they drive, so the constraints and the
# scan script can find them after flattening.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lindex [lsearch -all -inline $libs *SEQ_[lindex $flavours 0]_*] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# gates
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $libs {
  if {![string match *fakeram* $lib]} {
    lappend liberty_args -liberty $lib
  }
}
# ABC maps the logic to the first flavour alone. Given all three, it took the
# slower RVT cells for most gates, since they cost the same area, and repair
# then had to swap tens of thousands of them back.
set map_args {}
foreach lib $libs {
  if {[string match *_[lindex $flavours 0]_* $lib] && ![string match *SEQ* $lib]} {
    lappend map_args -liberty $lib
  }
}
abc -D $map_period -constr $constraints {*}$map_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge

# reports
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args

set total [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set handle [open $reports/synth_flavours.txt w]
puts $handle [format "%-8s %8d" cells $total]
foreach flavour $flavours {
  set tag [flavour_tag $flavour]
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$tag]]
  puts $handle [format "%-8s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  if {$flavour eq "SLVT" && $count > $slvt_share_max * $total} {
    puts "WARNING: SLVT holds [format %.1f [expr {100.0 * $count / $total}]]% of the cells"
  }
}
set macros [llength [tee -q -s result.string select -list t:fakeram*]]
puts $handle [format "%-8s %8d" macros $macros]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
