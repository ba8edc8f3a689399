include = "signoff/wasaga_iqc.limits.toml"
design = "build/eco/src/design.json"

[[macro]]
name = "fakeram_256x64"

[vars]
eco_dir = "build/eco"
spares_dir = "build/spares"

# the spares drive nothing, so the function is the ECO's: the patched rtl
# synthesized anew, and the layout with its spare cells
[files]
synth = "$eco_dir/synth/wasaga_iqc.v"
def = "$spares_dir/final/wasaga_iqc.def"
gds = "$spares_dir/final/wasaga_iqc.gds"

[[mode]]
name = "func"
sdc = ["constraints/wasaga_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wasaga_iqc_shift.sdc"]

# targets of the spare stage, from its plan before the run (make spares-plan):
# 84 uniform clusters of 16 cells (54 on the grid, 18 along the band's edges,
# 12 in the channels) and 10 mask clusters of 17 cells (5 each in the register
# file and the estimation control), 1,344 + 170 = 1,514 cells, and one tie net
# per cluster, 94 in all. The count of added cells takes only cells on a net,
# so it leaves out the 84 tie-high cells, whose output has no net in the base:
# 84 x 15 + 10 x 17 = 1,430. The placed count holds all 1,514 on top of the
# 54,912 standard cells of release 1.2.
[[goal]]
figure = "cells_added"
min = 1430
max = 1430

[[goal]]
figure = "placed_cells"
min = 56426
max = 56426

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the tie nets alone, with no allowance: every other net is held as special
# wiring while they are routed
[[goal]]
figure = "nets_rerouted"
min = 94
max = 94

# the release 1.2 layout as the spare stage starts from it
[frozen]
start = "$eco_dir/final/wasaga_iqc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.3 adds spare cells and their tie nets to the routed database of release 1.2: the spares are legalized into free sites, and no start cell, port, pin or clock tree cell moves or leaves"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released by a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.write_gray_q", "g_lane[*].u_lane.u_fifo.read_gray_q", "g_lane[*].u_lane.u_capture.locked_q", "g_lane[*].u_lane.u_capture.overflow_q", "g_lane[*].u_lane.u_capture.frame_error_q"]
reason = "Gray pointers, the lock level and the overflow and frame-error toggles of each lane enter two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane.hold_n_q", "g_lane[*].u_lane.reset_done_q"]
modes = ["func"]
reason = "the lane hold clears the lane's reset synchronizer asynchronously, and reset-done returns to core_clk through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_fifo.memory_q"]
to = ["u_scheduler.issue_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the engine answers OKAY or SLVERR only, so the low bit of every response is 0"

[[coverage.exclude]]
module = "wiq_estimation_control"
text = ["default: begin"]
reason = "the sequencer state takes only its six enumerated codes from reset on, so no input reaches the default arm of its case"
