# Top level

export DESIGN_NAME = tours_ddu
export DESIGN_NICKNAME = tours_ddu
export PLATFORM = ihp-sg13g2

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(FLOW_ROOT)/flow/tours_ddu
COMMON_HOOKS := $(FLOW_ROOT)/flow/scripts
LANE_BUILD ?= $(FLOW_ROOT)/build/flow/ddu_lane
LANE_ABSTRACT := $(LANE_BUILD)/abstract

# Netlist and constraints
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/flow/tours_ddu/synth/tours_ddu.v
export SDC_FILE = $(FLOW_ROOT)/constraints/tours_ddu.func.sdc

# Lanes by their abstract, one timing view a corner
export ADDITIONAL_LEFS = $(LANE_ABSTRACT)/ddu_lane.lef
export ADDITIONAL_SLOW_LIBS = $(LANE_ABSTRACT)/ddu_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_ABSTRACT)/ddu_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(LANE_ABSTRACT)/ddu_lane_typ.lib
export ADDITIONAL_GDS = $(LANE_BUILD)/results/ihp-sg13g2/ddu_lane/base/6_final.gds

# Corners
export CORNERS = slow fast
export NUM_CORES ?= 4

# Outline
# Utilization counts the placed cells of all levels and the 16 macros over the top's core, and must be
# 56%. The outline was derived at the RTL's freeze from the synthesized areas, with the scan flops and
# 12% for the tree and repair, and derived again at release 1.1 from its placed areas (specification,
# Floorplan):
#   lane  405,798 um2 of cells, with 381,980 um2 of macros: 787,778 um2
#   top   620,695 um2
#   all   4 x 787,778 + 620,695 = 3,771,808 um2, over 0.56: a core of 6.735 mm2, 2.595 mm square
# Down the core stand a 20 um margin, four lanes with three 40 um channels, and a 20 um margin, so a
# lane is (2595 - 40 - 120) / 4 = 609 um high (161 rows, 608.58 um), and the core 687 rows. The lanes
# sit on their pins' 0.42 um track grid, so the channels come out at 39.90 um and the margins at
# 20.16 um north and 22.68 um south. Across stand a 20 um margin, the lane, a 40 um channel and the
# top's column: the lane keeps the 2126.40 um of release 1.0 and the column 409.92 um. The die adds
# 35 um on each side for the supply ring.
export DIE_AREA = 0 0 2666.40 2664.90
export CORE_AREA = 35.04 34.02 2631.36 2630.88

