# Joint two-stream soft detector

The joint two-stream LoS MIMO soft detector of a microwave backhaul modem: it
equalizes each received symbol pair with a stored zero-forcing matrix, scores
a 16 x 16 grid of candidate pairs with a noise-weighted metric and writes 24
max-log LLRs per pair for the LDPC decoder. It is hardened on ASAP7 at
1.35 GHz as the top `mdet_top`, with five SRAMs, and sixteen instances of the
pair-metric tile `mdet_tile`, with two metric lanes per tile (`LANES = 2`).

![Top level as placed: the 4 x 4 tile array with its spine, the west SRAM stack, the LLR SRAMs and the south-east keep-out](doc/images/top_placed.png)

**Release 1.0 is the signed-off release; release 1.1 is not yet made.**
Release 1.0 is route-14 at commit `d1347d5`: both levels end in
`SIGNOFF PASS` in the clean `make signoff` of that commit
(`runs/release-1.0.rst`), and it stays buildable from its commit. Release 1.1
recovers the clock and repair cost that release 1.0 carries, without changing
the RTL, the outlines, the pins or the keep-out: a shallow top clock tree in
LVT with the tiles on a tree of their own, the scan chains ordered after the
tree and a threshold recovery stage on the routed database of each level. Its
first layout, route-15 (commit `cb012dd`), was built from a clean clone and
signed off at the tile, but the top fails sign-off's `electrical` check on
the slew of ten nets that the tiles' output buffers drive
(`runs/route-15.rst`). The cause, delay cells taken for those buffers, is
removed at commit `6c55d67`, which has not yet had a whole sign-off run.
The RTL is frozen at commit `e193b6a`.

## Route-15 against release 1.0

The aims of release 1.1 against release 1.0 and route-15 (the runs of
`runs/route-15.rst`, not signed off at the top):

| Figure | Release 1.0, `d1347d5` | Route-15, `cb012dd` | Aim |
|---|---|---|---|
| Top registers, mean clock arrival at SS (flat) | 545.2 ps | 313.2 ps | at most 400 ps |
| Delay buffers padding tile and SRAM clock pins | 26 | none | none |
| Skew across both levels, tree's own arrivals, SS / TT / FF | 77.9 / 55.2 / 46.6 ps | 68.8 / 61.8 / 60.0 ps | at most 120 ps |
| Same spread with the derates, SS | 133.3 ps | 101.6 ps | at most 120 ps |
| Hold buffers on scan inputs, top / one tile | 2,044 / 820 | 61 / 56 | at least 75% fewer |
| Hold buffers, whole block, share of cell area | 3.57% (tile 3.22%, top 5.68%) | 1.59% (tile 1.34%, top 3.18%) | at most 2.5% |
| Leakage of the whole block at SS (estimate) | 4.75 mW | 3.68 mW, 22.5% lower | at least 20% lower |
| Power at TT on the workload (estimate) | 277.0 mW (tiles 197.2, SRAMs 39.9, top cells 39.9) | 294.0 mW (tiles 210.7, SRAMs 39.9, top cells 43.5): missed | lower |
| SLVT share, whole block | 12.5% | 6.2% | at most 25% |
| Stall / broadcast setup, flat, SS | +91.9 / +55.8 ps | +110.6 / +107.2 ps | met |
| Sign-off | both levels `SIGNOFF PASS` | tile `SIGNOFF PASS`, top fails `electrical` | both pass |

## Targets and results of release 1.0

Figures come from the release run on commit `d1347d5`: the whole sign-off
runs of the tile and the top (`signoff run ... --record`), flat timing, the
corner reports and the project's own checks, all made by one `make signoff`
from a clean checkout with `build/` empty. The layout is route-14
(`runs/clock-structure.rst`).

