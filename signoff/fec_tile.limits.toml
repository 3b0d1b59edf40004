# Missinaibi-FEC trellis-decoder array: limits of the partition fec_tile
kind = "block"
kit = "asap7"

# Twice the estimate of 27,000 cells for one partition
cells = 54000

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

# The partition's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power estimates of the specification
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x256 = 3.0 }

# Outline frozen at RTL freeze: 148.932 x 113.94 um for 54% partition utilization
[[goal]]
figure = "die_area_um2"
max = 16970
