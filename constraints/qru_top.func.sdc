set clk_period 1176
set pclk_period 10000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only, so their delays get twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan shift and test mode are off in functional use, which also keeps the clock gates' test enables low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# west row port
set west_inputs [get_ports {row_in_valid row_in_data[*]}]
set_input_delay {*}$core -max 470 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 470 [get_ports row_in_ready]
set_output_delay {*}$core -min 0 [get_ports row_in_ready]

# east row port
set_input_delay {*}$core -max 590 [get_ports row_out_ready]
set_input_delay {*}$core -min 0 [get_ports row_out_ready]
set east_outputs [get_ports {row_out_valid row_out_data[*]}]
set_output_delay {*}$core -max 590 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan and test, chain 20 in the apb logic
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

# resets: each synchronizer asserts asynchronously and releases through two flops, so only its recovery is bounded
set core_reset_pins [get_pins {u_core_reset_sync.stage*/RESETN u_core_reset_sync.reset_n*/RESETN}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins
set apb_reset_pins [get_pins {u_apb_reset_sync.stage*/RESETN u_apb_reset_sync.reset_n*/RESETN}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports preset_n] -to $apb_reset_pins
set_false_path -hold -from [get_ports preset_n] -to $apb_reset_pins

# four-phase request into clk and acknowledge back into pclk, each through a two-flop synchronizer
set request_stage [get_pins {u_request_sync.stage*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $request_stage
set_false_path -hold -from [get_clocks pclk] -to $request_stage
set acknowledge_stage [get_pins {u_apb_bridge.u_acknowledge_sync.stage*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_stage

# apb index, direction and write data are held while the request is up and read only behind its synchronizer
set held_request [get_cells {u_apb_bridge.request_index* u_apb_bridge.request_write* u_apb_bridge.request_data*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# read data is held while the acknowledge is up and sampled only behind its synchronizer
set held_response [get_cells {u_core_registers.response_data*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_response -to [get_clocks pclk]
set_false_path -hold -from $held_response -to [get_clocks pclk]

# interrupt level and core running status, each into its own synchronizer
set status_stages [get_pins {u_apb_bridge.u_irq_sync.stage*/D u_apb_bridge.u_core_running_sync.stage*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_stages
set_false_path -hold -from [get_clocks clk] -to $status_stages
