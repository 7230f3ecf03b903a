# Joint two-stream soft detector

The joint two-stream LoS MIMO soft detector of a microwave backhaul modem: it
equalizes each received symbol pair with a stored zero-forcing matrix, scores
a 16 x 16 grid of candidate pairs with a noise-weighted metric and writes 24
max-log LLRs per pair for the LDPC decoder. It is hardened on ASAP7 at
1.35 GHz as the top `mdet_top`, with five SRAMs, and sixteen instances of the
pair-metric tile `mdet_tile`, with two metric lanes per tile (`LANES = 2`).

![Top level as placed: the 4 x 4 tile array with its spine, the west SRAM stack, the LLR SRAMs and the south-east keep-out](doc/images/top_placed.png)

**Release 1.1 is the signed-off release.** It is route-17 at commit
`ddb2558`: in a clean clone of that commit both levels end in `SIGNOFF PASS`
in their recording runs and again in their release-bar runs
(`signoff run ... --release`), with flat timing, the corner reports and the
project's own checks passing (`runs/route-17.rst`). Release 1.1 recovers
the clock and repair cost of release 1.0 without changing the RTL, the
outlines, the pins or the keep-out: the top's registers on a shallow LVT
tree, the tiles' clock pins on a tree of their own that leads them by the
tile's insertion delay, the scan chains ordered after the tree, and a
threshold recovery stage on the routed database of each level. Release 1.0 is
route-14 at commit `d1347d5` (`runs/release-1.0.rst`) and stays buildable
from its commit. The RTL is frozen at commit `e193b6a`.

## Release 1.1 against release 1.0

| Figure | Release 1.0, `d1347d5` | Release 1.1, `ddb2558` | Aim |
|---|---|---|---|
| Top registers, mean clock arrival at SS (flat) | 545.2 ps | 358.9 ps | at most 400 ps: met |
| Delay buffers padding tile and SRAM clock pins | 26 | none | none: met |
| Skew across both levels, tree's own arrivals, SS / TT / FF | 77.9 / 55.2 / 46.6 ps | 69.3 / 57.9 / 50.3 ps | at most 120 ps: met |
| Same spread with the derates, SS | 133.3 ps | 104.8 ps | at most 120 ps: met |
| Hold buffers on scan inputs, top / one tile | 2,044 / 820 | 60 / 30 | at least 75% fewer: met |
| Hold buffers, whole block, share of cell area | 3.57% (tile 3.22%, top 5.68%) | 2.15% (tile 1.78%, top 4.35%) | at most 2.5%: met |
| Leakage of the whole block at SS (estimate) | 4.75 mW | 3.39 mW, 28.7% lower | at least 20% lower: met |
| Power at TT on the workload (estimate) | 277.0 mW (tiles 197.2, SRAMs 39.9, top cells 39.9) | 278.8 mW (tiles 194.1, SRAMs 39.9, top cells 44.8) | lower: missed, see Open items |
| SLVT share, whole block | 12.5% | 6.6% | at most 25% |
| Stall / broadcast setup, flat, SS | +91.9 / +55.8 ps | +63.7 / +70.7 ps | met |
| Setup and hold, both levels and flat, SS / TT / FF, both modes | met | met | met |
| Sign-off | both levels `SIGNOFF PASS` | both levels `SIGNOFF PASS`, also under the release bars | both pass |

## Targets and results

Figures come from the clean builds of each release: release 1.0 from the
`make signoff` of commit `d1347d5` (route-14, `runs/release-1.0.rst`),
release 1.1 from the steps of `make signoff` run on a clean clone of commit
`ddb2558` with `build/` empty (route-17, `runs/route-17.rst`). Both take the
whole sign-off runs of the tile and the top (`signoff run ... --record`),
flat timing, the corner reports and the project's own checks.

