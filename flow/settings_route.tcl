# Clock tree, routing and finishing settings of cdm, read after settings.tcl

# corners
# Setup is repaired at the slow corner and hold at both. Every corner shares
# the platform's wire estimates and the functional constraints.
set timing_corners {SS FF}

proc read_corner_timing {} {
  global root dont_use timing_corners
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_strict_sdc $root/constraints/cdm_func.sdc
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use [get_lib_cells $dont_use]
}

# clock tree
# The platform's clock wire estimate is about 2.7 times the resistance of M5,
# where the tree is routed, so the tree is sized for M5.
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_[flavour_tag [lindex $flavours 0]]
set sram_clock_buffer BUFx6f_ASAP7_75t_[flavour_tag [lindex $flavours 0]]
set leaf_slew_target 55
set leaf_split_rounds 4
set lane_gate_pattern {^lane\\?\[(\d+)\\?\]\.u_gate\.u_icg$}
set hold_margin 15

# Lane branches are padded to within 10 ps of their latest leaf, one BUFx4f
# (about 15 ps at SS) at a time (clock tree notes, section Skew budget).
set lane_pad_buffer BUFx4f_ASAP7_75t_[flavour_tag [lindex $flavours 0]]
set lane_pad_step 15
set lane_balance_tolerance 10
set lane_balance_rounds 6

# Setup repair is capped. While the RTL still misses the slow corner by
# hundreds of picoseconds, an open-ended repair runs for hours and its gains
# are thrown away with the next netlist.
set setup_margin 0
set setup_repair_iterations 1000

# global route
# Clock nets stay on M4 and above, where the tree's wire estimate was made.
# M2 also carries the cell rails and most pin access, so the global router
# gets only half of it. The other layers keep about a quarter back for the
# detailed router.
set clock_layers M4-$max_routing_layer
set layer_adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# The congestion summary cuts the core into tiles and counts the heat map
# cells at or above the crowded level, in percent of their capacity.
set congestion_tiles 8
set crowded_usage 90
set crossbar_pattern {^u_xbar\.}

# detailed route
set route_iterations 64

# ECO on the routed layout
# Margins are derived in the clock tree notes (section Margins). A pass
# repairs to the repair margins and ends once the extracted timing holds
# the acceptance margins, within a limit of passes. The clock leaf target
# at SS leaves the signed-off slew at TT below its limit of 60 ps.
set eco_passes 3
set eco_slew_margin 15
set eco_cap_margin 10
set eco_setup_margin 10
set eco_hold_margin 10
set eco_accept_setup 5
set eco_accept_hold 5
set clock_slew_target 50

# The filler must match the flavour of its neighbours (DPL-0050), so every
# flavour brings its own decaps and fillers.
set filler_cells {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_[flavour_tag $flavour]
  }
}

# stream out
# The fakerams have a LEF and no layout, so their cells stay empty in the GDS.
set klayout_tech $platform/KLayout/asap7.lyt
set gds_files {}
foreach flavour $flavours {
  lappend gds_files $platform/gds/asap7sc7p5t_28_[flavour_tag $flavour]_220121a.gds
}
set gds_allow_empty {fakeram.*}

# Share of standard cells in one flavour, and their count.
proc flavour_share {flavour} {
  set tag _ASAP7_75t_[flavour_tag $flavour]
  set cells 0
  set matched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    incr cells
    if {[string match *$tag [$master getName]]} {
      incr matched
    }
  }
  return [list $matched $cells]
}