# Floorplan
export MAKE_TRACKS = $(COMMON_HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.65
# Constant pins share tie cells, up to the fanout limit, within 40 um
export POST_RESIZE_TCL = $(COMMON_HOOKS)/tie_merge.tcl
export TIE_MAX_LOADS = 8
export TIE_MERGE_DISTANCE = 40
# The top's chains are stitched after the main placement, so that they pull no unit away from where its
# function places it, and each chain takes the flops of one clock net in a row, so that its neighbours
# share their clock but where one net ends (run record "Release 1.4": stitched after the first
# placement, the chains held its arrangement and moved the APB registers 600 um from their ports;
# ordered along the curve alone, they took 520 hold cells at scan data pins)
export POST_GLOBAL_PLACE_TCL = $(COMMON_HOOKS)/scan_stitch.tcl
export SCAN_ORDER_BY_CLOCK_NET = 1
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
# The top's own flops fill four chains of their own on scan_in[15:12] and a segment ahead of each lane
# chain, so that every one of the block's 16 chains holds about a 16th of its scan flops (specification,
# Scan). The segments are the ungated core_clk flops of the lane's own write-back queue and candidate
# FIFO, which stand opposite the lane, nearest each of its pins; the lane's chain lengths come from the
# lane's own stitching report.
export SCAN_CHAINS = 4
export SCAN_BRANCH_GATES = u_solver_gate.u_cell
export SCAN_FIRST_PORT = 12
export SCAN_PARTITION_MASTER = ddu_lane
export SCAN_SEGMENT_ROOT = u_core_clk_mux.u_cell
export SCAN_SEGMENT_UNITS = g_queue[%d]. g_cand[%d].
export SCAN_PARTITION_CHAINS = $(LANE_BUILD)/reports/ihp-sg13g2/ddu_lane/base/scan_chains.txt

# Clock tree
# The trunk is built by script ahead of the tree builder, which then builds the top's own trees below it.
# Liberty's fanout limit of 8 binds the clock pins too. CTS_ARGS replaces the cluster size of the flow,
# so the size is given again there, beside the router's own options from tools/.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
# The top's trees are built to the constraints' clock-path slew limit of 0.20 ns at the slow corner, as
# the lane's (see its config), with no cell above four times the unit drive, balanced within 0.1 ns.
export CTS_MAX_SLEW = 0.20
export CLOCK_DONT_USE = sg13g2_inv_16 sg13g2_buf_16 sg13g2_inv_8 sg13g2_buf_8
export CTS_MAX_SKEW = 0.1
export CTS_SETUP_MARGIN = 0.3
# The builder's aim (9/10 of the limit, 0.18 ns) holds at the register pins only: after it and the
# balancing, the tree nets over 0.17 ns on the estimate are sized up and the tree is balanced again, and
# the shift mode's scan_clk wires to the root muxes, which the builder of the functional clocks does not
# build, are repaired to the same aim in the shift-mode hold step. At 0.18 ns an APB tree net of
# 0.179 ns on the final layout's estimate read 0.244 ns extracted: the router took it 570 um on Metal5
# where the estimate saw some 370 um.
export CLOCK_SLEW_REPAIR_TCL = $(COMMON_HOOKS)/clock_slew_repair.tcl
export MODE_CLOCK_SLEW_REPAIR_TCL = $(COMMON_HOOKS)/clock_slew_repair.tcl
export CLOCK_SLEW_AIM = 0.17
# The APB tree's long branches to the east-edge registers read up to 0.199 ns extracted at that aim (trial
# S4), where every other tree stayed under 0.187 ns; at an aim of 0.16 for all trees the core tree lost its
# balance (a branch 0.3 ns late, skew 0.458 ns). So the APB tree alone is aimed lower.
export CLOCK_SLEW_CLOCK_AIMS = apb_clk 0.155
# The clock nets but the trunk's route on Metal2 to Metal5, as the lane's do (the trunk routing hook
# in tools/ holds them there): over the lanes on TopMetal1 they read up to 1.3 times their estimated
# slew in a trial (0.230 ns extracted on a net estimated at 0.175 ns), where the estimate of the lower
# layers holds. The trunk's nets keep TopMetal1 and TopMetal2.
export CLOCK_ROUTING_LAYERS = Metal2-Metal5
export CLOCK_SLEW_BUFFER = sg13g2_buf_4
# In the same step, delay scan_clk at the APB and host-link muxes until their registers meet the core
# registers' mean arrival in the shift mode, so that the paths between them need no hold cells for it
export SHIFT_BALANCE_TCL = $(COMMON_HOOKS)/shift_clock_balance.tcl
export SHIFT_BALANCE_MUXES = u_apb_clk_mux.u_cell u_out_clk_mux.u_cell
export SHIFT_BALANCE_REFERENCE = u_core_clk_mux.u_cell
export SHIFT_BALANCE_BUFFER = sg13g2_buf_2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
# Repair timing only once the port budgets follow the built tree, in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export REGIONAL_CLOCK_GATE = u_solver_gate.u_cell
export REGIONAL_CLOCK_NET = clock_top_root
export CLOCK_TRUNK_BALANCE_TCL = $(TOP_FLOW)/trunk_balance.tcl
export LANE_CLOCK_REPORT = $(LANE_BUILD)/reports/ihp-sg13g2/ddu_lane/base/6_final_clock.txt
export CLOCK_CELLS_TCL = $(COMMON_HOOKS)/clock_cells.tcl
# Local gates at their registers (every register within 300 um of its group's centre at the top,
# specification, Clock plan) and the delay behind the solver's gate, as in the lane
export LOCAL_GATES_TCL = $(COMMON_HOOKS)/local_gates.tcl
export LOCAL_GATE_REACH = 300
export LOCAL_GATE_NAME = local_gate_copy
export REGIONAL_GATE_DELAY_TCL = $(COMMON_HOOKS)/regional_gate_delay.tcl
export REGIONAL_GATE_DELAY_BUFFER = sg13g2_buf_2
export POST_CTS_TCL = $(COMMON_HOOKS)/post_cts.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
# The shift mode's hold is repaired after the tree at all three corners. On the routed layout both
# modes are then repaired together at every corner, so that a shift-mode hold buffer cannot take the
# functional setup, with 0.2 ns of setup in hand for sign-off's extraction at maximum RC. A margin of
# 0.25 ns after the tree instead took 5,366 buffers, most of them on scan paths.
export SHIFT_HOLD_CORNERS = slow typ fast
export SHIFT_HOLD_MARGIN = 0.1
export ROUTED_HOLD_MARGIN = 0.03
export ROUTED_SETUP_MARGIN = 0.2

# Routing
# Repair the nets that the mode ports hold constant once more after global routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_HOOKS)/case_net_repair.tcl
export CASE_REPAIR_PORTS = scan_mode scan_en
export CASE_REPAIR_SLEW_MARGIN = 40
export CASE_REPAIR_WIRE_UM = 300
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl

# Finishing
# Fill without decap cells, which break Metal1 spacing (M1.b) beside the cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(COMMON_HOOKS)/final_slack.tcl
