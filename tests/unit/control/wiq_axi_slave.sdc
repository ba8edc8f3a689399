# units: ps and fF

# ctl_clk, and core_clk as a virtual clock with its edges on ctl_clk edges and between them
create_clock -name ctl_clk -period 1777.8 [get_ports clk]
create_clock -name core_clk -period 888.9
set_clock_uncertainty -setup 40 [get_clocks ctl_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks {ctl_clk core_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# axi4-lite
set_input_delay -clock ctl_clk 980 [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_output_delay -clock ctl_clk 980 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

# own reset synchronizer
set_input_delay -clock ctl_clk 100 [get_ports {arst_n srst_n}]

# register file and core reset synchronizer, registers on core_clk
set_input_delay -clock core_clk 100 [get_ports {core_arst_n core_srst_n ack ack_rdata* ack_error}]
set_output_delay -clock core_clk 250 [get_ports {req req_write req_addr* req_wdata* req_wstrb*}]

# core_arst_n rises only while the ctl_clk copy of core_srst_n is low, so its rise
# never reaches the ready ports, and its fall is the asynchronous reset assertion
set_false_path -from [get_ports core_arst_n] -to [get_ports {s_axi_awready s_axi_wready s_axi_arready}]
