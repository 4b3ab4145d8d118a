# ANTENNAS
# The SRAM views from flow/views.py carry a gate area on every input, so
# that nets into the macros are judged too. A ratio margin of 30% leaves room
# for the detours of detailed routing. This replaces the stock repair
# (MAX_REPAIR_ANTENNAS_ITER_GRT is left empty).
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
