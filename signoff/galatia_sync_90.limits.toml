# Galatia-SYNC sign-off limits of the 90 MHz grade, from the specification
# The grade runs core_clk at 90 MHz. Every other clock, budget and target is the
# specification's for the block as first released.

kind = "block"
kit = "sky130hd"

# planned 37,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 74000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, power grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# The specification takes 8 mW per ring SRAM and 12 mW per pilot SRAM. All six are one macro type,
# and the figure is given per type, so every copy counts at 12 mW and the drop is an upper bound.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 12

# clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 37.037
# 3% of 37.037 ns is 1.11111 ns, so 1.111 ns would lie under it: rounded up to the picosecond
uncertainty_ns = [0.05, 1.112]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# front-end samples, west edge
[[timing.port]]
name = ["fe_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 11.2]

# FFT/equalizer interface, east edge: bins in, channel estimates out
# These delays are the neighbor's own logic and wire, which do not scale with the grade.
[[timing.port]]
name = ["bin_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 7.9]

[[timing.port]]
name = ["est_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 7.9]

# time samples to the FFT, east edge
[[timing.port]]
name = ["fft_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 5.5]

# register port, south edge: 40% of its period
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan, south edge: 40% of its period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput: one symbol's 4,096 bins in about 4,200 core_clk cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 4200

# the equalizer's fixed alignment delay
[[goal]]
figure = "bench_estimate_latency_cycles"
max = 29

# outline at RTL freeze: the frozen RTL's synthesized cells and the six SRAMs at 46% of the core,
# 1.4 tall to 1 wide (core 1,805.50 x 2,526.88 um, die 1,825.74 x 2,547.88 um)
[[goal]]
figure = "die_area_um2"
min = 4605000
max = 4652000
