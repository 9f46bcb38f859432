set shift_period 10000

# tester shift clock on both clock ports, one clock a port with the same waveform, so that each port's budget
# counts from its own domain's registers
create_clock -name shift_clk -period $shift_period [get_ports clk]
create_clock -name shift_pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {shift_clk shift_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {shift_clk shift_pclk}]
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

# port budgets from the mean register clock arrival of each port's own domain
source /opt/signoff/sdc.tcl
set core [at_mean_arrival shift_clk]
set apb [at_mean_arrival shift_pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] preset_n scan_in[20]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done scan_out[20]}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $apb_inputs $port] < 0} {
    lappend core_inputs $port
  }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $apb_outputs $port] < 0} {
    lappend core_outputs $port
  }
}
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# the clock crossings of the functional mode run between the two shift clocks here, where every flop loads its
# scan input and the synchronizers' data inputs carry nothing, so their hold against the two trees' skew is not checked
set crossing_inputs [get_pins {u_request_sync.stage*/D u_apb_bridge.u_acknowledge_sync.stage*/D
  u_apb_bridge.u_irq_sync.stage*/D u_apb_bridge.u_core_running_sync.stage*/D}]
set_false_path -hold -to $crossing_inputs
# the held registers' cut ends at functional data pins, so that their scan links and a chain's end at scan_out keep
# their hold check (run T21 ended chain 20 on one of them)
set held_registers [get_cells {u_apb_bridge.request_index* u_apb_bridge.request_write* u_apb_bridge.request_data*
  u_core_registers.response_data*}]
set held_ends {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[string match */D [get_full_name $pin]]} {
    lappend held_ends $pin
  }
}
set_false_path -hold -from $held_registers -to $held_ends
