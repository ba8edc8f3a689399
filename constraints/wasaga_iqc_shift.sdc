# units: ps and fF

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ctl_clk, driven in step with core_clk while shifting
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 1 [get_ports ctl_clk]
set_clock_uncertainty -setup 40 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_fclk$lane -period 10000 [get_ports rx_fclk$lane]
  set_clock_uncertainty -setup 40 [get_clocks rx_fclk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_fclk$lane]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# every flop takes its chain input while shifting
set_case_analysis 1 [get_ports scan_en]
# the tester holds core_clk's domain out of reset while shifting
set_case_analysis 1 [get_ports core_rst_n]
# and ctl_clk's domain as well
set_case_analysis 1 [get_ports ctl_rst_n]

# every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# every budget is 40% of the 10 ns shift period
set budget 4000

# west, receive lanes
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rx_fclk$lane]
  set_input_delay {*}$outside -max $budget [get_ports [list rx_data${lane}* rx_frame$lane]]
  set_input_delay {*}$outside -min 0 [get_ports [list rx_data${lane}* rx_frame$lane]]
}

# south, transmit reference, and east, corrected output
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $budget [get_ports {tx_data* tx_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_data* tx_valid}]
set_output_delay {*}$core_outside -max $budget [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# north, axi4-lite
set ctl_outside [at_mean_arrival ctl_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$ctl_outside -max $budget $axi_inputs
set_input_delay {*}$ctl_outside -min 0 $axi_inputs
set_output_delay {*}$ctl_outside -max $budget $axi_outputs
set_output_delay {*}$ctl_outside -min 0 $axi_outputs

# scan chains: 0 to 7 on core_clk, 8 on ctl_clk, 9 to 12 on the lanes
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} {
  set outside [at_mean_arrival [lindex $chain_clocks $chain]]
  # a lane chain starts on its falling-edge flops, so its scan input is
  # launched on the falling edge and keeps the whole period less the budget
  set edge [expr {$chain >= 9 ? "-clock_fall" : ""}]
  set_input_delay {*}$outside {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# lane crossings keep the bounds of the functional mode
foreach lane {0 1 2 3} {
  # gray write pointer, flags, reset-done and fifo words into core_clk, as in the functional mode
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
  # no hold check on them, since the receiving side waits for a synchronized pointer
  set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
  # gray read pointer and lane hold into the lane domain
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
  # no hold check on them, since each lands on a synchronizer or an asynchronous clear
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
}
