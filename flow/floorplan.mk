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
