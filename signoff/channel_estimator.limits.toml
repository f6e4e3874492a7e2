# Channel estimator: the specification's limits for sign-off of the block

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 62000

[limits]
# 2% static drop a rail at 1.25 times the workload's power, judged at the workload's power: 2% / 1.25
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
# Peak workload: back-to-back 4096-QAM data symbols from the testbench's sustained run
workload = "test=sustained"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core clock period
max_delay_ns = 8.0

# Core clock, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# APB clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# FFT input, west edge
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Decoder decisions, west edge; the decoder sits across the die
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Equalizer, east edge
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Tone-map generator, south edge
[[timing.port]]
name = ["tm_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# APB, south edge: 40% of the APB period both ways
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in functional mode, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: a symbol at most every 5,200 core cycles, from the sustained run
[[goal]]
figure = "bench_symbol_cycles"
max = 5200

# Update, commit and export finish within 2,200 cycles of a symbol's last decision, in every run that reports it
[[goal]]
figure = "bench_max_finish_cycles"
max = 2200

# Outline fixed at RTL freeze: a 4:3 die of 2,499.84 x 1,874.88 um, from 53% utilization of cells and macros over the core
[[goal]]
figure = "die_area_um2"
min = 4686400
max = 4687400
