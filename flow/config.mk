ifndef PROJECT_ROOT
  PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BUILD := $(PROJECT_ROOT)/build/flow
SRAM_CHANNEL := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LLR := sky130_sram_1kbyte_1rw1r_8x1024_8
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# DESIGN
export PLATFORM = sky130hd
export DESIGN_NAME = ppmrx
export DESIGN_NICKNAME = ppmrx
export WORK_HOME = $(BUILD)
export FLOW_VARIANT = base
export NUM_CORES = 8

ifeq ($(origin VERILOG_FILES), undefined)
  ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
    export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
  else
    export VERILOG_FILES := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
  endif
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/ppmrx.sdc

# SRAM VIEWS
# Run-time copies made by flow/views.py: antenna gate area on the LEF inputs,
# and the Liberty without the 0.04 ns pin slew limit.
export ADDITIONAL_LEFS = $(BUILD)/views/$(SRAM_CHANNEL).lef $(BUILD)/views/$(SRAM_LLR).lef
export ADDITIONAL_LIBS = $(BUILD)/views/$(SRAM_CHANNEL).lib $(BUILD)/views/$(SRAM_LLR).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_CHANNEL).gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_LLR).gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# The area script maps for delay here, and yosys's own abc pass is skipped.
# Every module is kept. Flattening the small ones (SYNTH_MINIMUM_KEEP_SIZE
# 2000 with yosys's abc) gave 113,122 cells in place of 145,753, but the
# placed worst slack fell from +0.50 ns to -9.2 ns and the recursion loop's
# from +3.3 ns to +0.29 ns (run place4).
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12800

# FLOORPLAN
# Outline, macros, channels, pins and reserved tracks come from flow/floorplan.py.
FLOORPLAN_DIR := $(BUILD)/floorplan
-include $(FLOORPLAN_DIR)/ppmrx_floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/ppmrx_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/post_floorplan.tcl
export PPMRX_MACROS_TCL = $(FLOORPLAN_DIR)/ppmrx_macros.tcl
# Synthesis buffers are removed rather than repaired against wire-load
# timing, which took minutes and gained nothing before placement.
export REMOVE_ABC_BUFFERS = 1
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# PLACEMENT
export PADDING_TCL = $(PROJECT_ROOT)/flow/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(PADDING_TCL)
export PRE_DETAIL_PLACE_TCL = $(PADDING_TCL)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export PLACE_DENSITY = 0.60
# Routability mode reverted every one of its iterations without lowering
# the weighted congestion (1.23 to 1.27), and on one clean run it then kept
# global placement past 10,000 iterations at an overflow of 0.31 to 0.35.
export GPL_ROUTABILITY_DRIVEN = 0

# The stock detailed placement's improve_placement broke the padding of two
# decoder flops (DPL-0011, then DPL-0033) in run cts1.
export ENABLE_DPO = 0

# The stock metrics reports took about six minutes a stage at this size
# (run route1), and every figure we use comes from our own reports.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The five root gates are placed under the slot_clk pin before the tree is
# built, and held there (flow/pre_cts.tcl).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
# The automatic search settled on leaf clusters of 10 sinks within 50 um,
# which gave the decoder subtree about 1,500 leaf buffers. Clusters of 30
# within 100 um gave 700 (run cts1).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 100

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree is built, and timing is repaired in the post-tree
# hook (PPMRX_SDC, since SDC_FILE is unset by then).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export PPMRX_SDC = $(PROJECT_ROOT)/constraints/ppmrx.sdc
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
# Layer adjustments are set before global routing only, since the placer
# reads FASTROUTE_TCL too.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Each antenna round after detailed routing reroutes the design, which is
# estimated at half an hour here. What remains is left to the sign-off
# antenna check and an ECO.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
