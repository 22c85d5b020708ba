# Flow settings of cdm, by stage

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
# CI builds in a folder of its own, so that its quick placement never stands
# in for the real one.
set build $root/[expr {[info exists ::env(CDM_BUILD)] ? $::env(CDM_BUILD) : "build/cdm"}]
set design cdm

# kit
# Flavours are in order of preference. The first one gives the flops, the tie
# cells and the clock buffers.
set flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27

# synthesis
# DFFHQx4 has no scan twin, so flops must land on DFFHQN. The platform bars the
# smallest drive strengths and the cells that scan and gating add later.
set synth_corner SS
# Logic is mapped for 700 ps, which leaves a fifth of the 888.9 ps period to
# wires.
set map_period 700
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set slvt_share_max 0.32

# floorplan
# Sizes in um. Every macro edge that faces rows sits on the 2.16 um grid, which
# is both a row boundary (8 rows) and an M4 track, so the SRAM pins are on track.
set core_width 296.352
set core_height 237.06
set core_margin 2.16
set macro_grid 2.16
set macro_grid_x 0.432
set halo 2.16

# Strips outside the bank ring hold the port logic. The pair channel is the
# space between two facing banks, and the stack gap separates macros in a column.
set west_strip 10.8
set south_strip 10.8
set top_strip 6.48
set east_strip_gap 21.6
set pair_channel 12.96
set stack_gap 4.32
set north_pair_inset 12.96

# Banks by place in the ring, listed from the south (columns) and from the
# west (pairs). Each place has one orientation that turns the pins inwards.
set bank_roles {
  west        {12 13 14 15}
  east        {7 6 5 4}
  north_left  {0 2}
  north_right {1 3}
  south_left  {11 9}
  south_right {10 8}
}
set bank_orient {west MY east R0 north_left MY north_right R0 south_left MY south_right R0}

set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_sides {
  west  {pix_*}
  north {site_*}
  east  {res_*}
  south {ring_* dbg_* clk rst_n scan_* test_mode}
}
set pin_south_west_end {ring_din ring_stb_in}
set pin_south_east_end {ring_dout ring_stb_out}
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# Sizes follow the drop budget of the floorplan notes (section Power grid).
# The rail vias stand one a rail pitch: a full array along every rail gave the
# detailed router about 4.8 million fixed cuts and most of its memory.
# M8 and M9 are capped at 2 um wide by the kit, so the top straps get denser
# instead, and the offset puts two straps of each net under every bump pad.
set rail_width 0.018
set rail_pitch 0.54
set rail_via_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 21.6
set top_width 1.8
set top_spacing 3.6
set top_pitch 10.8
set top_offset 2.9

# The floorplan check holds the core to its start utilization, synthesized
# cells and macros over the core area, within half a point.
set start_utilization 0.56
set start_utilization_tolerance 0.005

# placement
set place_density 0.62
set place_setup_margin 0
set place_repair_iterations 1000
set utilization_range {0.45 0.70}

# scan
set scan_chains 16
set ring_chain 15

# macro groups
# Each group is found by master and by a pattern on the instance name, whose
# first capture is the index within the group.
set macro_groups {
  bank    {fakeram_256x64  {^bank\\?\[(\d+)\\?\]\.}}
  site    {fakeram_256x64  {^u_site_load\.u_sram_(\d+)\.}}
  map     {fakeram_256x128 {^u_stats\.u_map_(\d+)\.}}
  profile {fakeram7_64x256 {^u_profile\.u_prof_(\d+)\.}}
}
set macro_counts {bank 16 site 4 map 2 profile 2}

# Every stage reads the shared procedures with its settings.
source [file join [file dirname [file normalize [info script]]] helpers.tcl]
