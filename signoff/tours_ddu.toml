# Top-level sign-off configuration

include = "signoff/tours_ddu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/tours_ddu/synth/tours_ddu.v"
def = "build/flow/tours_ddu/results/ihp-sg13g2/tours_ddu/base/6_final.def"
gds = "build/flow/tours_ddu/results/ihp-sg13g2/tours_ddu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tours_ddu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tours_ddu.shift.sdc"]

# Test ports: a share of core_clk in the functional mode, and of scan_clk in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The hardened lane, from its own layout run
[[macro]]
name = "ddu_lane"
lef = "build/flow/ddu_lane/abstract/ddu_lane.lef"
gds = "build/flow/ddu_lane/results/ihp-sg13g2/ddu_lane/base/6_final.gds"
lib = { slow = "build/flow/ddu_lane/abstract/ddu_lane_slow.lib", typical = "build/flow/ddu_lane/abstract/ddu_lane_typ.lib", fast = "build/flow/ddu_lane/abstract/ddu_lane_fast.lib" }

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
