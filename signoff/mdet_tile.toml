include = "signoff/mdet_tile.limits.toml"
design = "designs/mdet_tile.json"
patience = 2

[files]
synth = "build/tile/synth/mdet_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mdet_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mdet_tile_shift.sdc"]

# tile port budgets, as shares of the clock period outside the tile
[[timing.port]]
name = ["bc_*", "tile_index*", "rst_core_n"]
input_pct = [0, 60]

[[timing.port]]
name = ["stall"]
input_pct = [0, 50]

[[timing.port]]
name = ["mo_*"]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["clk_core"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the top's bench instantiates the SRAMs around the tile
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"
