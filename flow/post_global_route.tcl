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

# The diodes are legalised without the masters' padding, which left 21
# padded flops with a diode beside them (DPL-0011 in run route3), so the
# design is legalised again and the moved nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
