# units: ps and fF

# core_clk
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ctl_clk, divided by two at the top from the same source
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_ports ctl_clk]
set_clock_uncertainty -setup 40 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# forwarded lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_fclk$lane -period 2034.5 [get_ports rx_fclk$lane]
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

# scan is off in this mode. The flow leaves scan_en free, so that the chain
# inputs get hold repair, and then gives it the whole period, since it only
# switches between shift cycles at 10 ns.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # scan_en is held low in the functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# west, receive lanes: center-aligned ddr, 330 ps valid either side of each edge in a 1017 ps bit
foreach lane {0 1 2 3} {
  set pins [get_ports [list rx_data${lane}* rx_frame$lane]]
  set_input_delay -clock rx_fclk$lane -max 687 $pins
  set_input_delay -clock rx_fclk$lane -min 330 $pins
  set_input_delay -clock rx_fclk$lane -clock_fall -add_delay -max 687 $pins
  set_input_delay -clock rx_fclk$lane -clock_fall -add_delay -min 330 $pins
}

# south, transmit reference
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports {tx_data* tx_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_data* tx_valid}]

# east, corrected output
set_output_delay {*}$core_outside -max 445 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# north, axi4-lite
set ctl_outside [at_mean_arrival ctl_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$ctl_outside -max 980 $axi_inputs
set_input_delay {*}$ctl_outside -min 0 $axi_inputs
set_output_delay {*}$ctl_outside -max 980 $axi_outputs
set_output_delay {*}$ctl_outside -min 0 $axi_outputs

# scan ports, 40% of their chain's period: chains 0 to 7 on core_clk, 8 on ctl_clk, 9 to 12 on the lanes
set_input_delay {*}$core_outside -max [expr {$scan_en_free ? 0 : 355.6}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
# periods written out, since a generated clock has no period before timing is updated
set chain_periods {888.9 888.9 888.9 888.9 888.9 888.9 888.9 888.9 1777.8 2034.5 2034.5 2034.5 2034.5}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12} {
  set clock [lindex $chain_clocks $chain]
  set budget [expr {0.4 * [lindex $chain_periods $chain]}]
  set outside [at_mean_arrival $clock]
  # a lane chain starts on its falling-edge flops, so its scan input is
  # launched on the falling edge and keeps the whole period less the budget
  set edge [expr {$chain >= 9 ? "-clock_fall" : ""}]
  set_input_delay {*}$outside {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# the resets assert asynchronously and release through a synchronizer in each domain,
# so they are bounded to one core_clk period
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
# and have no hold check, for the same reason
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# lane crossings, each lane clock against core_clk, bounded to one core_clk
# period and without hold checks
foreach lane {0 1 2 3} {
  # gray write pointer, lock and event toggles and reset-done into their synchronizers, and the
  # fifo words, which are read only once the synchronized write pointer has passed them
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
  # the same crossings have no hold check, since the receiving side waits for a synchronized pointer
  set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks core_clk]
  # gray read pointer into its synchronizer, and the lane hold into the asynchronous clear of the lane reset synchronizer
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
  # the same crossings have no hold check, since each lands on a synchronizer or an asynchronous clear
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$lane]
}
