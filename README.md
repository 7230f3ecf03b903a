# Joint two-stream soft detector

The joint two-stream LoS MIMO soft detector of a microwave backhaul modem: it
equalizes each received symbol pair with a stored zero-forcing matrix, scores
a 16 x 16 grid of candidate pairs with a noise-weighted metric and writes 24
max-log LLRs per pair for the LDPC decoder. It is hardened on ASAP7 at
1.35 GHz as the top `mdet_top`, with five SRAMs, and sixteen instances of the
pair-metric tile `mdet_tile`, with two metric lanes per tile (`LANES = 2`).

![Top level as placed: the 4 x 4 tile array with its spine, the west SRAM stack, the LLR SRAMs and the south-east keep-out](doc/images/top_placed.png)

**Status: not signed off.** Both levels are routed at full size to GDS. The
tile has a whole sign-off run with `SIGNOFF PASS` (run `tile-route, margin 10`).
The top has had its first whole sign-off run, stopped before its DRC deck
finished. It fails on setup (-55.7 ps), electrical limits, IR drop and the
equivalence of the tiles' scan inputs, and the project's own figures miss on
hold-buffer area, skew and flat hold. Each miss stands in `signoff/pending`. Figures come from the runs named
below, in `runs/`, made with the RTL of commit `5bc35b1` and the flow of
commit `1eb7b34`, unless stated.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput | 8 cycles per pair | 8.000 cycles per pair | bench `workload`, sign-off bench check |
| Latency, symbol SRAM read to LLR SRAM write | at most 44 cycles | 36 (two lanes), 44 (one lane) | latency check |
| Bench runs | all pass | 12 of 12 | sign-off `bench` |
| Mutants caught | 85% overall, 70% control | 93.3%, 95% | sign-off `mutants` |
| Line and branch coverage | 90% | passed at both levels (not yet in CI) | sign-off `coverage`, tile-route and top-route |
| Control outputs known after reset | no X | none | four-state check |
| Tile setup and hold, SS and FF | >= 0 | +17.6 ps, +7.8 ps, signed off | tile-route, margin 10 |
| Top setup, SS | >= 0 | -55.7 ps, TNS -454 ps in sign-off | top-route, open |
| Top hold, FF | >= 0 | +8.3 ps in sign-off, -18.3 ps in flat timing | top-route, open |
| SLVT share | at most 25% | tile 15.0%, top 16.9%, whole 15.4% | tile-route, top-route |
| Hold buffers | under 7% of cell area | tile 4.1%, top 8.8% | tile-route, top-route, open |
| Clock skew across both levels | 120 ps | 164 ps (SS), 98 ps (FF) | flat timing, top-route, open |
| Stall and broadcast slack, flat | >= 0 | stall -46.9 ps, broadcast -6.4 ps (SS) | flat timing, top-route, open |
| Router DRC | 0 | 0 at both levels | tile-route, top-route |
| Static IR drop | 0.6% tile, 2.4% top | tile 0.44%, top 6.58% | tile-route, top-route, open |
| Tile utilization | 68% | 65.0% routed | tile-route |
| Scan chains | shift through every chain | 2 tile and 33 top chains pass on the routed netlists | scan check, `doc/verification.rst` |
| Channels between tiles | at most 12 um, plain | 9.97 to 10.02 um, no logic | floorplan check |
| Keep-out, south-east | no cells, no M1-M4 routing | empty, blockages present | floorplan check |
| Outline | 1.25 : 1 | 464.40 x 371.52 um | floorplan |
| Cells as routed | about 320,000 | 454,645 (16 x 23,009 + 86,501) | tile-route, top-route |

The planned size of 320,000 cells assumed 17,500 cells per tile. With two
lanes the tile places at 21,065 cells and routes at 23,009. One lane would
bring the placed total near 290,000, but it takes 16 cycles per pair and
misses the throughput target, so the lane count stays at two and the planned
size is corrected to about 395,000 cells as placed. Routing adds hold buffers
and the top's buffers over the tiles (`runs/top-route.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, floorplan, design review, verification, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/`, `tests/` | Top-level testbench, its cases and their generator, latency, four-state and scan-shift checks |
| `flow/` | Constraints by mode, flow settings and scripts of both levels |
| `scripts/` | Floorplan and scan check, supply feed points of the top |
| `signoff/` | Sign-off configuration of both levels, locked limits, open items (`pending`) |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Running

The test command is `make ci`. It runs the sign-off command's source checks
(lock, design, bench, mutants) at both levels, synthesis, the latency and
four-state checks, the flow of both levels to GDS (the tile's views come
from its routed database), the floorplan check, the scan shift through every
chain of the routed netlists with its self-test, the early sign-off checks on
the placed DEFs, equivalence of the routed netlists of both levels with
their RTL, and ends with `N passed, N failed`. Outside CI, `make signoff`
builds both levels with their views, runs the whole sign-off of the tile and
then of the top with `--record`, flat timing and the floorplan, routed, scan,
latency and four-state checks, and ends with one line per step. It goes on
past a failed step and fails unless every step passes and both runs end in
`SIGNOFF PASS`. `make handoff` collects the GDS, LEF, Liberty, netlist, SPEF
and constraints of both levels in `build/handoff/` (Integration notes).

The project needs the installed `signoff` command, which is its sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD-flow-scripts in
`$FLOW_HOME` and the ASAP7 platform. Only `SIGNOFF PASS` at every level counts
as signed off. `build/` holds every result and is rebuilt from the committed
files.

## Open items

Open items stand in `signoff/pending`. The main ones: the top's setup and
flat hold, its hold-buffer area and the buffers that repair puts over the
tiles, the top's clock tree (skew across the levels, `clk_cfg` not balanced to
`clk_core`), slew and load limits, the equivalence of the tiles' scan inputs,
which the sign-off command can't list as inserted, coverage in CI and RTL
freeze.
