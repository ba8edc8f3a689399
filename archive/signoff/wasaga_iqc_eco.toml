include = "signoff/wasaga_iqc.limits.toml"
design = "build/eco/src/design.json"

[[macro]]
name = "fakeram_256x64"

[vars]
eco_dir = "build/eco"
flow_dir = "build/flow"

# the patched rtl synthesized anew, and the layout of the ECO
[files]
synth = "$eco_dir/synth/wasaga_iqc.v"
def = "$eco_dir/final/wasaga_iqc.def"
gds = "$eco_dir/final/wasaga_iqc.gds"

[[mode]]
name = "func"
sdc = ["constraints/wasaga_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wasaga_iqc_shift.sdc"]

# targets of the ECO, from the patch before the run: 101 gates at 66
# register inputs, reaching 187 nets (make eco-patch). Repair of the new nets
# may add up to 49 buffers, each splitting one net, which keeps the cells
# within the 150 of the plan.
[[goal]]
figure = "cells_added"
min = 101
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 187
max = 236

# the released layout as the ECO starts from it
[frozen]
start = "$flow_dir/final/wasaga_iqc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 is a functional ECO on the routed database of release 1.1: gates are inserted at the inputs of the changed registers, and no start cell moves or leaves"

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
