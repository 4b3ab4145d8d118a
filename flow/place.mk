# PLACEMENT
export PADDING_TCL = $(PROJECT_ROOT)/flow/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/pre_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PADDING_TCL)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export PLACE_DENSITY = 0.60
# Routability mode reverted every one of its iterations without lowering
# the weighted congestion (1.23 to 1.27), and on one clean run it then kept
# global placement past 10,000 iterations at an overflow of 0.31 to 0.35.
export GPL_ROUTABILITY_DRIVEN = 0

# The density penalty grows at most 3% an iteration rather than the stock
# 5%. At 5% the cells overshot (wirelength 5.69e6 um at overflow 0.5, against
# 3.86e6 um at convergence) and were still drawing back at overflow 0.15,
# where global placement diverged in runs route6 to route8.
export MAX_PLACE_STEP_COEF = 1.03

# The stock detailed placement's improve_placement broke the padding of two
# decoder flops (DPL-0011, then DPL-0033) in run cts1.
export ENABLE_DPO = 0

# The stock metrics reports took about six minutes a stage at this size
# (run route1), and every figure we use comes from our own reports.
export SKIP_REPORT_METRICS = 1

# REPAIR MARGINS
# In percent, for the stock repair from placement on and the routing hook's
# pass after the diodes. Sign-off's extraction read six times the slew and
# capacitance misses of the flow's estimate on run route3b.
export SLEW_MARGIN = 40
export CAP_MARGIN = 30
