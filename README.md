# Joint two-stream soft detector

The joint two-stream LoS MIMO soft detector of a microwave backhaul modem: it
equalizes each received symbol pair with a stored zero-forcing matrix, scores
a 16 x 16 grid of candidate pairs with a noise-weighted metric and writes 24
max-log LLRs per pair for the LDPC decoder. It is hardened on ASAP7 at
1.35 GHz as the top `mdet_top`, with five SRAMs, and sixteen instances of the
pair-metric tile `mdet_tile`, with two metric lanes per tile (`LANES = 2`).

![Top level as placed: the 4 x 4 tile array with its spine, the west SRAM stack, the LLR SRAMs and the south-east keep-out](doc/images/top_placed.png)

![Top level as routed (route-13): clock tree and supply straps on M4 to M7; the M8 and M9 mesh is left out of the picture](doc/images/top_routed.png)

**Status: both levels signed off by the sign-off command, two own targets
open.** RTL is frozen at commit `e193b6a`, and the outlines of both levels are
fixed (see below). Both levels are routed at full size to GDS, and both whole
sign-off runs end in `SIGNOFF PASS`: the tile's run `tile-whole` and the
top's run `whole-3` on route-13, made in one build so that the top's levels
check judged the tile's GDS. Two of the project's own figures, which the
sign-off command does not measure, stay open in `signoff/pending`: the top's
hold-buffer area (9.84% against 7%) and the clock skew across both levels at
the slow corner (168.9 ps against 120). Unless stated, figures come from the
flow of commit `7b8ee4b` (route-13, `whole-3`, `tile-whole` and flat timing
on route-13; records in `runs/`).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput | 8 cycles per pair | 8.000 cycles per pair on RTL and on the routed top's gate simulation | bench `workload`, sign-off `bench` and `gatesim`, whole-3 |
| Latency, symbol SRAM read to LLR SRAM write | at most 44 cycles | 36 (two lanes), 44 (one lane) | latency check |
| Bench runs | all pass | 12 of 12, on RTL and on the synthesized and routed netlists from four start states | sign-off `bench`, `gatesim`, whole-3 |
| Mutants caught | 85% overall, 70% control | top 93.3%, 95%; tile 96.7%, 95% | sign-off `mutants`, whole-3, tile-whole |
| Line and branch coverage | 90% | top 99.6%, 98.4%; tile 100%, 100% | sign-off `coverage`, whole-3, tile-whole, and in CI |
| Control outputs known after reset | no X | none | four-state check |
| Tile setup, SS / TT / FF | >= 0 | func +17.6 / +132.4 / +172.0 ps; shift +3,776 / +3,842 / +3,876 ps; TNS 0 | tile-whole |
| Tile hold, SS / TT / FF | >= 0 | +21.5 / +14.8 / +7.8 ps in both modes | tile-whole |
| Top setup, SS / TT / FF | >= 0 | func +3.3 / +83.8 / +125.0 ps; shift +4,171 / +4,251 / +4,292 ps; TNS 0 | whole-3 |
| Top hold, SS / TT / FF | >= 0 | +28.7 / +16.8 / +10.6 ps in both modes | whole-3 |
| Flat timing across both levels, func | >= 0 | setup +5.4 ps (SS), +120.0 ps (FF); hold +21.9 ps (SS), +8.7 ps (FF) | flat timing, route-13 |
| Flat timing across both levels, shift | >= 0 | setup +4,168.5 ps (SS), +4,301.3 ps (FF); hold +33.2 ps (SS), +12.8 ps (FF) | flat timing, route-13 |
| Stall and broadcast slack, flat | >= 0 | stall +107.7 ps (SS), +369.6 ps (FF); broadcast +81.4 ps (SS), +360.5 ps (FF) | flat timing, route-13 |
| Clock skew across both levels | 120 ps | 168.9 ps (SS), 79.0 ps (FF) in func; 161.5 ps, 72.6 ps in shift | flat timing, route-13, open |
| Clock skew within a level | within sign-off's clock checks | tile 14.1 ps, top 39.2 ps | sign-off `clocks`, tile-whole, whole-3 |
| SLVT share | at most 25% | tile 15.0%, top 10.7%, whole 14.4% | routed check, route-13 |
| Hold buffers | under 7% of cell area | tile 4.09%, top 9.84% | routed check, route-13, open |
| Router DRC | 0 | 0 at both levels | routed check, route-13 |
| DRC deck, LVS | no marker beyond a stock block's, clean | 0 judged markers on the windows that the deck draws (358 of 1,786 at the top, 36 of 56 in the tile); connectivity traced to the cells' pins at both levels | sign-off `drc` and `lvs`, whole-3, tile-whole |
| Static IR drop | 0.6% tile, 2.4% top | tile 0.44%, top 2.24% (VDD), 1.60% (VSS) | sign-off `ir`, tile-whole, whole-3 |
| Power at TT, workload | estimate 250 mW in the plan | 273.4 mW: the 16 tiles 193.5 mW (12.1 mW each, from the tile's run), the five SRAMs 39.9 mW from their Liberty views, the top's own cells 40.0 mW | sign-off `power`, whole-3 |
| Tile utilization | 68% at freeze | 68% of the frozen netlist by the outline's derivation, 65.0% routed | floorplan, tile-whole |
| Scan chains | shift through every chain | 2 tile and 33 top chains pass on the routed netlists | scan check, route-13 |
| Channels between tiles | at most 12 um, plain | 9.97 to 10.02 um, no logic | floorplan check |
| Keep-out, south-east | no cells, no M1-M4 routing | empty, blockages present | floorplan check |
| Outline | 1.25 : 1 | top 464.40 x 371.52 um, tile 69.66 x 77.76 um | floorplan |
| Cells as routed | about 320,000 | 433,820 (16 x 23,009 + 65,676) | route-13 |

The planned size of 320,000 cells assumed 17,500 cells per tile. With two
lanes the tile places at 21,065 cells and routes at 23,009. One lane would
bring the placed total near 290,000, but it takes 16 cycles per pair and
misses the throughput target, so the lane count stays at two and the planned
size is corrected to about 395,000 cells as placed.

## RTL freeze

The RTL is frozen at commit `e193b6a`, the last change asked for by a report
(the stall register per tile column, after sign-off read -55.7 ps on the
stall to the far tiles). A later change of the RTL needs a reason from a
report, a review or a failing test, named in its commit. The outlines are
fixed with it:

| Level | Die (um) | Core (um) | Basis |
|---|---|---|---|
| `mdet_tile` | 69.66 x 77.76 | 1.08 to 68.58, 1.08 to 76.68 | 68% of the frozen scan netlist's cell area with its repair margin (Floorplan, power grid and clocking, section Tile) |
| `mdet_top` | 464.40 x 371.52 | inset 1.08 on every side | the floorplan, 1.25 : 1 |

The west-edge pin order of the symbol and channel ports is published in the
integration notes (`doc/integration.rst`, section Pins).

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
(lock, design, bench, mutants, coverage) at both levels, synthesis, the latency and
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

Open items stand in `signoff/pending`, each with its figure and run. Both are
the project's own figures; the sign-off command passes both levels.

* The top's hold-buffer area, 9.84% of its cell area against 7%
  (10,669 buffers, route-13). About 40% sit on scan inputs and a quarter on
  the capture registers of the tiles' outputs in the minimum tree, below clock
  gates that each drive a whole unit's registers through a five-level subtree
  (`runs/top-closure.rst`).
* Clock skew across both levels at the slow corner, 168.9 ps against 120
  (earliest arrival 406.3 ps, latest 575.1 ps; flat timing, route-13). The
  same deep subtrees under the per-unit clock gates set the latest arrivals.
