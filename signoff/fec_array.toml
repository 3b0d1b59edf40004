# Array fec_array
include = "signoff/fec_array.limits.toml"
design = "designs/fec_array.json"

[files]
synth = "build/fec_array/1_synth.v"
def = "build/fec_array/6_final.def"
gds = "build/fec_array/6_final.gds"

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

# The partition, hardened once and placed four times. Its views come from the
# placed tile for now, so the top's figures on them are estimates.
[[macro]]
name = "fec_tile"
lef = "build/fec_tile/views/fec_tile.lef"
gds = "build/fec_tile/6_final.gds"
lib = { slow = "build/fec_tile/views/fec_tile_ss.lib", typical = "build/fec_tile/views/fec_tile_tt.lib", fast = "build/fec_tile/views/fec_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after the first global placement"

# Supplies enter only at the bumps: a 50 um checkerboard whose first bump
# centre lies at (25, 25) um, each bump over 16 um of M9 strap. Written by
# scripts/bump_sources.py --die 309.87 258.636.
[power]
sources.VDD = [["M9", 24.800, 17.000], ["M9", 24.800, 21.000], ["M9", 24.800, 25.000], ["M9", 24.800, 29.000], ["M9", 24.800, 33.000], ["M9", 24.800, 117.000], ["M9", 24.800, 121.000], ["M9", 24.800, 125.000], ["M9", 24.800, 129.000], ["M9", 24.800, 133.000], ["M9", 24.800, 217.000], ["M9", 24.800, 221.000], ["M9", 24.800, 225.000], ["M9", 24.800, 229.000], ["M9", 24.800, 233.000], ["M9", 74.800, 67.000], ["M9", 74.800, 71.000], ["M9", 74.800, 75.000], ["M9", 74.800, 79.000], ["M9", 74.800, 83.000], ["M9", 74.800, 167.000], ["M9", 74.800, 171.000], ["M9", 74.800, 175.000], ["M9", 74.800, 179.000], ["M9", 74.800, 183.000], ["M9", 124.800, 17.000], ["M9", 124.800, 21.000], ["M9", 124.800, 25.000], ["M9", 124.800, 29.000], ["M9", 124.800, 33.000], ["M9", 124.800, 117.000], ["M9", 124.800, 121.000], ["M9", 124.800, 125.000], ["M9", 124.800, 129.000], ["M9", 124.800, 133.000], ["M9", 124.800, 217.000], ["M9", 124.800, 221.000], ["M9", 124.800, 225.000], ["M9", 124.800, 229.000], ["M9", 124.800, 233.000], ["M9", 174.800, 67.000], ["M9", 174.800, 71.000], ["M9", 174.800, 75.000], ["M9", 174.800, 79.000], ["M9", 174.800, 83.000], ["M9", 174.800, 167.000], ["M9", 174.800, 171.000], ["M9", 174.800, 175.000], ["M9", 174.800, 179.000], ["M9", 174.800, 183.000], ["M9", 224.800, 17.000], ["M9", 224.800, 21.000], ["M9", 224.800, 25.000], ["M9", 224.800, 29.000], ["M9", 224.800, 33.000], ["M9", 224.800, 117.000], ["M9", 224.800, 121.000], ["M9", 224.800, 125.000], ["M9", 224.800, 129.000], ["M9", 224.800, 133.000], ["M9", 224.800, 217.000], ["M9", 224.800, 221.000], ["M9", 224.800, 225.000], ["M9", 224.800, 229.000], ["M9", 224.800, 233.000], ["M9", 274.800, 67.000], ["M9", 274.800, 71.000], ["M9", 274.800, 75.000], ["M9", 274.800, 79.000], ["M9", 274.800, 83.000], ["M9", 274.800, 167.000], ["M9", 274.800, 171.000], ["M9", 274.800, 175.000], ["M9", 274.800, 179.000], ["M9", 274.800, 183.000]]
sources.VSS = [["M9", 19.800, 67.000], ["M9", 19.800, 71.000], ["M9", 19.800, 75.000], ["M9", 19.800, 79.000], ["M9", 19.800, 83.000], ["M9", 29.800, 67.000], ["M9", 29.800, 71.000], ["M9", 29.800, 75.000], ["M9", 29.800, 79.000], ["M9", 29.800, 83.000], ["M9", 19.800, 167.000], ["M9", 19.800, 171.000], ["M9", 19.800, 175.000], ["M9", 19.800, 179.000], ["M9", 19.800, 183.000], ["M9", 29.800, 167.000], ["M9", 29.800, 171.000], ["M9", 29.800, 175.000], ["M9", 29.800, 179.000], ["M9", 29.800, 183.000], ["M9", 69.800, 17.000], ["M9", 69.800, 21.000], ["M9", 69.800, 25.000], ["M9", 69.800, 29.000], ["M9", 69.800, 33.000], ["M9", 79.800, 17.000], ["M9", 79.800, 21.000], ["M9", 79.800, 25.000], ["M9", 79.800, 29.000], ["M9", 79.800, 33.000], ["M9", 69.800, 117.000], ["M9", 69.800, 121.000], ["M9", 69.800, 125.000], ["M9", 69.800, 129.000], ["M9", 69.800, 133.000], ["M9", 79.800, 117.000], ["M9", 79.800, 121.000], ["M9", 79.800, 125.000], ["M9", 79.800, 129.000], ["M9", 79.800, 133.000], ["M9", 69.800, 217.000], ["M9", 69.800, 221.000], ["M9", 69.800, 225.000], ["M9", 69.800, 229.000], ["M9", 69.800, 233.000], ["M9", 79.800, 217.000], ["M9", 79.800, 221.000], ["M9", 79.800, 225.000], ["M9", 79.800, 229.000], ["M9", 79.800, 233.000], ["M9", 119.800, 67.000], ["M9", 119.800, 71.000], ["M9", 119.800, 75.000], ["M9", 119.800, 79.000], ["M9", 119.800, 83.000], ["M9", 129.800, 67.000], ["M9", 129.800, 71.000], ["M9", 129.800, 75.000], ["M9", 129.800, 79.000], ["M9", 129.800, 83.000], ["M9", 119.800, 167.000], ["M9", 119.800, 171.000], ["M9", 119.800, 175.000], ["M9", 119.800, 179.000], ["M9", 119.800, 183.000], ["M9", 129.800, 167.000], ["M9", 129.800, 171.000], ["M9", 129.800, 175.000], ["M9", 129.800, 179.000], ["M9", 129.800, 183.000], ["M9", 169.800, 17.000], ["M9", 169.800, 21.000], ["M9", 169.800, 25.000], ["M9", 169.800, 29.000], ["M9", 169.800, 33.000], ["M9", 179.800, 17.000], ["M9", 179.800, 21.000], ["M9", 179.800, 25.000], ["M9", 179.800, 29.000], ["M9", 179.800, 33.000], ["M9", 169.800, 117.000], ["M9", 169.800, 121.000], ["M9", 169.800, 125.000], ["M9", 169.800, 129.000], ["M9", 169.800, 133.000], ["M9", 179.800, 117.000], ["M9", 179.800, 121.000], ["M9", 179.800, 125.000], ["M9", 179.800, 129.000], ["M9", 179.800, 133.000], ["M9", 169.800, 217.000], ["M9", 169.800, 221.000], ["M9", 169.800, 225.000], ["M9", 169.800, 229.000], ["M9", 169.800, 233.000], ["M9", 179.800, 217.000], ["M9", 179.800, 221.000], ["M9", 179.800, 225.000], ["M9", 179.800, 229.000], ["M9", 179.800, 233.000], ["M9", 219.800, 67.000], ["M9", 219.800, 71.000], ["M9", 219.800, 75.000], ["M9", 219.800, 79.000], ["M9", 219.800, 83.000], ["M9", 229.800, 67.000], ["M9", 229.800, 71.000], ["M9", 229.800, 75.000], ["M9", 229.800, 79.000], ["M9", 229.800, 83.000], ["M9", 219.800, 167.000], ["M9", 219.800, 171.000], ["M9", 219.800, 175.000], ["M9", 219.800, 179.000], ["M9", 219.800, 183.000], ["M9", 229.800, 167.000], ["M9", 229.800, 171.000], ["M9", 229.800, 175.000], ["M9", 229.800, 179.000], ["M9", 229.800, 183.000], ["M9", 269.800, 17.000], ["M9", 269.800, 21.000], ["M9", 269.800, 25.000], ["M9", 269.800, 29.000], ["M9", 269.800, 33.000], ["M9", 279.800, 17.000], ["M9", 279.800, 21.000], ["M9", 279.800, 25.000], ["M9", 279.800, 29.000], ["M9", 279.800, 33.000], ["M9", 269.800, 117.000], ["M9", 269.800, 121.000], ["M9", 269.800, 125.000], ["M9", 269.800, 129.000], ["M9", 269.800, 133.000], ["M9", 279.800, 117.000], ["M9", 279.800, 121.000], ["M9", 279.800, 125.000], ["M9", 279.800, 129.000], ["M9", 279.800, 133.000], ["M9", 269.800, 217.000], ["M9", 269.800, 221.000], ["M9", 269.800, 225.000], ["M9", 269.800, 229.000], ["M9", 269.800, 233.000], ["M9", 279.800, 217.000], ["M9", 279.800, 221.000], ["M9", 279.800, 225.000], ["M9", 279.800, 229.000], ["M9", 279.800, 233.000]]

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
reason = "Quantized symbols, Ls and La limited to E bits and start values stored in six bits keep every APP within the bound of the specification's section Normalization bound in turbo mode (302 against 512 at P = 10), so the APP never wraps in P bits"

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
