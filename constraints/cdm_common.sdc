# Clocks, ports and crossings of cdm, shared by both modes

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
# The SRAM views are typical only, so their arcs carry twice the cell derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# pixel port
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports {pix_valid pix_last pix_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pix_valid pix_last pix_data[*]}]
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pix_ready]

# site port
set_input_delay {*}$core_edge -max [expr {0.55 * $core_period}] [get_ports {site_valid site_last site_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {site_valid site_last site_data[*]}]
set_output_delay {*}$core_edge -max [expr {0.55 * $core_period}] [get_ports site_ready]
set_output_delay {*}$core_edge -min 0 [get_ports site_ready]

# result port
# res_ready has no port register. It drives the load enable of the result
# register, so its budget is the whole path to those flops.
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_data[*]}]

# debug port
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports {dbg_grant dbg_bank[*] dbg_return dbg_return_bank[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {dbg_grant dbg_bank[*] dbg_return dbg_return_bank[*]}]

# test ports
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports [concat scan_en test_mode $scan_core_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en test_mode $scan_core_in]]
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports $scan_core_out]
set_output_delay {*}$core_edge -min 0 [get_ports $scan_core_out]

# ring ports
# Chain 15 holds the ring flops, so its scan ports go with the ring clock.
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_din ring_stb_in scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_din ring_stb_in scan_in[15]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_dout ring_stb_out scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_dout ring_stb_out scan_out[15]}]

# ring crossings
# The frame is loaded with the request and held while it is high, and the core
# takes it two synchronizer stages after the request. Both need only arrive
# within one core cycle, whatever the clock phases.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_ring.cmd_req* u_ring.cmd_frame*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring.cmd_req* u_ring.cmd_frame*}] -to [get_clocks clk]

# The answer is held while the acknowledge is high, and the ring side loads it
# two synchronizer stages after the acknowledge, so one core cycle is ample.
set_max_delay 888.9 -ignore_clock_latency -from [get_cells {u_cfg.cmd_ack* u_cfg.ans_data* u_cfg.ans_ok*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_cfg.cmd_ack* u_cfg.ans_data* u_cfg.ans_ok*}] -to [get_clocks ring_clk]

# resets
# Both resets are asynchronous at the pins and reach only their synchronizers.
# A bound of one core cycle keeps the assertion and the test bypass timed.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
