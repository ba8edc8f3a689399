# units: ps and fF

# core_clk
create_clock -name core_clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every pin is a register of a neighbour, in the core domain or on a ctl_clk edge that falls on a core_clk edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk 100 [get_ports {srst_n req req_write req_addr* req_wdata* req_wstrb*}]
set_input_delay -clock core_clk 100 [get_ports {lane_ready* lane_locked* lane_overflow_event* lane_frame_error_event* est_status* coef_all*}]

# outputs leave 300 ps for the logic that takes them in the corrector, the estimation loop and the lanes
set_output_delay -clock core_clk 300 [all_outputs]
