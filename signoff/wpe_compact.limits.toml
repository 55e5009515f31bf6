kind = "block"
kit = "sky130hd"
cells = 72000                      # planned size for the size check: twice the 36,000-instance estimate, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0    # estimate
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0    # estimate

# CLOCKS
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 11.1
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = ["clk_h"]
modes = ["func"]
period_ns = 22.2
uncertainty_ns = [0.05, 0.666]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 44.4
uncertainty_ns = [0.05, 1.332]

[[timing.clock]]
name = ["clk_q_sram"]
modes = ["func"]
period_ns = 44.4
uncertainty_ns = [0.05, 1.332]
optional = true                    # the SRAM pins' divided clock, where clk_q itself is made by gating

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rb_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["trig_in"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_raw_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_coded_samples_per_cycle"
min = 4.0

# OUTLINE
# Compact derivative: 3000.0 x 2000.0 um, 3:2, about 55% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 5999900
max = 6000100
