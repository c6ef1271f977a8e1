# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "SIGNOFF_MODE is $mode, expected func or shift" }
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCKS
if {$mode eq "shift"} { set clk_period 10000 } else { set clk_period 1000 }
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# TEST CONTROLS
# Scan enable and the reset bypass are 0 in functional operation and 1 in scan shift
if {$mode eq "shift"} { set test_value 1 } else { set test_value 0 }
set_case_analysis $test_value [get_ports scan_en]
# Same for test_mode, which selects the reset pins over their synchronizers
set_case_analysis $test_value [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_rready}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical timing view only, so they get 10% each way at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
if {$mode eq "shift"} {
  set west_budget 4000
  set fabric_budget 4000
  set test_budget 4000
} else {
  set west_budget 400
  set fabric_budget 550
  set test_budget 400
}

# Fingerprint in and verdict out, hash engine
set west_inputs [get_ports {fp_valid fp_tag* fp_hash* res_ready}]
set west_outputs [get_ports {fp_ready res_valid res_tag* res_kind* res_container* res_entry* res_ref_tag*}]
set_input_delay {*}$clk_outside -max $west_budget $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs
set_output_delay {*}$clk_outside -max $west_budget $west_outputs
set_output_delay {*}$clk_outside -min 0 $west_outputs

# AXI4 read, memory fabric
set fabric_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set fabric_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_rready}]
set_input_delay {*}$clk_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$clk_outside -min 0 $fabric_inputs
set_output_delay {*}$clk_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$clk_outside -min 0 $fabric_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan and test, chain 20 on ring_clk and the rest on clk
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$clk_outside -max $test_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $test_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]

# RESETS
if {$mode eq "func"} {
  # Both reset pins are asynchronous and enter two-flop synchronizers, so only their delay to the first stage is bounded.
  # With test_mode at 0 the bypass gate cuts every other path from the pins by constant.
  set first_stages [get_cells {u_reset_sync.meta* u_port_reset_sync.meta* u_ring_reset_sync.meta*}]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $first_stages
  # No hold check on an asynchronous pin, the synchronizer takes either value
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $first_stages
} else {
  # In shift the tester drives the resets with its clocks, and test_mode takes them past the synchronizers to every register
  set_input_delay {*}$clk_outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
}

# CLOCK CROSSINGS
# The ring handshake crosses between clk and ring_clk through two-flop synchronizers, request and acknowledge as levels
# with their data held stable until the level is seen. Only these registers are bounded, to one clk period and with no
# hold check, so that any other path between the two clocks is timed as it stands and shows up.
set ring_request [get_cells {u_ring.req$*}]
set ring_request_data [get_cells {u_ring.req_write$* u_ring.req_addr* u_ring.req_data*}]
set regs_acknowledge [get_cells {u_regs.ack$*}]
set regs_answer [get_cells {u_regs.ack_data* u_regs.ack_error$*}]
set clk_ready [get_cells {clk_domain_ready$*}]
set request_sync [get_cells {u_regs.u_req_sync.meta$*}]
set acknowledge_sync [get_cells {u_ring.u_ack_sync.meta$*}]
set ready_sync [get_cells {u_ring.u_ready_sync.meta$*}]

# ring_clk to clk: the request level into its synchronizer, and the frame it holds into the registers
set_max_delay 1000 -ignore_clock_latency -from $ring_request -to $request_sync
set_max_delay 1000 -ignore_clock_latency -from $ring_request_data -to [get_clocks clk]
set_false_path -hold -from $ring_request -to $request_sync
set_false_path -hold -from $ring_request_data -to [get_clocks clk]

# clk to ring_clk: the acknowledge and the clk domain's reset state into their synchronizers, and the answer
set_max_delay 1000 -ignore_clock_latency -from $regs_acknowledge -to $acknowledge_sync
set_max_delay 1000 -ignore_clock_latency -from $clk_ready -to $ready_sync
set_max_delay 1000 -ignore_clock_latency -from $regs_answer -to [get_clocks ring_clk]
set_false_path -hold -from $regs_acknowledge -to $acknowledge_sync
set_false_path -hold -from $clk_ready -to $ready_sync
set_false_path -hold -from $regs_answer -to [get_clocks ring_clk]
