# HAND-OFF VIEWS
# One session writes the timing model of one corner, because with several
# corners loaded the fast model takes the slow clock-to-output delays. The
# session for the ss corner also writes the LEF abstract, netlist and SDC.
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
set signoff_out $::env(HANDOFF_SIGNOFF)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]

read_liberty $cell_libs/sky130_fd_sc_hd__$corner_lib.lib
foreach lib [glob $::env(HANDOFF_VIEWS)/*.lib] {
  read_liberty $lib
}
# DATABASE AND PARASITICS
# Sign-off's copy of the final database and its extraction of this corner.
# The copy has the escaped slashes that the tree builder leaves in names
# under kept modules taken out, and the extraction uses its names, while
# the flow's own 6_final.spef left over a thousand nets and pins unmatched
# in run route3b.
read_db $signoff_out/layout/final.odb
set spef $signoff_out/parasitics/$corner_lib.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# CONSTRAINTS
# The model is of the functional mode. The inputs' driving cell is replaced
# by an ideal drive, since the model would otherwise count the buf_4 into
# every arc and the chip adds its own driver.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ppmrx_$corner $output/ppmrx_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/ppmrx.lef
  write_verilog $output/ppmrx.v
  write_sdc -no_timestamp $output/ppmrx_func.sdc
}
