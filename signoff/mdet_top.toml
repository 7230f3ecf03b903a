include = "signoff/mdet_top.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/top/synth/mdet_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mdet_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mdet_top_shift.sdc"]

# mission port shares, applied to the shift period
[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["chan_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["axil_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["clk_core", "clk_cfg"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "mdet_tile"
lef = "build/tile/views/mdet_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/mdet_tile_SS.lib", typical = "build/tile/views/mdet_tile_TT.lib", fast = "build/tile/views/mdet_tile_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
reason = "outside pin, sampled as data by two clk_core flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
reason = "outside pin, sampled as data by two clk_cfg flip-flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

# Supply feed points go under sources.VDD and sources.VSS, one [layer, x, y] in um for each bump on the M9 straps of the 50 um grid.
[power]
mode = "func"
