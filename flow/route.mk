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
# Route7's markers fell to 215 by the 13th pass and rose to 276 by the 64th.
# What is left after this count goes to the ECO.
export DETAILED_ROUTE_END_ITERATION = 24

# ECO AFTER ROUTING
# Past this pass count the ECO's router only shuffles what it cannot fix.
export ECO_ROUTE_ITERATIONS = 20
