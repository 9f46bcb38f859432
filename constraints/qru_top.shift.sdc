set shift_period 10000

# tester shift clock on both clock ports
create_clock -name shift_clk -period $shift_period [get_ports {clk pclk}]
set_clock_uncertainty -setup 35 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]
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

# shift: scan enable and test mode are held high by the tester, which also holds the reset synchronizers released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival shift_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 4000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# the clock crossings of the functional mode join one clock here, where every flop loads its scan input and the
# synchronizers' data inputs carry nothing, so their hold against the two trees' skew is not checked
set crossing_inputs [get_pins {u_request_sync.stage*/D u_apb_bridge.u_acknowledge_sync.stage*/D
  u_apb_bridge.u_irq_sync.stage*/D u_apb_bridge.u_core_running_sync.stage*/D}]
set_false_path -hold -to $crossing_inputs
set held_registers [get_cells {u_apb_bridge.request_index* u_apb_bridge.request_write* u_apb_bridge.request_data*
  u_core_registers.response_data*}]
set_false_path -hold -from $held_registers
