# The mode comes from sign-off (func or shift). The flow reads this file with
# no mode and then leaves scan_en free, so that shift paths get hold repair
# as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "ppmrx.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set slot_period 40.0
} else {
  set slot_period 12.8
}
set reg_period 40.0
create_clock -name slot_clk -period $slot_period [get_ports slot_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# Functional use holds both test inputs low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# test_mode is static in the flow too. Left free, its reg_clk input delay
# meets the one-period bound on the crossing through the reset bypass, a
# path that no mode has, and repair chased a 7 ns miss on it.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}
# Shift runs with the reset synchronisers bypassed, as the tester drives them.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The run-time Liberty copy drops the SRAMs' 0.04 ns limit on their address
# and mask inputs, which no driver meets. This design limit holds those
# pins instead, and every other net with it.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set slot_outside [at_mean_arrival slot_clk]
set reg_outside [at_mean_arrival reg_clk]

# Slot side
set slot_inputs [get_ports {ap*_count[*] ap*_valid slot_sync}]
set decoded_outputs [get_ports {dec_data[*] dec_valid dec_start}]
if {$mode eq "shift"} {
  set slot_in_max [expr {0.4 * $slot_period}]
  set decoded_max [expr {0.4 * $slot_period}]
} else {
  set slot_in_max 5.1
  set decoded_max 5.8
}
set_input_delay {*}$slot_outside -max $slot_in_max $slot_inputs
set_input_delay {*}$slot_outside -min 0.0 $slot_inputs
set_input_delay {*}$slot_outside -max $decoded_max [get_ports dec_ready]
set_input_delay {*}$slot_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$slot_outside -max $decoded_max $decoded_outputs
set_output_delay {*}$slot_outside -min 0.0 $decoded_outputs

# Register port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
if {$mode eq "shift"} {
  set csr_max [expr {0.4 * $reg_period}]
} else {
  set csr_max 18.0
}
set_input_delay {*}$reg_outside -max $csr_max $csr_inputs
set_input_delay {*}$reg_outside -min 0.0 $csr_inputs
set_output_delay {*}$reg_outside -max $csr_max $csr_outputs
set_output_delay {*}$reg_outside -min 0.0 $csr_outputs

# Scan and test
# Chains 0 to 6 shift on slot_clk and chain 7 on reg_clk. scan_en and
# test_mode count from slot_clk alone and reach the reg_clk registers as a
# crossing. Counted from reg_clk as well, their 16 ns budget ran into the
# 12.8 ns crossing bound at every slot_clk register.
set slot_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set slot_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$slot_outside -max [expr {0.4 * $slot_period}] [concat $slot_scan_in $test_inputs]
set_input_delay {*}$slot_outside -min 0.0 [concat $slot_scan_in $test_inputs]
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$slot_outside -max [expr {0.4 * $slot_period}] $slot_scan_out
set_output_delay {*}$slot_outside -min 0.0 $slot_scan_out
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSING
# The register port crosses by a four-phase handshake through two-flop
# synchronisers, with held address, data and read words as qualified data.
# Every crossing path gets one slot period, which is less than the two
# synchroniser stages give the held words, and no hold check, since the
# clocks have no phase relation.
if {$mode eq "shift"} {
  # The tester drives both clocks at 40 ns in step, so a test input timed
  # from slot_clk reaches the reg_clk registers in one shift period. The
  # bound holds between registers only, since the 16 ns input budget alone
  # exceeds it.
  set slot_side [all_registers -clock slot_clk]
  set reg_side [all_registers -clock reg_clk]
} else {
  set slot_side [get_clocks slot_clk]
  set reg_side [get_clocks reg_clk]
}
set_max_delay 12.8 -ignore_clock_latency -from $reg_side -to $slot_side
set_max_delay 12.8 -ignore_clock_latency -from $slot_side -to $reg_side
set_false_path -hold -from $reg_side -to $slot_side
set_false_path -hold -from $slot_side -to $reg_side

# The flow times scan_en at the functional period from the slot_clk mean
# arrival, which lies about 5 ns after the reg_clk registers' clock, so its
# 119 reg_clk loads cannot meet the crossing bound there. Sign-off times
# them in mode shift, where both clocks run at 40 ns in step.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# RESETS
# Both resets assert asynchronously and are released through synchronisers,
# so they carry no input delay. One slot period bounds every path from them,
# and they have no hold check.
set reset_inputs [get_ports {slot_rst_n reg_rst_n}]
set_max_delay 12.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
