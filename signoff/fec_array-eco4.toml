# Array fec_array, release 1.4: a zero polynomial 1 rejected, fixed in metal only on the routed 1.3 top
include = "signoff/fec_array.limits.toml"
name = "fec_array-eco4"
design = "designs/fec_array-eco4.json"

[files]
synth = "build/fec_array-eco4/1_synth.v"
def = "build/fec_array-eco4/6_final.def"
gds = "build/fec_array-eco4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_array.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# The partition of 1.3, unchanged, placed four times, with views written one
# corner a session, and its own sign-off
[[macro]]
name = "fec_tile"
lef = "build/fec_tile-eco3/views/fec_tile.lef"
gds = "build/fec_tile-eco3/6_final.gds"
lib = { slow = "build/fec_tile-eco3/views/fec_tile_ss.lib", typical = "build/fec_tile-eco3/views/fec_tile_tt.lib", fast = "build/fec_tile-eco3/views/fec_tile_ff.lib" }
report = "build/signoff/fec_tile-eco3/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement"

# Supplies enter only at the bumps: a 50 um checkerboard whose first bump
# centre lies at (25, 25) um, each bump over the M9 straps of its net under a
# 16 um pad, at five points a strap. Written by
# scripts/bump_sources.py --die 309.87 258.636.
[power]
sources.VDD = [["M9", 21.500, 17.000], ["M9", 21.500, 21.000], ["M9", 21.500, 25.000], ["M9", 21.500, 29.000], ["M9", 21.500, 33.000], ["M9", 26.500, 17.000], ["M9", 26.500, 21.000], ["M9", 26.500, 25.000], ["M9", 26.500, 29.000], ["M9", 26.500, 33.000], ["M9", 31.500, 17.000], ["M9", 31.500, 21.000], ["M9", 31.500, 25.000], ["M9", 31.500, 29.000], ["M9", 31.500, 33.000], ["M9", 21.500, 117.000], ["M9", 21.500, 121.000], ["M9", 21.500, 125.000], ["M9", 21.500, 129.000], ["M9", 21.500, 133.000], ["M9", 26.500, 117.000], ["M9", 26.500, 121.000], ["M9", 26.500, 125.000], ["M9", 26.500, 129.000], ["M9", 26.500, 133.000], ["M9", 31.500, 117.000], ["M9", 31.500, 121.000], ["M9", 31.500, 125.000], ["M9", 31.500, 129.000], ["M9", 31.500, 133.000], ["M9", 21.500, 217.000], ["M9", 21.500, 221.000], ["M9", 21.500, 225.000], ["M9", 21.500, 229.000], ["M9", 21.500, 233.000], ["M9", 26.500, 217.000], ["M9", 26.500, 221.000], ["M9", 26.500, 225.000], ["M9", 26.500, 229.000], ["M9", 26.500, 233.000], ["M9", 31.500, 217.000], ["M9", 31.500, 221.000], ["M9", 31.500, 225.000], ["M9", 31.500, 229.000], ["M9", 31.500, 233.000], ["M9", 71.500, 67.000], ["M9", 71.500, 71.000], ["M9", 71.500, 75.000], ["M9", 71.500, 79.000], ["M9", 71.500, 83.000], ["M9", 76.500, 67.000], ["M9", 76.500, 71.000], ["M9", 76.500, 75.000], ["M9", 76.500, 79.000], ["M9", 76.500, 83.000], ["M9", 81.500, 67.000], ["M9", 81.500, 71.000], ["M9", 81.500, 75.000], ["M9", 81.500, 79.000], ["M9", 81.500, 83.000], ["M9", 71.500, 167.000], ["M9", 71.500, 171.000], ["M9", 71.500, 175.000], ["M9", 71.500, 179.000], ["M9", 71.500, 183.000], ["M9", 76.500, 167.000], ["M9", 76.500, 171.000], ["M9", 76.500, 175.000], ["M9", 76.500, 179.000], ["M9", 76.500, 183.000], ["M9", 81.500, 167.000], ["M9", 81.500, 171.000], ["M9", 81.500, 175.000], ["M9", 81.500, 179.000], ["M9", 81.500, 183.000], ["M9", 121.500, 17.000], ["M9", 121.500, 21.000], ["M9", 121.500, 25.000], ["M9", 121.500, 29.000], ["M9", 121.500, 33.000], ["M9", 126.500, 17.000], ["M9", 126.500, 21.000], ["M9", 126.500, 25.000], ["M9", 126.500, 29.000], ["M9", 126.500, 33.000], ["M9", 131.500, 17.000], ["M9", 131.500, 21.000], ["M9", 131.500, 25.000], ["M9", 131.500, 29.000], ["M9", 131.500, 33.000], ["M9", 121.500, 117.000], ["M9", 121.500, 121.000], ["M9", 121.500, 125.000], ["M9", 121.500, 129.000], ["M9", 121.500, 133.000], ["M9", 126.500, 117.000], ["M9", 126.500, 121.000], ["M9", 126.500, 125.000], ["M9", 126.500, 129.000], ["M9", 126.500, 133.000], ["M9", 131.500, 117.000], ["M9", 131.500, 121.000], ["M9", 131.500, 125.000], ["M9", 131.500, 129.000], ["M9", 131.500, 133.000], ["M9", 121.500, 217.000], ["M9", 121.500, 221.000], ["M9", 121.500, 225.000], ["M9", 121.500, 229.000], ["M9", 121.500, 233.000], ["M9", 126.500, 217.000], ["M9", 126.500, 221.000], ["M9", 126.500, 225.000], ["M9", 126.500, 229.000], ["M9", 126.500, 233.000], ["M9", 131.500, 217.000], ["M9", 131.500, 221.000], ["M9", 131.500, 225.000], ["M9", 131.500, 229.000], ["M9", 131.500, 233.000], ["M9", 171.500, 67.000], ["M9", 171.500, 71.000], ["M9", 171.500, 75.000], ["M9", 171.500, 79.000], ["M9", 171.500, 83.000], ["M9", 176.500, 67.000], ["M9", 176.500, 71.000], ["M9", 176.500, 75.000], ["M9", 176.500, 79.000], ["M9", 176.500, 83.000], ["M9", 181.500, 67.000], ["M9", 181.500, 71.000], ["M9", 181.500, 75.000], ["M9", 181.500, 79.000], ["M9", 181.500, 83.000], ["M9", 171.500, 167.000], ["M9", 171.500, 171.000], ["M9", 171.500, 175.000], ["M9", 171.500, 179.000], ["M9", 171.500, 183.000], ["M9", 176.500, 167.000], ["M9", 176.500, 171.000], ["M9", 176.500, 175.000], ["M9", 176.500, 179.000], ["M9", 176.500, 183.000], ["M9", 181.500, 167.000], ["M9", 181.500, 171.000], ["M9", 181.500, 175.000], ["M9", 181.500, 179.000], ["M9", 181.500, 183.000], ["M9", 221.500, 17.000], ["M9", 221.500, 21.000], ["M9", 221.500, 25.000], ["M9", 221.500, 29.000], ["M9", 221.500, 33.000], ["M9", 226.500, 17.000], ["M9", 226.500, 21.000], ["M9", 226.500, 25.000], ["M9", 226.500, 29.000], ["M9", 226.500, 33.000], ["M9", 231.500, 17.000], ["M9", 231.500, 21.000], ["M9", 231.500, 25.000], ["M9", 231.500, 29.000], ["M9", 231.500, 33.000], ["M9", 221.500, 117.000], ["M9", 221.500, 121.000], ["M9", 221.500, 125.000], ["M9", 221.500, 129.000], ["M9", 221.500, 133.000], ["M9", 226.500, 117.000], ["M9", 226.500, 121.000], ["M9", 226.500, 125.000], ["M9", 226.500, 129.000], ["M9", 226.500, 133.000], ["M9", 231.500, 117.000], ["M9", 231.500, 121.000], ["M9", 231.500, 125.000], ["M9", 231.500, 129.000], ["M9", 231.500, 133.000], ["M9", 221.500, 217.000], ["M9", 221.500, 221.000], ["M9", 221.500, 225.000], ["M9", 221.500, 229.000], ["M9", 221.500, 233.000], ["M9", 226.500, 217.000], ["M9", 226.500, 221.000], ["M9", 226.500, 225.000], ["M9", 226.500, 229.000], ["M9", 226.500, 233.000], ["M9", 231.500, 217.000], ["M9", 231.500, 221.000], ["M9", 231.500, 225.000], ["M9", 231.500, 229.000], ["M9", 231.500, 233.000], ["M9", 271.500, 67.000], ["M9", 271.500, 71.000], ["M9", 271.500, 75.000], ["M9", 271.500, 79.000], ["M9", 271.500, 83.000], ["M9", 276.500, 67.000], ["M9", 276.500, 71.000], ["M9", 276.500, 75.000], ["M9", 276.500, 79.000], ["M9", 276.500, 83.000], ["M9", 281.500, 67.000], ["M9", 281.500, 71.000], ["M9", 281.500, 75.000], ["M9", 281.500, 79.000], ["M9", 281.500, 83.000], ["M9", 271.500, 167.000], ["M9", 271.500, 171.000], ["M9", 271.500, 175.000], ["M9", 271.500, 179.000], ["M9", 271.500, 183.000], ["M9", 276.500, 167.000], ["M9", 276.500, 171.000], ["M9", 276.500, 175.000], ["M9", 276.500, 179.000], ["M9", 276.500, 183.000], ["M9", 281.500, 167.000], ["M9", 281.500, 171.000], ["M9", 281.500, 175.000], ["M9", 281.500, 179.000], ["M9", 281.500, 183.000]]
sources.VSS = [["M9", 19.000, 67.000], ["M9", 19.000, 71.000], ["M9", 19.000, 75.000], ["M9", 19.000, 79.000], ["M9", 19.000, 83.000], ["M9", 24.000, 67.000], ["M9", 24.000, 71.000], ["M9", 24.000, 75.000], ["M9", 24.000, 79.000], ["M9", 24.000, 83.000], ["M9", 29.000, 67.000], ["M9", 29.000, 71.000], ["M9", 29.000, 75.000], ["M9", 29.000, 79.000], ["M9", 29.000, 83.000], ["M9", 19.000, 167.000], ["M9", 19.000, 171.000], ["M9", 19.000, 175.000], ["M9", 19.000, 179.000], ["M9", 19.000, 183.000], ["M9", 24.000, 167.000], ["M9", 24.000, 171.000], ["M9", 24.000, 175.000], ["M9", 24.000, 179.000], ["M9", 24.000, 183.000], ["M9", 29.000, 167.000], ["M9", 29.000, 171.000], ["M9", 29.000, 175.000], ["M9", 29.000, 179.000], ["M9", 29.000, 183.000], ["M9", 69.000, 17.000], ["M9", 69.000, 21.000], ["M9", 69.000, 25.000], ["M9", 69.000, 29.000], ["M9", 69.000, 33.000], ["M9", 74.000, 17.000], ["M9", 74.000, 21.000], ["M9", 74.000, 25.000], ["M9", 74.000, 29.000], ["M9", 74.000, 33.000], ["M9", 79.000, 17.000], ["M9", 79.000, 21.000], ["M9", 79.000, 25.000], ["M9", 79.000, 29.000], ["M9", 79.000, 33.000], ["M9", 69.000, 117.000], ["M9", 69.000, 121.000], ["M9", 69.000, 125.000], ["M9", 69.000, 129.000], ["M9", 69.000, 133.000], ["M9", 74.000, 117.000], ["M9", 74.000, 121.000], ["M9", 74.000, 125.000], ["M9", 74.000, 129.000], ["M9", 74.000, 133.000], ["M9", 79.000, 117.000], ["M9", 79.000, 121.000], ["M9", 79.000, 125.000], ["M9", 79.000, 129.000], ["M9", 79.000, 133.000], ["M9", 69.000, 217.000], ["M9", 69.000, 221.000], ["M9", 69.000, 225.000], ["M9", 69.000, 229.000], ["M9", 69.000, 233.000], ["M9", 74.000, 217.000], ["M9", 74.000, 221.000], ["M9", 74.000, 225.000], ["M9", 74.000, 229.000], ["M9", 74.000, 233.000], ["M9", 79.000, 217.000], ["M9", 79.000, 221.000], ["M9", 79.000, 225.000], ["M9", 79.000, 229.000], ["M9", 79.000, 233.000], ["M9", 119.000, 67.000], ["M9", 119.000, 71.000], ["M9", 119.000, 75.000], ["M9", 119.000, 79.000], ["M9", 119.000, 83.000], ["M9", 124.000, 67.000], ["M9", 124.000, 71.000], ["M9", 124.000, 75.000], ["M9", 124.000, 79.000], ["M9", 124.000, 83.000], ["M9", 129.000, 67.000], ["M9", 129.000, 71.000], ["M9", 129.000, 75.000], ["M9", 129.000, 79.000], ["M9", 129.000, 83.000], ["M9", 119.000, 167.000], ["M9", 119.000, 171.000], ["M9", 119.000, 175.000], ["M9", 119.000, 179.000], ["M9", 119.000, 183.000], ["M9", 124.000, 167.000], ["M9", 124.000, 171.000], ["M9", 124.000, 175.000], ["M9", 124.000, 179.000], ["M9", 124.000, 183.000], ["M9", 129.000, 167.000], ["M9", 129.000, 171.000], ["M9", 129.000, 175.000], ["M9", 129.000, 179.000], ["M9", 129.000, 183.000], ["M9", 169.000, 17.000], ["M9", 169.000, 21.000], ["M9", 169.000, 25.000], ["M9", 169.000, 29.000], ["M9", 169.000, 33.000], ["M9", 174.000, 17.000], ["M9", 174.000, 21.000], ["M9", 174.000, 25.000], ["M9", 174.000, 29.000], ["M9", 174.000, 33.000], ["M9", 179.000, 17.000], ["M9", 179.000, 21.000], ["M9", 179.000, 25.000], ["M9", 179.000, 29.000], ["M9", 179.000, 33.000], ["M9", 169.000, 117.000], ["M9", 169.000, 121.000], ["M9", 169.000, 125.000], ["M9", 169.000, 129.000], ["M9", 169.000, 133.000], ["M9", 174.000, 117.000], ["M9", 174.000, 121.000], ["M9", 174.000, 125.000], ["M9", 174.000, 129.000], ["M9", 174.000, 133.000], ["M9", 179.000, 117.000], ["M9", 179.000, 121.000], ["M9", 179.000, 125.000], ["M9", 179.000, 129.000], ["M9", 179.000, 133.000], ["M9", 169.000, 217.000], ["M9", 169.000, 221.000], ["M9", 169.000, 225.000], ["M9", 169.000, 229.000], ["M9", 169.000, 233.000], ["M9", 174.000, 217.000], ["M9", 174.000, 221.000], ["M9", 174.000, 225.000], ["M9", 174.000, 229.000], ["M9", 174.000, 233.000], ["M9", 179.000, 217.000], ["M9", 179.000, 221.000], ["M9", 179.000, 225.000], ["M9", 179.000, 229.000], ["M9", 179.000, 233.000], ["M9", 219.000, 67.000], ["M9", 219.000, 71.000], ["M9", 219.000, 75.000], ["M9", 219.000, 79.000], ["M9", 219.000, 83.000], ["M9", 224.000, 67.000], ["M9", 224.000, 71.000], ["M9", 224.000, 75.000], ["M9", 224.000, 79.000], ["M9", 224.000, 83.000], ["M9", 229.000, 67.000], ["M9", 229.000, 71.000], ["M9", 229.000, 75.000], ["M9", 229.000, 79.000], ["M9", 229.000, 83.000], ["M9", 219.000, 167.000], ["M9", 219.000, 171.000], ["M9", 219.000, 175.000], ["M9", 219.000, 179.000], ["M9", 219.000, 183.000], ["M9", 224.000, 167.000], ["M9", 224.000, 171.000], ["M9", 224.000, 175.000], ["M9", 224.000, 179.000], ["M9", 224.000, 183.000], ["M9", 229.000, 167.000], ["M9", 229.000, 171.000], ["M9", 229.000, 175.000], ["M9", 229.000, 179.000], ["M9", 229.000, 183.000], ["M9", 269.000, 17.000], ["M9", 269.000, 21.000], ["M9", 269.000, 25.000], ["M9", 269.000, 29.000], ["M9", 269.000, 33.000], ["M9", 274.000, 17.000], ["M9", 274.000, 21.000], ["M9", 274.000, 25.000], ["M9", 274.000, 29.000], ["M9", 274.000, 33.000], ["M9", 279.000, 17.000], ["M9", 279.000, 21.000], ["M9", 279.000, 25.000], ["M9", 279.000, 29.000], ["M9", 279.000, 33.000], ["M9", 269.000, 117.000], ["M9", 269.000, 121.000], ["M9", 269.000, 125.000], ["M9", 269.000, 129.000], ["M9", 269.000, 133.000], ["M9", 274.000, 117.000], ["M9", 274.000, 121.000], ["M9", 274.000, 125.000], ["M9", 274.000, 129.000], ["M9", 274.000, 133.000], ["M9", 279.000, 117.000], ["M9", 279.000, 121.000], ["M9", 279.000, 125.000], ["M9", 279.000, 129.000], ["M9", 279.000, 133.000], ["M9", 269.000, 217.000], ["M9", 269.000, 221.000], ["M9", 269.000, 225.000], ["M9", 269.000, 229.000], ["M9", 269.000, 233.000], ["M9", 274.000, 217.000], ["M9", 274.000, 221.000], ["M9", 274.000, 225.000], ["M9", 274.000, 229.000], ["M9", 274.000, 233.000], ["M9", 279.000, 217.000], ["M9", 279.000, 221.000], ["M9", 279.000, 225.000], ["M9", 279.000, 229.000], ["M9", 279.000, 233.000]]

