kind = "block"
kit = "sky130hd"
cells = 38000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 12.8

[[timing.clock]]
name = "slot_clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = ["ap*", "slot_sync"]
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_iteration_cycles"
max = 1400

[[goal]]
figure = "bench_iterations"
min = 6

[[goal]]
figure = "die_area_um2"
max = 5750000
