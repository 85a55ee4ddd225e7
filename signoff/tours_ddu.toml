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

# Scan chains are stitched in the layout flow, which also puts a segment of the top's flops and a lockup
# latch ahead of each lane's scan input; in the functional mode the lane's own scan_en = 0 deselects that
# input at its first flop, so the lanes' scan inputs are compared held at 0
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the main global placement, with the top's segments and lockup latches ahead of the lanes' scan inputs"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of one clock branch for half a cycle where a scan chain passes to another branch"

# Supply from the ring, six points a side on each of its lines, as the chip's grid feeds the block
[power]
sources.VDD = [
    ["TopMetal2", 250.0, 9.52], ["TopMetal2", 680.0, 9.52], ["TopMetal2", 1110.0, 9.52],
    ["TopMetal2", 1540.0, 9.52], ["TopMetal2", 1970.0, 9.52], ["TopMetal2", 2400.0, 9.52],
    ["TopMetal2", 250.0, 2655.38], ["TopMetal2", 680.0, 2655.38], ["TopMetal2", 1110.0, 2655.38],
    ["TopMetal2", 1540.0, 2655.38], ["TopMetal2", 1970.0, 2655.38], ["TopMetal2", 2400.0, 2655.38],
    ["TopMetal1", 10.54, 250.0], ["TopMetal1", 10.54, 680.0], ["TopMetal1", 10.54, 1110.0],
    ["TopMetal1", 10.54, 1540.0], ["TopMetal1", 10.54, 1970.0], ["TopMetal1", 10.54, 2400.0],
    ["TopMetal1", 2655.86, 250.0], ["TopMetal1", 2655.86, 680.0], ["TopMetal1", 2655.86, 1110.0],
    ["TopMetal1", 2655.86, 1540.0], ["TopMetal1", 2655.86, 1970.0], ["TopMetal1", 2655.86, 2400.0],
]
sources.VSS = [
    ["TopMetal2", 250.0, 24.52], ["TopMetal2", 680.0, 24.52], ["TopMetal2", 1110.0, 24.52],
    ["TopMetal2", 1540.0, 24.52], ["TopMetal2", 1970.0, 24.52], ["TopMetal2", 2400.0, 24.52],
    ["TopMetal2", 250.0, 2640.38], ["TopMetal2", 680.0, 2640.38], ["TopMetal2", 1110.0, 2640.38],
    ["TopMetal2", 1540.0, 2640.38], ["TopMetal2", 1970.0, 2640.38], ["TopMetal2", 2400.0, 2640.38],
    ["TopMetal1", 25.54, 250.0], ["TopMetal1", 25.54, 680.0], ["TopMetal1", 25.54, 1110.0],
    ["TopMetal1", 25.54, 1540.0], ["TopMetal1", 25.54, 1970.0], ["TopMetal1", 25.54, 2400.0],
    ["TopMetal1", 2640.86, 250.0], ["TopMetal1", 2640.86, 680.0], ["TopMetal1", 2640.86, 1110.0],
    ["TopMetal1", 2640.86, 1540.0], ["TopMetal1", 2640.86, 1970.0], ["TopMetal1", 2640.86, 2400.0],
]

# Layout rule decks: the extra rules are left out at this size, as at a release
[decks]
extra_rules = false

# Clock-domain crossings of the functional mode
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "a scan output shows the last flop of its chain, and is read only in the shift mode, where every flop runs on scan_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n", "core_rst_n", "out_rst_n"]
reason = "each asynchronous reset port enters its own domain only through that domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.cmd_req", "u_apb.rd_req", "u_core_if.cfg_ack", "u_core_if.cmd_ack", "u_core_if.rd_ack"]
reason = "request and acknowledge levels of the configuration, command and read handshakes between the APB and core domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_merge.write_gray", "u_outfifo.read_gray"]
reason = "Gray-coded write and read pointers of the output FIFO between the core and host-link domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.sts_idle", "u_sched.work_pending", "u_core_if.thr_wait"]
reason = "status levels read over APB: each lane's idle flag, the outstanding write-back work and the lanes' waiting threshold writes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_rst_sync.stage2", "u_core_rst_sync.stage2", "u_out_rst_sync.stage2"]
reason = "a domain's synchronized reset tells the other domains that it is out of reset, through their own two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_held", "u_apb.rd_addr"]
reason = "configuration and read address words that the APB side holds while its request passes the synchronizer; the core side captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_held"]
to = ["u_core_if.cmd_q"]
reason = "command word that the APB side holds while its request passes the synchronizer; only cmd_q takes it, behind a clock gate that the synchronized request alone opens, and the command is decoded from cmd_q"

[[crossing]]
scheme = "qualified"
from = ["u_core_if.rd_data"]
reason = "read data that the core side holds while its acknowledge passes the synchronizer; the APB side captures it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_merge.g_entry[*].word"]
to = ["u_outfifo.out_data"]
reason = "output FIFO words, read by the host-link side only after the write pointer has passed its synchronizer"

# Outline, frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 2666.395
max = 2666.405

[[goal]]
figure = "die_height_um"
min = 2664.895
max = 2664.905
