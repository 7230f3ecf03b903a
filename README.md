# Joint two-stream soft detector

The joint two-stream LoS MIMO soft detector of a microwave backhaul modem: it
equalizes each received symbol pair with a stored zero-forcing matrix, scores
a 16 x 16 grid of candidate pairs with a noise-weighted metric and writes 24
max-log LLRs per pair for the LDPC decoder. It is hardened on ASAP7 at
1.35 GHz as the top `mdet_top`, with five SRAMs, and sixteen instances of the
pair-metric tile `mdet_tile`, with two metric lanes per tile (`LANES = 2`).

![Top level as placed: the 4 x 4 tile array with its spine, the west SRAM stack, the LLR SRAMs and the south-east keep-out](doc/images/top_placed.png)

**Status: not signed off.** Both levels are placed at full size and meet the
clock on the placement, with ideal clocks and estimated wires. Clock trees,
routing, GDS and a whole sign-off run have not been done. The tile's figures
come from run `placement, repaired` (commit `755878a`) and the top's from run
`top-mission-paths` (commit `5bc35b1`), both in `runs/`, unless stated.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained throughput | 8 cycles per pair | 8.000 cycles per pair | bench `workload`, sign-off bench check |
| Latency, symbol SRAM read to LLR SRAM write | at most 44 cycles | 36 (two lanes), 44 (one lane) | latency check |
| Bench runs | all pass | 12 of 12 | sign-off `bench` |
| Mutants caught | 85% overall, 70% control | 93.3%, 95% | sign-off `mutants` |
| Line and branch coverage | 90% | 99.8%, 99.0% (not yet in CI) | bench coverage run, `8facb8e` |
| Control outputs known after reset | no X | none | four-state check |
| Tile setup slack, slow corner | >= 0 | +22.3 ps placed, ideal clocks | placement, repaired |
| Top setup slack, slow corner | >= 0 | +27.5 ps placed, ideal clocks | top-mission-paths |
| Hold slack, fast corner | >= 0 | tile +3.1 ps, top -5.0 ps, before the tree and hold repair | same runs, open |
| SLVT share | at most 25% | tile 20.0%, top 8.4%, whole 18.3% | same runs |
| Tile utilization | 68% | 61.4% | placement, repaired |
| Scan chains | shift through every chain | 2 tile and 33 top chains pass on the placed netlists | scan check, `doc/verification.rst` |
| Channels between tiles | at most 12 um, plain | 9.97 to 10.02 um, no logic | floorplan check |
| Keep-out, south-east | no cells, no M1-M4 routing | empty, blockages present | floorplan check |
| Outline | 1.25 : 1 | 464.40 x 371.52 um | floorplan |
| Cells as placed | about 320,000 | 394,866 (16 x 21,065 + 57,826) | same runs |
| Clock skew | 120 ps | not measured, no tree | open |
| Hold buffers | under 7% of cell area | not measured, no hold repair | open |
| Static IR drop | 0.6% tile, 2.4% top | not analysed | open |
| Port budgets, stall and broadcast slack | per the limits | not measured flat | open |

The planned size of 320,000 cells assumed 17,500 cells per tile. With two
lanes the tile places at 21,065 cells. One lane would bring the total near
290,000, but it takes 16 cycles per pair and misses the throughput target, so
the lane count stays at two and the planned size is corrected to about
395,000 cells.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, floorplan, design review, verification |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/`, `tests/` | Top-level testbench, its cases and their generator, latency, four-state and scan-shift checks |
| `flow/` | Constraints by mode, flow settings and scripts of both levels |
| `scripts/` | Floorplan and scan check |
| `signoff/` | Sign-off configuration of both levels, locked limits, open items (`pending`) |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Running

The test command is `make ci`. It runs the sign-off command's source checks
(lock, design, bench, mutants) at both levels, synthesis, the latency and
four-state checks, placement of both levels, the floorplan check, the scan
shift through every chain of the placed netlists with its self-test, the early
sign-off checks on the placed DEFs and equivalence of the synthesized netlists
with the RTL, and ends with `N passed, N failed`.

The project needs the installed `signoff` command, which is its sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD-flow-scripts in
`$FLOW_HOME` and the ASAP7 platform. Only `SIGNOFF PASS` at every level counts
as signed off. `build/` holds every result and is rebuilt from the committed
files.

## Open items

Open items stand in `signoff/pending`. The main ones: the clock trees,
routing, GDS, views from the routed tile, a whole sign-off run, flat timing
across the levels, power and IR drop, and equivalence of the placed netlists,
which is run on the synthesized netlists only.
