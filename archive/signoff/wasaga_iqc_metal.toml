include = "signoff/wasaga_iqc.limits.toml"
design = "build/metal/src/design.json"

[[macro]]
name = "fakeram_256x64"

[vars]
spares_dir = "build/spares"
metal_dir = "build/metal"

# revision 0x03: the patched rtl synthesized anew, and the layout of the fix
[files]
synth = "$metal_dir/synth/wasaga_iqc.v"
def = "$metal_dir/final/wasaga_iqc.def"
gds = "$metal_dir/final/wasaga_iqc.gds"

[[mode]]
name = "func"
sdc = ["constraints/wasaga_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wasaga_iqc_shift.sdc"]

# targets of the fix, from its script before the run (make metal-fix): 34
# spares brought into the logic, every input of each on a signal, so no
# tie-high cell gains a connection; a spare on a tie net counts as connected
# already, so none is added. 80 nets touched: 34 new nets between spares, 31
# nets tapped for a new load, 13 tie nets that lose inputs and 2 register data
# nets split in front of their register.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the touched nets alone, with no allowance: every other net is held as
# special wiring while they are routed
[[goal]]
figure = "nets_rerouted"
min = 80
max = 80

# the release 1.3 spare layout as the fix starts from it
[frozen]
start = "$spares_dir/final/wasaga_iqc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "release 1.4 connects spare cells of release 1.3 in the metal and via layers alone: the same cells in the same places, fill included, and no port, pin or clock tree cell changes"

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
