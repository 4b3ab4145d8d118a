# PORT BUDGETS AT GLOBAL ROUTING
# The port delays were set from the tree's latency with placement
# parasitics. Global routing moves the registers' mean arrival, and in run
# route3 the slot input registers then missed hold by 0.19 ns at ss in both
# modes, so the SDC is read again here and hold is repaired before the
# antenna repair.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(PPMRX_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# ANTENNAS
# The SRAM views from flow/views.py carry a gate area on every input, so
# that nets into the macros are judged too. A ratio margin of 30% leaves room
# for the detours of detailed routing. This replaces the stock repair
# (MAX_REPAIR_ANTENNAS_ITER_GRT is left empty).
repair_antennas -iterations 5 -ratio_margin 30

# SLEW AND CAPACITANCE AFTER THE DIODES
# The diodes load nets that the stock repair had already passed, and in run
# route7 sign-off read 1,320 pins over the 0.75 ns slew limit at ss, nearly
# all on nets with diodes (the reset synchronisers' inputs among them, at
# 1.743 ns). Repair runs again with the diodes in place, with margins for
# the gap between these estimates and sign-off's extraction.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# The diodes and buffers are legalised without the masters' padding, which
# left 21 padded flops with a diode beside them (DPL-0011 in run route3), so
# the design is legalised again and the moved nets routed again.
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
