# Top level

export DESIGN_NAME = tours_ddu
export DESIGN_NICKNAME = tours_ddu
export PLATFORM = ihp-sg13g2

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(FLOW_ROOT)/flow/tours_ddu
COMMON_HOOKS := $(FLOW_ROOT)/flow/scripts
LANE_ABSTRACT ?= $(FLOW_ROOT)/build/flow/ddu_lane/abstract

# Netlist and constraints
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))
export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/flow/tours_ddu/synth/tours_ddu.v
export SDC_FILE = $(FLOW_ROOT)/constraints/tours_ddu.func.sdc

# Lanes by their abstract, one timing view a corner
export ADDITIONAL_LEFS = $(LANE_ABSTRACT)/ddu_lane.lef
export ADDITIONAL_SLOW_LIBS = $(LANE_ABSTRACT)/ddu_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_ABSTRACT)/ddu_lane_fast.lib

# Corners
export CORNERS = slow fast
export NUM_CORES ?= 4

# Outline
# Utilization counts the cells of all levels and the 16 macros over the top's core, and must be 56%.
# Cell areas are the synthesized ones, plus the scan flops (14.5 um2 more a flop), plus 15% for the
# clock tree and repair:
#   lane  (338,774 + 2,637 x 14.5) x 1.15 = 433,700 um2, with 381,980 um2 of macros: 815,680 um2
#   top   (660,267 + 6,374 x 14.5) x 1.15 = 865,600 um2
#   all   4 x 815,680 + 865,600 = 4,128,300 um2, over 0.56: a core of 7.37 mm2, 2.715 mm square
# Down the core stand a 20 um margin, four lanes with three 40 um channels, and a 20 um margin, so a
# lane is (2715 - 40 - 120) / 4 = 639 um high (169 rows, 638.82 um). Across stand a 20 um margin, the
# lane, a 40 um channel and the top's column. With lanes and column at the same utilization (60%) the
# column is 531 um wide and a lane 2124.48 um. The die adds 35 um on each side for the supply ring.
export DIE_AREA = 0 0 2785.44 2785.86
export CORE_AREA = 35.04 34.02 2750.40 2751.84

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
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_HOOKS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 12

# Later stages
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