| Target | Required | Release 1.0 | Release 1.1 | Check |
|---|---|---|---|---|
| Sustained throughput | 8 cycles per pair | 8.000 cycles per pair on RTL and on the routed top's gate simulation | the same | bench `workload`, sign-off `bench` and `gatesim` |
| Latency, symbol SRAM read to LLR SRAM write | at most 44 cycles | 36 (two lanes), 44 (one lane) | the same | latency check |
| Bench runs | all pass | 12 of 12 on RTL and on the synthesized and routed netlists, 15 reset runs, the formal proof of the symbol port under reset | the same | sign-off `bench`, `gatesim`; `make resets`, `make formal` |
| Mutants caught | 85% overall, 70% control | top 100.0%, 95%; tile 96.7%, 95% | top 100.0%, 95%; tile 96.7%, 95% | sign-off `mutants` |
| Line and branch coverage | 90% | top 99.6%, 98.4%; tile 100%, 100% | top 99.6%, 98.4%; tile 100%, 100% | sign-off `coverage`, also in CI |
| Control outputs known after reset | no X | none | none | four-state check |
| Tile setup, SS / TT / FF | >= 0 | func +19.6 / +130.0 / +173.4 ps; shift +3,777 / +3,844 / +3,877 ps; TNS 0 | func +14.5 / +115.0 / +169.6 ps; shift +3,762 / +3,836 / +3,877 ps; TNS 0 | sign-off `slack` |
| Tile hold, SS / TT / FF | >= 0 | +25.2 / +16.6 / +9.5 ps in both modes | +26.1 / +15.4 / +9.6 ps in both modes | sign-off `slack` |
| Top setup, SS / TT / FF | >= 0 | func +10.6 / +101.1 / +144.9 ps; shift +4,183 / +4,268 / +4,312 ps; TNS 0 | func +3.9 / +95.4 / +135.7 ps; shift +4,188 / +4,263 / +4,303 ps; TNS 0 | sign-off `slack` |
| Top hold, SS / TT / FF | >= 0 | +20.6 / +13.0 / +8.0 ps in both modes | +27.7 / +16.7 / +10.6 ps in both modes | sign-off `slack` |
| Flat timing across both levels, func, SS / TT / FF | >= 0 | setup +7.6 / +81.3 / +140.7 ps; hold +23.6 / +16.0 / +9.8 ps | setup +8.5 / +80.6 / +128.6 ps; hold +26.2 / +15.6 / +10.0 ps | flat timing |
| Flat timing across both levels, shift, SS / TT / FF | >= 0 | setup +4,176.0 / +4,265.3 / +4,311.5 ps; hold +26.0 / +16.0 / +9.8 ps | setup +4,193.5 / +4,265.5 / +4,306.1 ps; hold +26.2 / +15.6 / +10.0 ps | flat timing |
| Clock skew across top and tiles, SS / TT / FF | 120 ps | 77.9 / 55.2 / 46.6 ps (with the derates 133.3 / 95.6 / 78.1 ps) | 69.3 / 57.9 / 50.3 ps (with the derates 104.8 / 85.0 / 72.7 ps) | flat timing |
| Clock skew within a level | within sign-off's clock checks | tile 12.0 ps, top 40.9 ps | tile 12.8 ps, top 26.8 ps | sign-off `clocks` |
| SLVT share | at most 25% | tile 12.9%, top 10.0%, whole block 12.5% | tile 6.7%, top 6.0%, whole block 6.6% | routed check |
| Hold buffers | under 7% of cell area | tile 3.22%, top 5.68%, whole block 3.57% | tile 1.78%, top 4.35%, whole block 2.15% | routed check |
| Router DRC | 0 | 0 at both levels | 0 at both levels | routed check |
| DRC deck, LVS | no marker beyond a stock block's, clean | 0 judged markers on the windows that the deck draws (358 of 1,786 at the top, 36 of 56 in the tile); connectivity traced to the cells' pins at both levels | 0 judged markers on the same windows (358 of 1,786, 36 of 56); connectivity traced at both levels | sign-off `drc` and `lvs` |
| Static IR drop | 0.6% tile, 2.4% top | tile 0.39% (2.7 mV), top 2.22% (15.6 mV) `VDD`, 1.53% (10.7 mV) `VSS` | tile 0.38% (2.7 mV), top 2.25% (15.7 mV) `VDD`, 1.49% (10.4 mV) `VSS` | sign-off `ir` |
| Power at TT, workload | estimate 250 mW in the plan | 277.0 mW: the 16 tiles 197.2 mW (12.33 mW each), the five SRAMs 39.9 mW from their Liberty views (estimate), the top's own cells 39.9 mW | 278.8 mW: the 16 tiles 194.1 mW (12.13 mW each), the SRAMs 39.9 mW (estimate), the top's own cells 44.8 mW | sign-off `power` |
| Leakage, whole block, SS / TT / FF | none set | 4.75 / 1.22 / 1.01 mW (estimate: SRAMs from their typical view) | 3.39 / 0.98 / 0.85 mW (estimate, as before) | corner reports |
| Tile utilization | 68% at freeze | 68.3% placed (target 68% within one point), 72.1% routed | 68.3% placed, 71.1% routed | floorplan check, sign-off `size` |
| Die area | tile at most 5,160 um2, top at most 172,535 um2 | tile 4,905.8 um2, top 172,533.9 um2 | the same | sign-off `goals` |
| Scan chains | shift through every chain | 2 tile and 33 top chains pass on the routed netlists | the same | scan check |
| Equivalence | layout equal to RTL | synthesized netlists equal to the RTL, routed netlists equal to the synthesized ones with the clock-gate copies, at both levels | the same | `make equiv-tile`, `make equiv-top`, sign-off `equiv` |
| Channels between tiles | at most 12 um, plain | 10.00 to 10.01 um, no logic | the same | floorplan check |
| Keep-out, south-east | no cells, no M1-M4 routing | 69.66 x 77.76 um, empty, blockages present | the same | floorplan check |
| Outline | 1.25 : 1 | top 464.40 x 371.52 um, tile 66.312 x 73.98 um | the same | floorplan |
| Cells as routed | about 320,000 | 424,377 (16 x 22,663 + 61,769) | 411,351 (16 x 21,972 + 59,799) | routed check |

