include = "signoff/wasaga_iqc.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth/wasaga_iqc.v"
def = "$flow_dir/final/wasaga_iqc.def"
gds = "$flow_dir/final/wasaga_iqc.gds"

[[mode]]
name = "func"
sdc = ["constraints/wasaga_iqc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wasaga_iqc_shift.sdc"]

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
