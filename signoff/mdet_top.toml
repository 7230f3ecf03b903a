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

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is not decoded (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["chan_data[120]"]
reason = "bit 120 of a channel beat is reserved as 0 and carries nothing (interface specification, Channel updates)"

[[retimed]]
registers = ["u_llr_form.*"]
reason = "synthesis names the two-dimensional magnitude register by element, so the RTL check pairs 96 of its registers with none; the equivalence proof of the synthesized netlist against the RTL (make eqcheck-top) covers the unit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

[power]
mode = "func"
# written by scripts/power_sources.py from the placed DEF: one point every 50 um on the M9 straps of each rail
sources.VDD = [
  ["M9", 18.580, 26.071],
  ["M9", 18.580, 76.071],
  ["M9", 18.580, 126.071],
  ["M9", 18.580, 176.071],
  ["M9", 18.580, 226.071],
  ["M9", 18.580, 276.071],
  ["M9", 18.580, 326.071],
  ["M9", 68.580, 26.071],
  ["M9", 68.580, 76.071],
  ["M9", 68.580, 126.071],
  ["M9", 68.580, 176.071],
  ["M9", 68.580, 226.071],
  ["M9", 68.580, 276.071],
  ["M9", 68.580, 326.071],
  ["M9", 118.580, 26.071],
  ["M9", 118.580, 76.071],
  ["M9", 118.580, 126.071],
  ["M9", 118.580, 176.071],
  ["M9", 118.580, 226.071],
  ["M9", 118.580, 276.071],
  ["M9", 118.580, 326.071],
  ["M9", 168.580, 26.071],
  ["M9", 168.580, 76.071],
  ["M9", 168.580, 126.071],
  ["M9", 168.580, 176.071],
  ["M9", 168.580, 226.071],
  ["M9", 168.580, 276.071],
  ["M9", 168.580, 326.071],
  ["M9", 218.580, 26.071],
  ["M9", 218.580, 76.071],
  ["M9", 218.580, 126.071],
  ["M9", 218.580, 176.071],
  ["M9", 218.580, 226.071],
  ["M9", 218.580, 276.071],
  ["M9", 218.580, 326.071],
  ["M9", 268.580, 26.071],
  ["M9", 268.580, 76.071],
  ["M9", 268.580, 126.071],
  ["M9", 268.580, 176.071],
  ["M9", 268.580, 226.071],
  ["M9", 268.580, 276.071],
  ["M9", 268.580, 326.071],
  ["M9", 318.580, 26.071],
  ["M9", 318.580, 76.071],
  ["M9", 318.580, 126.071],
  ["M9", 318.580, 176.071],
  ["M9", 318.580, 226.071],
  ["M9", 318.580, 276.071],
  ["M9", 318.580, 326.071],
  ["M9", 368.580, 26.071],
  ["M9", 368.580, 76.071],
  ["M9", 368.580, 126.071],
  ["M9", 368.580, 176.071],
  ["M9", 368.580, 226.071],
  ["M9", 368.580, 276.071],
  ["M9", 368.580, 326.071],
  ["M9", 418.580, 26.071],
  ["M9", 418.580, 76.071],
  ["M9", 418.580, 126.071],
  ["M9", 418.580, 176.071],
  ["M9", 418.580, 226.071],
  ["M9", 418.580, 276.071],
  ["M9", 418.580, 326.071],
]
sources.VSS = [
  ["M9", 6.080, 26.071],
  ["M9", 6.080, 76.071],
  ["M9", 6.080, 126.071],
  ["M9", 6.080, 176.071],
  ["M9", 6.080, 226.071],
  ["M9", 6.080, 276.071],
  ["M9", 6.080, 326.071],
  ["M9", 56.080, 26.071],
  ["M9", 56.080, 76.071],
  ["M9", 56.080, 126.071],
  ["M9", 56.080, 176.071],
  ["M9", 56.080, 226.071],
  ["M9", 56.080, 276.071],
  ["M9", 56.080, 326.071],
  ["M9", 106.080, 26.071],
  ["M9", 106.080, 76.071],
  ["M9", 106.080, 126.071],
  ["M9", 106.080, 176.071],
  ["M9", 106.080, 226.071],
  ["M9", 106.080, 276.071],
  ["M9", 106.080, 326.071],
  ["M9", 156.080, 26.071],
  ["M9", 156.080, 76.071],
  ["M9", 156.080, 126.071],
  ["M9", 156.080, 176.071],
  ["M9", 156.080, 226.071],
  ["M9", 156.080, 276.071],
  ["M9", 156.080, 326.071],
  ["M9", 206.080, 26.071],
  ["M9", 206.080, 76.071],
  ["M9", 206.080, 126.071],
  ["M9", 206.080, 176.071],
  ["M9", 206.080, 226.071],
  ["M9", 206.080, 276.071],
  ["M9", 206.080, 326.071],
  ["M9", 256.080, 26.071],
  ["M9", 256.080, 76.071],
  ["M9", 256.080, 126.071],
  ["M9", 256.080, 176.071],
  ["M9", 256.080, 226.071],
  ["M9", 256.080, 276.071],
  ["M9", 256.080, 326.071],
  ["M9", 306.080, 26.071],
  ["M9", 306.080, 76.071],
  ["M9", 306.080, 126.071],
  ["M9", 306.080, 176.071],
  ["M9", 306.080, 226.071],
  ["M9", 306.080, 276.071],
  ["M9", 306.080, 326.071],
  ["M9", 356.080, 26.071],
  ["M9", 356.080, 76.071],
  ["M9", 356.080, 126.071],
  ["M9", 356.080, 176.071],
  ["M9", 356.080, 226.071],
  ["M9", 356.080, 276.071],
  ["M9", 356.080, 326.071],
  ["M9", 406.080, 26.071],
  ["M9", 406.080, 76.071],
  ["M9", 406.080, 126.071],
  ["M9", 406.080, 176.071],
  ["M9", 406.080, 226.071],
  ["M9", 406.080, 276.071],
  ["M9", 406.080, 326.071],
  ["M9", 456.080, 26.071],
  ["M9", 456.080, 76.071],
  ["M9", 456.080, 126.071],
  ["M9", 456.080, 176.071],
  ["M9", 456.080, 226.071],
  ["M9", 456.080, 276.071],
  ["M9", 456.080, 326.071],
]