| Target | Required | Measured | Check |
|---|---|---|---|
| Sustained throughput | 8 cycles per pair | 8.000 cycles per pair on RTL and on the routed top's gate simulation | bench `workload`, sign-off `bench` and `gatesim` |
| Latency, symbol SRAM read to LLR SRAM write | at most 44 cycles | 36 (two lanes), 44 (one lane) | latency check |
| Bench runs | all pass | 12 of 12 on RTL and on the synthesized and routed netlists, 15 reset runs, the formal proof of the symbol port under reset | sign-off `bench`, `gatesim`; `make resets`, `make formal` |
| Mutants caught | 85% overall, 70% control | top 100.0%, 95%; tile 96.7%, 95% | sign-off `mutants` |
| Line and branch coverage | 90% | top 99.6%, 98.4%; tile 100%, 100% | sign-off `coverage`, also in CI |
| Control outputs known after reset | no X | none | four-state check |
| Tile setup, SS / TT / FF | >= 0 | func +19.6 / +130.0 / +173.4 ps; shift +3,777 / +3,844 / +3,877 ps; TNS 0 | sign-off `slack` |
| Tile hold, SS / TT / FF | >= 0 | +25.2 / +16.6 / +9.5 ps in both modes | sign-off `slack` |
| Top setup, SS / TT / FF | >= 0 | func +10.6 / +101.1 / +144.9 ps; shift +4,183 / +4,268 / +4,312 ps; TNS 0 | sign-off `slack` |
| Top hold, SS / TT / FF | >= 0 | +20.6 / +13.0 / +8.0 ps in both modes | sign-off `slack` |
| Flat timing across both levels, func, SS / TT / FF | >= 0 | setup +7.6 / +81.3 / +140.7 ps; hold +23.6 / +16.0 / +9.8 ps | flat timing |
| Flat timing across both levels, shift, SS / TT / FF | >= 0 | setup +4,176.0 / +4,265.3 / +4,311.5 ps; hold +26.0 / +16.0 / +9.8 ps | flat timing |
| Clock skew across top and tiles, SS / TT / FF | 120 ps | 77.9 / 55.2 / 46.6 ps in both modes (tree's own arrivals at every register and SRAM of both levels; with the derates 133.3 / 95.6 / 78.1 ps) | flat timing |
| Clock skew within a level | within sign-off's clock checks | tile 12.0 ps, top 40.9 ps | sign-off `clocks` |
| SLVT share | at most 25% | tile 12.9%, top 10.0%, whole block 12.5% | routed check |
| Hold buffers | under 7% of cell area | tile 3.22%, top 5.68%, whole block 3.57% | routed check |
| Router DRC | 0 | 0 at both levels | routed check |
| DRC deck, LVS | no marker beyond a stock block's, clean | 0 judged markers on the windows that the deck draws (358 of 1,786 at the top, 36 of 56 in the tile); connectivity traced to the cells' pins at both levels | sign-off `drc` and `lvs` |
| Static IR drop | 0.6% tile, 2.4% top | tile 0.39% (2.7 mV), top 2.22% (15.6 mV) `VDD`, 1.53% (10.7 mV) `VSS` | sign-off `ir` |
| Power at TT, workload | estimate 250 mW in the plan | 277.0 mW: the 16 tiles 197.2 mW (12.33 mW each, from the tile's run), the five SRAMs 39.9 mW from their Liberty views (estimate), the top's own cells 39.9 mW | sign-off `power` |
| Leakage, whole block, SS / TT / FF | none set | 4.75 / 1.22 / 1.01 mW (estimate: SRAMs from their typical view) | corner reports |
| Tile utilization | 68% at freeze | 68.3% placed (target 68% within one point), 72.1% routed | floorplan check, sign-off `size` |
| Die area | tile at most 5,160 um2, top at most 172,535 um2 | tile 4,905.8 um2, top 172,533.9 um2 | sign-off `goals` |
| Scan chains | shift through every chain | 2 tile and 33 top chains pass on the routed netlists | scan check |
| Equivalence | layout equal to RTL | synthesized netlists equal to the RTL, routed netlists equal to the synthesized ones with the clock-gate copies, at both levels | `make equiv-tile`, `make equiv-top`, sign-off `equiv` |
| Channels between tiles | at most 12 um, plain | 10.00 to 10.01 um, no logic | floorplan check |
| Keep-out, south-east | no cells, no M1-M4 routing | 69.66 x 77.76 um, empty, blockages present | floorplan check |
| Outline | 1.25 : 1 | top 464.40 x 371.52 um, tile 66.312 x 73.98 um | floorplan |
| Cells as routed | about 320,000 | 424,377 (16 x 22,663 + 61,769) | routed check |

The planned size of 320,000 cells assumed 17,500 cells per tile. With two
lanes the tile places at 21,034 cells and routes at 22,663. One lane would
bring the placed total near 290,000, but it takes 16 cycles per pair and
misses the throughput target, so the lane count stays at two and the size is
about 424,000 cells as routed.

## Stall and broadcast slack

Flat timing of the top and the sixteen tiles in release 1.0, worst slack in
ps. Route-15 reads +110.6 ps of stall and +107.2 ps of broadcast setup at SS
(`runs/route-15.rst`).

| Mode | Path | Check | SS | TT | FF |
|---|---|---|---|---|---|
| func | stall | setup | +91.9 | +259.4 | +355.1 |
| func | stall | hold | +181.5 | +125.4 | +88.8 |
| func | broadcast | setup | +55.8 | +266.4 | +380.6 |
| func | broadcast | hold | +115.7 | +71.7 | +42.2 |
| shift | stall | setup | +9,351.1 | +9,518.7 | +9,614.3 |
| shift | stall | hold | +181.5 | +125.4 | +88.8 |
| shift | broadcast | setup | +9,315.1 | +9,525.6 | +9,639.9 |
| shift | broadcast | hold | +115.7 | +71.7 | +42.2 |

## RTL freeze and outlines

The RTL is frozen at commit `e193b6a`. Since then only the testbench, the
flow and the documents have changed. The outlines are fixed with it, and the
tile's outline was drawn again at 68% of its placed cells, inside the locked
die area:

| Level | Die (um) | Core (um) | Basis |
|---|---|---|---|
| `mdet_tile` | 66.312 x 73.98 | 1.08 to 65.232, 1.08 to 72.9 | the placed tile at 68% of its core (Floorplan, power grid and clocking, section Tile) |
| `mdet_top` | 464.40 x 371.52 | inset 1.08 on every side | the floorplan, 1.25 : 1 |

The west-edge pin order of the symbol and channel ports is published in the
integration notes (`doc/integration.rst`, section Pins), and the south-east
keep-out keeps its published 69.66 x 77.76 um.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, floorplan and clocking, design review, verification, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/`, `tests/` | Top-level testbench, its cases and their generator, latency, four-state, reset, scan-shift and formal checks |
| `flow/` | Constraints by mode, flow settings and scripts of both levels |
| `scripts/` | Floorplan and routed checks, supply feed points of the top |
| `signoff/` | Sign-off configuration of both levels, locked limits, open items (`pending`, empty) |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Running

The test command is `make ci`. It runs the sign-off command's source checks
(lock, design, bench, mutants, coverage) at both levels, synthesis, the
latency, four-state and reset runs, the formal proof of the symbol port under
reset, the flow of both levels to GDS (the tile's views come from its routed
database), the floorplan and routed checks with the routed check's self-test,
the scan shift through every chain of the routed netlists with its self-test,
the early sign-off checks on the placed DEFs, and the equivalence of both
levels' netlists with their RTL, and ends with `N passed, N failed`.

Outside CI, `make signoff` builds both levels with their views and hand-off
files, runs the whole sign-off of the tile and then of the top with
`--record`, flat timing, the corner reports, the power by group and the
floorplan, routed, scan, latency, four-state, reset and formal checks, and
ends with one line per step.
It goes on past a failed step and fails unless every step passes and both runs
end in `SIGNOFF PASS`. With `SIGNOFF_RELEASE=1` the whole runs are release runs,
which compare their figures with the record instead of writing it.
`make handoff` collects the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and stand-alone constraints of each mode for both levels, with the scan chain
descriptions, in `build/handoff/` (Integration notes). `make hold-report`
gives the hold buffers of both levels by endpoint class, and
`make power-groups` the power at TT and the leakage by group.

The project needs the installed `signoff` command, which is its sign-off, and
the four tools named in `tools/README.rst`, with OpenROAD-flow-scripts in
`$FLOW_HOME` and the ASAP7 platform. Only `SIGNOFF PASS` at every level counts
as signed off. `build/` holds every result and is rebuilt from the committed
files.

## Open items

`signoff/pending` is empty. What release 1.1 leaves open, with its figure and
cause:

* Release 1.1 is not made. The top of route-15 fails sign-off's `electrical`
  check: ten pins over the slew limit of 0.32 ns at SS (worst 0.42 ns), on
  the nets that the tiles' `mo_data` output buffers drive, which the repair had
  made delay cells. The fix (commit `6c55d67`) has had no whole sign-off run,
  so the recording and release-bar runs of release 1.1 are still to be made.
  Every other check of the top's run passed (27; slack: setup +3.5 /
  +89.0 / +132.9 ps and hold +28.7 / +16.7 / +7.5 ps at SS / TT / FF, worst
  over both modes); the tile signs off, also under the release bars.
* Flat timing counts the port budgets from the register nearest the mean
  arrival over both levels' registers, while the top's sign-off counts them
  from the top's own. The tiles' registers are clocked 14.5 ps after the
  top's at SS on route-15, so the port paths read -16.2 ps there (the top's
  sign-off reads +3.5 ps); the paths between registers read +10.4 ps.
* The tiles lead the top's registers through one added stage of the
  registers' tree, a count set from flat timing of the routed layout. The
  registers' tree of route-15 came 25 ps earlier at the tree stage than in the
  run that set the count, so the tiles' registers are 14.5 ps late there.
  A count chosen on routed figures, or a trim of the tile tree after routing,
  would be the next step (`runs/clock-tree-1.1.rst`).
* The threshold recovery keeps the top's cells on the paths into and out of
  the tiles, since sign-off read the stall path into a tile at +0.6 ps once
  they were spent. The top's own leakage falls by 13% and the tile's by 28%.
* Power at TT on the workload rose from 277.0 to 294.0 mW on route-15
  (estimate). Each tile's clock network draws 3.73 mW against 2.65 mW, since
  its tree is now built from LVT buffers with a BUFx24 root, and the top's own
  cells 43.5 mW against 39.9 mW. The tile's insertion delay matters less than
  the top's, so building the tile's tree from smaller buffers again is the next
  step.
* Freed for hold on route-15, the kit's delay cells saved 8.7% of the top's
  hold-buffer area, but the repair also took them for the tile's output
  buffers, which failed the top's slew check. They are barred again, since
  hold repair has no setting that keeps a cell to hold buffers.
* The delivered constraints count port delays from one register at all three
  corners, so they differ from the flow's by up to 4.81 ps at a port
  (tolerance of the hand-off check 5 ps).
* The DRC deck at the top runs on a sample of windows. The SRAMs have
  typical-only views, so the top's timing, power and static drop are
  estimates where they rest on them.