The planned size of 320,000 cells assumed 17,500 cells per tile. With two
lanes the tile places at 21,034 cells and routes at 22,663 in release 1.0
(21,972 in release 1.1). One lane would bring the placed total near 290,000,
but it takes 16 cycles per pair and misses the throughput target, so the lane
count stays at two and the size is about 410,000 cells as routed.

## Stall and broadcast slack

Flat timing of the top and the sixteen tiles, worst slack in ps, release 1.0
and release 1.1 (route-17). The tiles' registers moved from 16.2 ps after the
top's at SS to 4.4 ps before them. The stall, which runs from the top's
column registers into the tiles, has 28.2 ps less setup at SS than in release
1.0; the broadcast word has 14.9 ps more.

| Mode | Path | Check | SS | TT | FF |
|---|---|---|---|---|---|
| func | stall | setup | +91.9 / +63.7 | +259.4 / +243.6 | +355.1 / +342.6 |
| func | stall | hold | +181.5 / +253.0 | +125.4 / +176.8 | +88.8 / +133.9 |
| func | broadcast | setup | +55.8 / +70.7 | +266.4 / +275.8 | +380.6 / +381.4 |
| func | broadcast | hold | +115.7 / +135.2 | +71.7 / +87.5 | +42.2 / +59.3 |
| shift | stall | setup | +9,351.1 / +9,322.9 | +9,518.7 / +9,502.9 | +9,614.3 / +9,601.9 |
| shift | stall | hold | +181.5 / +253.0 | +125.4 / +176.8 | +88.8 / +133.9 |
| shift | broadcast | setup | +9,315.1 / +9,330.0 | +9,525.6 / +9,535.1 | +9,639.9 / +9,640.6 |
| shift | broadcast | hold | +115.7 / +135.2 | +71.7 / +87.5 | +42.2 / +59.3 |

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

* Power at TT on the workload is 278.8 mW against release 1.0's 277.0 mW
  (estimate), where release 1.1 aimed lower; two attempts were made. With the
  top's LVT buffers in the tile's tree, route-15 drew 294.0 mW (each tile's
  clock network 3.73 mW); with the tree builder's own buffers again the tiles
  draw 12.13 mW each, 3.1 mW less in all than in release 1.0, but the top's
  own cells draw 44.8 mW against 39.9 mW: the buffers and inverters of its
  clock tree take 13.2 mW against 8.9 mW, with its LVT tree, `BUFx24` root,
  two trunk stages and the tiles' own tree (`runs/power-baseline.rst`).
  The registers' mean arrival at SS, 358.9 ps, leaves 41 ps under the aim of
  400 ps, which smaller buffers in the top's tree could spend; that is the
  next step (`runs/route-17.rst`).
* Sign-off reads the top's setup up to 16 ps worse than the flow: the flow
  aims at 20 ps at the top and sign-off gives +3.9 ps at SS. Route-16, with
  the flow aiming at 10 ps, missed by 5.3 ps (`runs/route-16.rst`). The causes
  measured on route-13 (`runs/flow-signoff-gap.rst`) were not traced again on
  these paths.
* Flat timing reads the flow's parasitics, so its setup figures (paths
  between registers +10.1 ps at SS) may be better than sign-off's extraction
  would give by up to the gap above. A flat run on sign-off's SPEF was not made.
* The stall's setup at SS fell from +91.9 ps (release 1.0) to +63.7 ps: the
  tiles' registers now come 4.4 ps before the top's, against 16.2 ps after.
  The broadcast word's rose from +55.8 to +70.7 ps.
* The count of trunk stages (two) was chosen at the tree stage from a trial
  with two and three, not from routed figures.
* The threshold recovery keeps the top's cells on the paths into and out of
  the tiles and on its port paths (14,337 cells on route-17), since sign-off
  and flat timing read those paths worse than the top's flow.
* The kit's delay cells stay barred from hold repair: freed on route-15, they
  saved 8.7% of the top's hold-buffer area, but the repair also took them for
  the tile's output buffers, which failed the top's slew check.
* The delivered constraints count port delays from one register at all three
  corners, so they differ from the flow's at a port: by up to 0.84 ps on
  route-17 and 4.81 ps on route-15 (tolerance of the hand-off check 5 ps).
* The DRC deck at the top runs on a sample of windows. The SRAMs have
  typical-only views, so the top's timing, power and static drop are
  estimates where they rest on them.
