# Lane partition

export DESIGN_NAME = ddu_lane
export DESIGN_NICKNAME = ddu_lane
export PLATFORM = ihp-sg13g2

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(FLOW_ROOT)/flow/ddu_lane
COMMON_HOOKS := $(FLOW_ROOT)/flow/scripts

# Netlist and constraints
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/flow/ddu_lane/synth/ddu_lane.v
export SDC_FILE = $(FLOW_ROOT)/constraints/ddu_lane.func.sdc

# Macros of the kit
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export NUM_CORES ?= 4

# Outline
# The lane takes the size that the top's outline leaves for each of its four lanes (see the top's
# config): 2126.40 um by 608.58 um, 2215 pairs of sites by 161 rows, so that mid-x lies on a track. The
# core keeps one row and ten sites off the edges, which hold the pins.
export DIE_AREA = 0 0 2126.40 608.58
export CORE_AREA = 4.8 3.78 2121.60 604.80

# Floorplan
export MAKE_TRACKS = $(COMMON_HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 12 12
export TAPCELL_TCL = $(LANE_FLOW)/rows.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Buffer each port but the clock at its pin before global placement, in place of the flow's port buffers
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(COMMON_HOOKS)/port_buffers.tcl
export PORT_INPUT_BUFFER = sg13g2_buf_2
export PORT_OUTPUT_BUFFER = sg13g2_buf_2
export PORT_BUFFER_SKIP = core_clk
# Constant pins share tie cells, up to the fanout limit, within 40 um
export POST_RESIZE_TCL = $(COMMON_HOOKS)/tie_merge.tcl
export TIE_MAX_LOADS = 8
export TIE_MERGE_DISTANCE = 40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_HOOKS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export SCAN_CHAINS = 3
export SCAN_BRANCH_GATES = u_gate.u_cell

# Clock tree
# Liberty's fanout limit of 8 binds the clock pins too. CTS_ARGS replaces the cluster size of the
# flow, so the size is given again there, beside the router's own options from tools/.
export CTS_CLUSTER_SIZE = 8
# The tree is built to the constraints' clock-path slew limit of 0.20 ns at the slow corner, which the
# builder reads as its limit at the register pins and aims under (9/10 of it with the kit's extraction
# rules as the wire model, tools/), and uses no cell above four times the unit drive (CLOCK_DONT_USE), so
# that it drives its loads with small cells. It balances without trading skew for the data paths, within
# 0.1 ns; the repair after the tree keeps 0.3 ns of setup in hand for what routing and sign-off add.
export CTS_MAX_SLEW = 0.20
export CLOCK_DONT_USE = sg13g2_inv_16 sg13g2_buf_16 sg13g2_inv_8 sg13g2_buf_8
export CTS_MAX_SKEW = 0.1
export CTS_SETUP_MARGIN = 0.3
# The builder's aim (9/10 of the limit, 0.18 ns) holds at the register pins only: after it and the
# balancing, the tree nets over 0.17 ns on the estimate, which end at clock gates, are sized up and the
# tree is balanced again. The lane's nets lengthen after the tree step as the repairs' cells are
# legalized among them: at 0.18 ns one net read 0.182 ns on the final layout's estimate and 0.202 ns
# extracted. An aim of 0.16 ns sized 33 cells high in the tree and the skew rose to 0.38 ns.
export CLOCK_SLEW_REPAIR_TCL = $(COMMON_HOOKS)/clock_slew_repair.tcl
export CLOCK_SLEW_AIM = 0.17
export CLOCK_SLEW_BUFFER = sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
# Repair timing only once the port budgets follow the built tree, in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export REGIONAL_CLOCK_GATE = u_gate.u_cell
export PRE_CTS_TCL = $(COMMON_HOOKS)/clock_cells.tcl
# Every register of a local gate within 100 um of its group's centre (specification, Clock plan)
export LOCAL_GATES_TCL = $(COMMON_HOOKS)/local_gates.tcl
export LOCAL_GATE_REACH = 100
export LOCAL_GATE_NAME = local_gate_copy
# Buffers behind the regional gate for the delay that its move to the clock pin takes from the gated branch
export REGIONAL_GATE_DELAY_TCL = $(COMMON_HOOKS)/regional_gate_delay.tcl
export REGIONAL_GATE_DELAY_BUFFER = sg13g2_buf_2
# The repair after the tree gives the clock gates' enables 0.5 ns of setup and 0.1 ns of hold beyond the
# other paths' margins (see post_cts.tcl)
export GATE_ENABLE_CLOCK = core_clk
export GATE_ENABLE_SETUP_MARGIN = 0.5
export GATE_ENABLE_HOLD_MARGIN = 0.1
export POST_CTS_TCL = $(COMMON_HOOKS)/post_cts.tcl
# The tree is built with the clock pin driven by the top's trunk pair buffer (sg13g2_buf_16), as in the
# block, and the lane's clock report gives its insertion with that driver too, which the top balances
# against. The constraints drive every input with sg13g2_buf_2, the specification's outside driver:
# after the tree, the regional gate moves beside the pin and one sg13g2_buf_8 beside the pin and one
# beside the gate take the two branches, so that the pin's net stays short for that driver.
export CLOCK_PORT_DRIVER = sg13g2_buf_16
export CLOCK_PORT_NAMES = core_clk
export CLOCK_PORT_CONSTRAINT_DRIVER = sg13g2_buf_2
export CLOCK_PIN_ROOT_TCL = $(COMMON_HOOKS)/clock_pin_root.tcl
export CLOCK_ROOT_BUFFER = sg13g2_buf_8
export CONSTRAINTS_FILE = $(SDC_FILE)
# Keep 0.1 ns of hold in hand, which the SRAMs' address and data inputs need.
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Repair the nets that the mode ports hold constant once more after global routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_HOOKS)/case_net_repair.tcl
export CASE_REPAIR_PORTS = scan_mode scan_en
export CASE_REPAIR_SLEW_MARGIN = 40
export CASE_REPAIR_WIRE_UM = 300
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl
# The design repair after global routing keeps 10% under each pin's capacitance limit (see that hook)
export ROUTE_CAP_MARGIN = 10

# Finishing
# Fill without decap cells, which break Metal1 spacing (M1.b) beside the cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(COMMON_HOOKS)/final_slack.tcl
