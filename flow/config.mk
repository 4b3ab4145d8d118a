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

# LAYOUT STAGES
# Each stage's settings sit in a file of their own, so that a change reruns
# the flow from that stage only (see the Makefile's content stamps).
include $(PROJECT_ROOT)/flow/floorplan.mk
include $(PROJECT_ROOT)/flow/place.mk
include $(PROJECT_ROOT)/flow/cts.mk
include $(PROJECT_ROOT)/flow/route.mk
