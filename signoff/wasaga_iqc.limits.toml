# Wasaga-IQC, receive IQ-mismatch and image corrector, one level (wasaga_iqc).
# Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF. Modes: func, shift.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.8889              # every crossing and asynchronous input, one core_clk period

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.7778                 # core_clk divided by two at the top
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "rx_fclk*"
modes = ["func"]
period_ns = 2.0345                 # 491.52 MHz, data on both edges
uncertainty_ns = [0.010, 0.040]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["ctl_clk", "rx_fclk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# west, receive lanes: center-aligned DDR, valid 330 ps either side of each edge in a 1,017 ps bit
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [0.330, 0.687]
both_edges = true
against = "pin"

# south, transmit reference on core_clk
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# east, corrected output on core_clk
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# north, AXI4-Lite on ctl_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

# scan ports, from the chip's test controller
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"                   # M8 and M9 belong to the chip's grid
top_supply_layer = "M7"

[power]
corner = "SS"                      # the targets' corner, 0.63 V 100 C
macro_mw.fakeram_256x64 = 4.0      # every SRAM counted as active

# FIGURE update_cycles: captured block to live coefficients, in every run that updates
[[goal]]
figure = "bench_max_update_cycles"
max = 13999                        # under 14,000 cycles

# FIGURE corrector_msps: output samples per microsecond with the lanes saturated
[[goal]]
figure = "bench_min_corrector_msps"
min = 983.04

# outline frozen at the RTL freeze of release 1.1 from 56% utilization: die 216.162 x 146.88 um
[[goal]]
figure = "die_area_um2"
max = 31750
