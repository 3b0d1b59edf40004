# Partition fec_tile, release 1.1: the extrinsic scale of 11/16 as an ECO on the 1.0 layout
include = "signoff/fec_tile.limits.toml"
name = "fec_tile-eco1"
design = "designs/fec_tile-eco1.json"

[files]
synth = "build/fec_tile-eco1/1_synth.v"
def = "build/fec_tile-eco1/6_final.def"
gds = "build/fec_tile-eco1/6_final.gds"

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

# The 1.0 layout stays as it was, but for the cells of the extrinsic cone
[frozen]
start = "build/fec_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_47689_", "_47694_", "_47695_", "_47696_", "_47731_", "_47732_", "_47733_", "_47734_", "_47735_", "_47736_", "_47737_", "_47738_", "_47739_", "_47740_", "_47741_", "_47742_", "_47743_", "_47744_", "_47745_", "_47746_", "_47747_", "_47748_", "_47749_", "_47750_", "_47751_", "_47752_", "_47753_", "_47754_", "_47755_", "_47756_", "_47757_", "_47758_", "_47759_", "_47760_", "_47761_", "_47762_", "_47763_", "_47764_", "_47765_", "_47766_", "_47767_", "_47768_", "_47769_", "_47770_", "_47771_", "_47772_", "_47773_", "_47774_", "_47775_", "_47776_", "_47777_", "_47778_", "_47780_", "_47781_", "_47782_", "_47783_", "_47784_", "_47785_", "_47786_", "_47787_", "_47788_", "_47789_", "_47790_", "_47791_", "_47808_", "_47809_", "_47810_", "_47811_", "_47812_", "_47813_", "_47814_", "_47823_", "_47824_", "_47825_", "_47826_", "_47827_", "_47828_", "_47829_", "_47830_", "_47839_", "_47840_", "_47841_", "_47842_", "_47843_", "_47844_", "_47845_", "_47846_", "_47897_", "_47898_", "_47899_", "_47900_", "_47901_", "_48177_", "_48178_", "_48179_", "_48180_", "_48181_", "_48182_", "_48183_", "_48184_", "_48185_", "_48186_", "_48187_", "_48188_", "_48189_", "_48190_", "_48191_", "_48192_", "_48193_", "_48195_", "_48196_", "_48197_", "_48198_", "_48199_", "_48200_", "_48201_", "_48202_", "_48203_", "_48204_", "_48205_", "_48206_", "_48207_", "_48208_", "_48209_", "_48210_", "_48211_", "_48212_", "_48213_", "_48214_", "_48216_", "_48217_", "_48218_", "_48219_", "_48220_", "_48221_", "_48222_", "_48223_", "_48224_", "_48859_", "_48860_", "_48861_", "_48862_", "_48863_", "rebuffer1480", "rebuffer2137", "remap4432"]
reason = "the cells listed are the 1.0 cone between the extrinsic unit's level-3 max* results, delayed Ls values and mode bit and its held, pending and sent Le registers, used by nothing else; the ECO stage removes them and places the new cone in free sites"

# The ECO's own targets, from the cone of N = 302 cells that the
# resynthesized netlist gives the 35 registers. Added cells may exceed it by
# half for repair buffers and hold cells, and no more cells are removed than
# the new cone holds. Each added or removed cell changes its own output net
# and shares its inputs, 1.41 nets a cell in the new cone, and the router may
# move as many neighbouring nets again to make way: 2 x (453 + 302) = 1510.
[[goal]]
figure = "cells_added"
max = 453

[[goal]]
figure = "cells_removed"
max = 302

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1510
