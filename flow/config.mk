# OpenROAD-flow-scripts configuration of biarritz_seq

# common
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export HOOKS_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = biarritz_seq
export DESIGN_NICKNAME = biarritz_seq
export PLATFORM = ihp-sg13g2

# Runs repeat exactly only with a fixed thread count.
export NUM_CORES = 15

# Stage reports come from flow/report_stage.tcl instead of the flow's metrics.
export SKIP_REPORT_METRICS = 1

# design
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/biarritz_pkg.sv \
  $(filter-out %/biarritz_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = NUM_ASSOC 16
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# The flow unsets SDC_FILE from the clock tree on, so the hooks read this one.
export BIARRITZ_SDC = $(SDC_FILE)

# SRAM views from flow/setup.sh, in both corners
include $(WORK_HOME)/macros.mk
export CORNERS = slow fast

# synthesis
# Cells are mapped against the slow corner.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8550

# Yosys's own quick area mapping is left out, because it turns the window's
# 64-bit prefix AND and its encoder into ripple chains that the flow's ABC
# mapping keeps (run r15). This costs 18% more logic area in the window.
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(HOOKS_DIR)/floorplan.tcl
export CORE_UTILIZATION_TARGET = 56
export CORE_ASPECT_TARGET = 1.6

# outline fixed at RTL freeze (b846ca0), 56% of the area measured then
export BIARRITZ_CORE_SIZE = 2488.32 1553.58
export MAKE_TRACKS = $(HOOKS_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(HOOKS_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS_DIR)/pins.tcl
export PDN_TCL = $(HOOKS_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/supplies.tcl

# clock tree
# flow/clock_tree.tcl builds both trees and then runs flow/post_cts.tcl, the
# timing repair that the flow's own stage would run.
export HOLD_SLACK_MARGIN = 0.03

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/grt_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# detailed routing
# The flow's router settings and antenna rounds; nothing of the project's
# own runs in the router's session (see flow/eco.tcl).

# repair
# Repair after detailed routing works in point rounds only, each in a session
# of its own on a new extraction (flow/eco.tcl): a buffer beside each driver
# within 7% of a slew or capacitance limit and ahead of each clock pin over
# the slew limit, then each failing setup path's slowest stage sized up and a
# delay ahead of each hold endpoint under 30 ps, all judged on the
# extraction, and in the first round the trunk drivers sized to the routed
# trunk. A round that buffers a clock pin leaves timing to the next. The resizer's round is left out: its
# new buffers were legalized far from their nets among the locked cells and
# took setup from -0.098 to -1.319 ns, and its second round crashed in the
# global router (run r25).
export ECO_ROUNDS = 0
export ECO_POINT_ROUNDS = 4

# fill
# Decap cells go into the row gaps first (flow/decap.tcl, run r35), at each
# spot where their Metal1 keeps the kit's spacing to the neighbours' and the
# router's Metal1, and plain fill takes the rest. Every master of the design
# is clean beside either decap in both row orientations (tests/cases/decap),
# and no Via1 enclosure of run r34 reaches within 0.135 um of a cell's edge.
export PRE_FILLCELL_TCL = $(HOOKS_DIR)/decap.tcl
export BIARRITZ_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
