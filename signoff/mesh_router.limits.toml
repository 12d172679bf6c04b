kind = "block"
kit = "sky130hd"
cells = 76000

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.6
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = ["north_*", "east_*", "south_*", "west_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[goal]]
figure = "bench_output_gbps"
min = 4.375

[[goal]]
figure = "bench_head_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 2902000
