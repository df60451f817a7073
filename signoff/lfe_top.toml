include = "signoff/lfe_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lfe_top/lfe_top.v"
def = "build/flow/lfe_top/6_final.def"
gds = "build/flow/lfe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfe_top.shift.sdc"]

[[macro]]
name = "lfe_slice"
lef = "build/flow/lfe_slice/lfe_slice.lef"
gds = "build/flow/lfe_slice/6_final.gds"
lib = { slow = "build/flow/lfe_slice/lfe_slice_slow.lib", typical = "build/flow/lfe_slice/lfe_slice_typical.lib", fast = "build/flow/lfe_slice/lfe_slice_fast.lib" }

[[macro]]
name = "lfe_route_map"
lef = "build/flow/lfe_route_map/lfe_route_map.lef"
gds = "build/flow/lfe_route_map/6_final.gds"
lib = { slow = "build/flow/lfe_route_map/lfe_route_map_slow.lib", typical = "build/flow/lfe_route_map/lfe_route_map_typical.lib", fast = "build/flow/lfe_route_map/lfe_route_map_fast.lib" }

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
reason = "scan flops replace plain ones after the floorplan and the chains are stitched by location after global placement; the RTL ties the top's own scan_out bits low"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_link_capture.link_down_q"]
reason = "link-down levels captured on ref_clk enter a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_capture.capture_valid"]
stages = 3
reason = "the capture valid flag is synchronized one stage deeper than the levels, so the fabric side compares levels only once they have settled"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer in every domain it reaches. In clk the reference reset synchronizer's output also asserts the link-state hold, which passes a two-stage synchronizer (u_link_state.u_hold_sync) before it gates the 192 link levels, the pending set and the replan request, so all of them see an assertion at the same edge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] tells a transfer from IDLE and BUSY"