# rst_n is sampled by two flip-flops in functional mode; test_mode bypasses them
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk, as the interface states"

# Code that no input at the ports can reach
[[coverage.exclude]]
module = "fec_extrinsic"
text = ["if (app_wide > $signed", "else if (app_wide < -$signed"]
reason = "Quantized symbols, Ls and La limited to E bits and start values stored in six bits keep every APP within the bound of the specification's section Normalization bound in turbo mode (306 against 512 at P = 10), so the APP never wraps in P bits"

[[coverage.exclude]]
module = "fec_parser"
text = ["if (err_ack) begin"]
reason = "The parser enters the error state only when the array and the output queue are drained, and nothing can push another beat while it waits there, so the queue takes the error beat in the first cycle"

[[coverage.exclude]]
module = "fec_turbo_ctrl"
text = ["if (sb_malformed && newest == AT_PENDING)"]
reason = "The malformed flag is cleared when the parser starts a turbo pair, and only the pair's body can raise it again, which the loader does not take until the pair has left the pending place"

[[coverage.exclude]]
module = "fec_turbo_ctrl"
text = ["if (newest == AT_PENDING)"]
reason = "A pair is pending only after a start, which also makes it the newest, and nothing else moves the newest pair on before its load begins"

[[coverage.exclude]]
module = "fec_turbo_ctrl"
text = ["iterations <= (cfg_iterations == 4'd0)"]
reason = "A configuration with zero iterations is rejected with error code 2 and the reset value is one, so cfg_iterations is never zero"

[[coverage.exclude]]
module = "fec_turbo_load"
text = ["else if (have == 2'd1)"]
reason = "The loader collects only the last one or two bytes of a beat, and in the next cycle the parser offers no byte or at least eight, so it never collects twice for one position and have is 0 whenever it collects"

# Only metal and vias change: every cell of the routed 1.3 top, fill too,
# keeps its master and place, and the layers that the fix leaves alone keep
# every wire and via
[frozen]
start = "build/fec_array-eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V0", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the fix reconnects spare cells of 1.3 and routes the changed nets and the tie nets that lost pins on M1 to M3 with every other wire held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the fix changes, made or routed again, and the tie nets
# that lost pins, as the fix stage counts them
[[goal]]
figure = "nets_rerouted"
min = 5
max = 5
