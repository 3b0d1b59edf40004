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

# rst_n is sampled by two flip-flops in functional mode; test_mode bypasses them
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk, as the interface states"
