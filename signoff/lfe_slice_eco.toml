include = "signoff/lfe_slice.limits.toml"
name = "lfe_slice_eco"
design = "designs/lfe_slice_eco.json"

[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/lfe_slice_eco/lfe_slice.v"
def = "$flow/lfe_slice_eco/6_final.def"
gds = "$flow/lfe_slice_eco/6_final.gds"

# The ECO adds its cells beside R and reroutes their nets, so the base stays as it was but for
# what the patch itself changes.
[frozen]
start = "$flow/lfe_slice_eco/base.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_read.r_mask*", "u_read.r_stale", "_36945_"]
reason = "The ECO changes the next state of r_mask and r_stale, so the logic of those registers differs from the base's. _36945_ drove the data input of r_stale, which the ECO holds low, and is swept as dead logic."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/lfe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfe_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched by location after global placement; the RTL ties scan_out low"

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "plan_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "route_hold"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sweep_done"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "enq_quiet"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "drained"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
