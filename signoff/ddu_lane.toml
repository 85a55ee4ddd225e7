# Lane partition sign-off configuration

include = "signoff/ddu_lane.limits.toml"
design = "designs/ddu_lane.json"

[files]
synth = "build/flow/ddu_lane/synth/ddu_lane.v"
def = "build/flow/ddu_lane/results/ihp-sg13g2/ddu_lane/base/6_final.def"
gds = "build/flow/ddu_lane/results/ihp-sg13g2/ddu_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddu_lane.shift.sdc"]

# Port budgets: the lane's share of each core_clk period, derived from the top's
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20
input_ns = [0.0, 3.7]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "wt_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock branch for half a cycle where a scan chain passes to another branch"

# Outline, frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 2126.395
max = 2126.405

[[goal]]
figure = "die_height_um"
min = 608.575
max = 608.585
