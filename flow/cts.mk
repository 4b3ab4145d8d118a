# DETAILED PLACEMENT
# Resizing and detailed placement run in the tree stage (Makefile), so the
# detailed placement hook is set here and replaces place.mk's: it sources
# the padding and releases the root gates that global placement held.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/pre_detail_place.tcl

# CLOCK TREE
# The five root gates are placed under the slot_clk pin before the tree is
# built, and held there (flow/pre_cts.tcl).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
# The automatic search settled on leaf clusters of 10 sinks within 50 um,
# which gave the decoder subtree about 1,500 leaf buffers. Clusters of 30
# within 100 um gave 700 (run cts1), but with placement parasitics 193
# register clock pins on full clusters then saw more than the 0.15 ns of
# slew allowed at typical. Clusters of 24 keep them under it (run cts2).
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 100

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again once the tree is built, and timing is repaired in the post-tree
# hook (PPMRX_SDC, since SDC_FILE is unset by then).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export PPMRX_SDC = $(PROJECT_ROOT)/constraints/ppmrx.sdc
export HOLD_SLACK_MARGIN = 0.05
