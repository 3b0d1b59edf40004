# Missinaibi-FEC trellis-decoder array: limits of the top level fec_array
kind = "block"
kit = "asap7"

# Twice the estimate of 13,000 cells for the top's own logic
cells = 26000

# One clock, 900 MHz in func mode and 100 MHz in shift mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# The demapper is adjacent, so inputs keep 400 ps and outputs 450 ps in func mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# Scan shift at 100 MHz from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# The top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# The top owns M6 and M7 for the clock H-tree, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput of the testbench's workload run
[[goal]]
figure = "bench_viterbi_bits_per_cycle"
min = 1.9

[[goal]]
figure = "bench_turbo_app_per_cycle"
min = 7.5

# Outline frozen at RTL freeze: 309.87 x 258.636 um, four tiles at 54% utilization with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 80144
