# Partition fec_tile, release 1.3: spare cells in the routed 1.2 layout
include = "signoff/fec_tile.limits.toml"
name = "fec_tile-eco3"
design = "designs/fec_tile-eco1.json"

[files]
synth = "build/fec_tile-eco2/6_final.v"
def = "build/fec_tile-eco3/6_final.def"
gds = "build/fec_tile-eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement"

# Input bits that the tile never reads
[[allow]]
what = "unread_input"
names = ["sym_data[0]", "sym_data[1]", "sym_data[2]", "sym_data[3]", "sym_data[8]", "sym_data[9]", "sym_data[10]", "sym_data[11]", "sym_data[16]", "sym_data[17]", "sym_data[18]", "sym_data[19]", "sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[32]", "sym_data[33]", "sym_data[34]", "sym_data[35]", "sym_data[40]", "sym_data[41]", "sym_data[42]", "sym_data[43]"]
reason = "each 8-bit symbol is quantized to its upper Q = 4 bits at PM_W = 10 (specification, Symbol quantization), so the lower four bits of every byte of sym_data are not read"

[[allow]]
what = "unread_input"
names = ["ta_nat[0]", "ta_own[0]", "tx_nat[0]"]
reason = "the tile addresses its banks by radix-4 step, two trellis steps to a word, so it takes the word offset from bits 7:1 and bit 0 of these offsets is not read"

# Port budgets against the mean clock arrival, derived in the specification's
# section on partition port budgets. Link inputs leave 690 ps in the tile, and
# link outputs reach their pins 180 ps after the clock.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "link_*_out*"
modes = ["func"]
output_ns = [0.0, 0.898]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# Registered inputs keep 250 ps in the tile
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "tile_index*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "vit_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "ta_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "tb_rd_*"
modes = ["func"]
input_ns = [0.0, 0.828]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# Scan shift from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# Code that no input at the ports can reach
[[coverage.exclude]]
module = "fec_extrinsic"
text = ["if (app_wide > $signed", "else if (app_wide < -$signed"]
reason = "Quantized symbols, Ls and La limited to E bits and start values stored in six bits keep every APP within the bound of the specification's section Normalization bound in turbo mode (306 against 512 at P = 10), so the APP never wraps in P bits"

# The routed 1.2 layout stays as it was, but for the spares and their tie
# cells: no start cell moves and no wire or via of 1.2 changes
[frozen]
start = "build/fec_tile-eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
layers = ["M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V0", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the spare stage adds spare cells and their tie cells in free sites, which the placement and logic items count, and the spare flops and clock gates, whose clock pins are tied low, which the clock tree item counts; it takes out only the fill under them and fills the rest of those sites again, and routes the tie nets on M1 and M2 with every other wire held"

# The planned clusters and their ties, as the spare stage counts them
[[goal]]
figure = "cells_added"
min = 952
max = 952

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The new tie nets, one for each group of each cluster, and no other
[[goal]]
figure = "nets_rerouted"
min = 336
max = 336
