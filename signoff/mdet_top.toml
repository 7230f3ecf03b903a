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
registers = ["u_llr_form.magnitude*"]
reason = "synthesis names the two-dimensional magnitude register of LLR formation (24 entries of 4 bits) by element, so the RTL check pairs its 96 bits with none; the equivalence proof of the synthesized netlist against the RTL (make equiv-top) covers them"

[[retimed]]
registers = ["u_llr_form.delta_negative*"]
reason = "the RTL check reads LLR formation's one-bit array delta_negative (24 entries) as a vector whose bit k is entry 23 - k, while synthesis names entry n delta_negative[n], so the check pairs entry n with entry 23 - n and finds their next states different; the equivalence proof of the synthesized netlist against the RTL (make equiv-top) covers them"

[[retimed]]
registers = ["u_llr_form.round_negative*"]
reason = "the RTL check reads the one-bit array round_negative (24 entries, the signs beside the magnitudes) in the same reversed order, pairing entry n with entry 23 - n; their next states are the delta_negative registers above, so the check cannot compare them; the equivalence proof of the synthesized netlist against the RTL (make equiv-top) covers them"

[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low; the tiles' scan inputs, which the RTL joins to the top's scan inputs and the chains to the top's scan flops, are unread with scan_en at 0"

[power]
mode = "func"
# written by scripts/power_sources.py from the placed DEF, one point for each bump of a 50 um grid for each rail
sources.VDD = [
  ["M9", 32.200, 35.760],
  ["M9", 32.200, 85.760],
  ["M9", 32.200, 135.760],
  ["M9", 32.200, 185.760],
  ["M9", 32.200, 235.760],
  ["M9", 32.200, 285.760],
  ["M9", 32.200, 335.760],
  ["M9", 82.200, 35.760],
  ["M9", 82.200, 85.760],
  ["M9", 82.200, 135.760],
  ["M9", 82.200, 185.760],
  ["M9", 82.200, 235.760],
  ["M9", 82.200, 285.760],
  ["M9", 82.200, 335.760],
  ["M9", 132.200, 35.760],
  ["M9", 132.200, 85.760],
  ["M9", 132.200, 135.760],
  ["M9", 132.200, 185.760],
  ["M9", 132.200, 235.760],
  ["M9", 132.200, 285.760],
  ["M9", 132.200, 335.760],
  ["M9", 182.200, 35.760],
  ["M9", 182.200, 85.760],
  ["M9", 182.200, 135.760],
  ["M9", 182.200, 185.760],
  ["M9", 182.200, 235.760],
  ["M9", 182.200, 285.760],
  ["M9", 182.200, 335.760],
  ["M9", 232.200, 35.760],
  ["M9", 232.200, 85.760],
  ["M9", 232.200, 135.760],
  ["M9", 232.200, 185.760],
  ["M9", 232.200, 235.760],
  ["M9", 232.200, 285.760],
  ["M9", 232.200, 335.760],
  ["M9", 282.200, 35.760],
  ["M9", 282.200, 85.760],
  ["M9", 282.200, 135.760],
  ["M9", 282.200, 185.760],
  ["M9", 282.200, 235.760],
  ["M9", 282.200, 285.760],
  ["M9", 282.200, 335.760],
  ["M9", 332.200, 35.760],
  ["M9", 332.200, 85.760],
  ["M9", 332.200, 135.760],
  ["M9", 332.200, 185.760],
  ["M9", 332.200, 235.760],
  ["M9", 332.200, 285.760],
  ["M9", 332.200, 335.760],
  ["M9", 382.200, 35.760],
  ["M9", 382.200, 85.760],
  ["M9", 382.200, 135.760],
  ["M9", 382.200, 185.760],
  ["M9", 382.200, 235.760],
  ["M9", 382.200, 285.760],
  ["M9", 382.200, 335.760],
  ["M9", 432.200, 35.760],
  ["M9", 432.200, 85.760],
  ["M9", 432.200, 135.760],
  ["M9", 432.200, 185.760],
  ["M9", 432.200, 235.760],
  ["M9", 432.200, 285.760],
  ["M9", 432.200, 335.760],
]
sources.VSS = [
  ["M9", 7.200, 10.760],
  ["M9", 7.200, 60.760],
  ["M9", 7.200, 110.760],
  ["M9", 7.200, 160.760],
  ["M9", 7.200, 210.760],
  ["M9", 7.200, 260.760],
  ["M9", 7.200, 310.760],
  ["M9", 7.200, 360.760],
  ["M9", 57.200, 10.760],
  ["M9", 57.200, 60.760],
  ["M9", 57.200, 110.760],
  ["M9", 57.200, 160.760],
  ["M9", 57.200, 210.760],
  ["M9", 57.200, 260.760],
  ["M9", 57.200, 310.760],
  ["M9", 57.200, 360.760],
  ["M9", 107.200, 10.760],
  ["M9", 107.200, 60.760],
  ["M9", 107.200, 110.760],
  ["M9", 107.200, 160.760],
  ["M9", 107.200, 210.760],
  ["M9", 107.200, 260.760],
  ["M9", 107.200, 310.760],
  ["M9", 107.200, 360.760],
  ["M9", 157.200, 10.760],
  ["M9", 157.200, 60.760],
  ["M9", 157.200, 110.760],
  ["M9", 157.200, 160.760],
  ["M9", 157.200, 210.760],
  ["M9", 157.200, 260.760],
  ["M9", 157.200, 310.760],
  ["M9", 157.200, 360.760],
  ["M9", 207.200, 10.760],
  ["M9", 207.200, 60.760],
  ["M9", 207.200, 110.760],
  ["M9", 207.200, 160.760],
  ["M9", 207.200, 210.760],
  ["M9", 207.200, 260.760],
  ["M9", 207.200, 310.760],
  ["M9", 207.200, 360.760],
  ["M9", 257.200, 10.760],
  ["M9", 257.200, 60.760],
  ["M9", 257.200, 110.760],
  ["M9", 257.200, 160.760],
  ["M9", 257.200, 210.760],
  ["M9", 257.200, 260.760],
  ["M9", 257.200, 310.760],
  ["M9", 257.200, 360.760],
  ["M9", 307.200, 10.760],
  ["M9", 307.200, 60.760],
  ["M9", 307.200, 110.760],
  ["M9", 307.200, 160.760],
  ["M9", 307.200, 210.760],
  ["M9", 307.200, 260.760],
  ["M9", 307.200, 310.760],
  ["M9", 307.200, 360.760],
  ["M9", 357.200, 10.760],
  ["M9", 357.200, 60.760],
  ["M9", 357.200, 110.760],
  ["M9", 357.200, 160.760],
  ["M9", 357.200, 210.760],
  ["M9", 357.200, 260.760],
  ["M9", 357.200, 310.760],
  ["M9", 357.200, 360.760],
  ["M9", 407.200, 10.760],
  ["M9", 407.200, 60.760],
  ["M9", 407.200, 110.760],
  ["M9", 407.200, 160.760],
  ["M9", 407.200, 210.760],
  ["M9", 407.200, 260.760],
  ["M9", 407.200, 310.760],
  ["M9", 407.200, 360.760],
  ["M9", 457.200, 10.760],
  ["M9", 457.200, 60.760],
  ["M9", 457.200, 110.760],
  ["M9", 457.200, 160.760],
  ["M9", 457.200, 210.760],
  ["M9", 457.200, 260.760],
  ["M9", 457.200, 310.760],
  ["M9", 457.200, 360.760],
]
