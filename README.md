# Joint two-stream soft detector

The joint two-stream LoS MIMO soft detector of a microwave backhaul modem: it
equalizes each received symbol pair with a stored zero-forcing matrix, scores
a 16 x 16 grid of candidate pairs with a noise-weighted metric and writes 24
max-log LLRs per pair for the LDPC decoder. It is hardened on ASAP7 at
1.35 GHz as the top `mdet_top`, with five SRAMs, and sixteen instances of the
pair-metric tile `mdet_tile`, with two metric lanes per tile (`LANES = 2`).

![Top level as placed: the 4 x 4 tile array with its spine, the west SRAM stack, the LLR SRAMs and the south-east keep-out](doc/images/top_placed.png)

**Release 1.1 is the signed-off release**: route-17 at commit `ddb2558`,
whose two levels end in `SIGNOFF PASS` in their recording and release-bar
runs (`runs/route-17.rst`). Release 1.0 is route-14 at commit `d1347d5`
(`runs/release-1.0.rst`); both stay buildable from their commits. The RTL is
frozen at commit `e193b6a`.

**Release 1.2 is not yet made.** Its first candidate is route-18, the
layout of commit `cbe3148` (`runs/route-18.rst`). It keeps the RTL, the
outlines, the pins and the keep-out of release 1.1 and adds sign-off
correlation and ECO readiness: the flow times its routed levels on the
extraction that sign-off makes, so its last report equals sign-off's and the
top aims at 10 ps of setup like the tile; flat timing reads sign-off's
extraction; spare cells stand at both levels; and the top's gate copies lose
their `BUFx24` roots, which takes the power under release 1.0's. Main
still builds route-18: its flow has not changed since that commit. Built
again from an empty `build/` at commit `45ab614`, where flat timing judges
every setup and hold figure and sign-off's RTL check covers LLR formation
(`runs/route-18-checks.rst`), both levels end in `SIGNOFF PASS` in their
whole recording runs (tile 27 checks, top 29), and flat timing on sign-off's
extraction meets setup and hold in both modes at every corner. Its one miss
is the clock spread with the derates at SS, 134.1 ps against the 120 ps
allowed, which stands in `signoff/pending`; route-18 is therefore not
released, its release-bar run of the top was not made, and the top's tree is
to be balanced again (Open items).

## Release 1.2 against release 1.1

Release 1.2's figures come from route-18 (`runs/route-18.rst`), built
again at commit `45ab614` (`runs/route-18-checks.rst`): both levels' from
their whole recording runs of that build, flat timing from sign-off's
extraction in those runs. The two builds gave the same figures.

| Figure | Release 1.1, `ddb2558` | Route-18, `cbe3148` | Aim |
|---|---|---|---|
| Flat timing | on the router's parasitics; setup between registers +10.1 ps at SS | on sign-off's extraction: func setup +3.7 / +93.8 / +131.8 ps, hold +26.5 / +16.2 / +10.0 ps (SS / TT / FF); shift setup +4,191.1 / +4,266.0 / +4,307.3 ps, hold +26.5 / +16.2 / +9.7 ps | setup and hold met everywhere: met |
| Flow minus sign-off, worst slack | top setup +16.1 ps at SS | tile and top 0.0 ps in setup at SS, TT and FF and in hold at SS and FF (func; at the top the shift mode's hold at FF is 0.3 ps lower) | within 2 ps: met |
| Top's routed setup aim | 20 ps | 10 ps, as the tile | 10 ps: met |
| Spare cells | none | tile 16 sets, 21.2 um2 (0.65%); top 58 sets, 77.0 um2 (0.88%); every logic cell within 19.1 um (tile) and 45.0 um (top) of a full set | 0.5 to 1%, about 20 um and 50 um: met |
| Power at TT on the workload (estimate) | 278.8 mW (tiles 194.1, SRAMs 39.9, top cells 44.8) | 274.8 mW (tiles 193.4, SRAMs 39.9, top cells 41.5) | below 277.0 mW: met |
| Top registers, mean clock arrival at SS (flat) | 358.9 ps | 374.6 ps | at most 400 ps: met |
| Skew across both levels, SS / TT / FF; spread with the derates at SS | 69.3 / 57.9 / 50.3 ps; 104.8 ps | 99.3 / 72.5 / 58.8 ps; 134.1 ps | at most 120 ps: skew met, spread **missed** |
| Hold buffers, whole block, share of cell area | 2.15% (tile 1.78%, top 4.35%) | 2.20% (tile 1.66%, top 5.43%) | at most 2.5%: met |
| Leakage of the whole block at SS (estimate) | 3.39 mW | 3.25 mW, of which the spare cells 0.004 mW | no higher: met |
| SLVT share, whole block | 6.6% | 6.0% | at most 25%: met |
| Stall / broadcast setup, flat, SS | +63.7 / +70.7 ps (router's parasitics) | +84.0 / +76.6 ps (sign-off's extraction) | met |
| `make signoff` | steps started by hand | one target, steps side by side in 4 slots; its first run failed for memory, its second was stopped in the top's DRC deck (`runs/route-18.rst`) | one target: made, no clean pass yet |
| Sign-off | both levels `SIGNOFF PASS`, also under the release bars | both levels `SIGNOFF PASS` in their whole recording runs (tile 27 checks, top 29); the tile also under the release bars; the top's release-bar run not made | both pass under the release bars: **open** |

Route-18 is not a release: flat timing on sign-off's extraction misses
the spread at SS. The miss stands in `signoff/pending` with its figure, so
`make flat-timing` passes it as open; every slack figure of flat timing is
met. The tiles' registers now come 34.8 ps before the top's at SS (tile mean
339.8 ps, top mean 374.6 ps), against 4.4 ps in release 1.1: the spare cells
took the tile's insertion delay down by 17.8 ps, and the top's smaller
register tree took its registers 15.7 ps later, while the tiles' clock pins
hang on an unchanged tree of their own, and the count of trunk stages that
sets the lead (two) was chosen on route-17 (Open items).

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

On route-18, timed on sign-off's extraction, the stall has setup +84.0 /
+257.5 / +354.2 ps and hold +278.6 / +183.7 / +132.8 ps at SS / TT / FF in
the func mode, and the broadcast word setup +76.6 / +281.4 / +381.5 ps and
hold +177.2 / +106.4 / +62.7 ps (`runs/route-18.rst`, section Flat timing).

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
| `scripts/` | Floorplan, routed and flat timing checks, power by group, supply feed points of the top |
| `signoff/` | Sign-off configuration of both levels, locked limits, open items (`pending`) |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Running

The test command is `make ci`. It runs the sign-off command's source checks
(lock, design, bench, mutants, coverage) at both levels, synthesis, the
latency, four-state and reset runs, the formal proof of the symbol port under
reset, the flow of both levels to GDS (the tile's views come from its routed
database), the floorplan and routed checks with the routed check's self-test,
the self-test of the flat timing verdict, the scan shift through every chain of the routed netlists with its self-test,
the early sign-off checks on the placed DEFs, and the equivalence of both
levels' netlists with their RTL, and ends with `N passed, N failed`.

Outside CI, `make signoff` builds both levels with their views and hand-off
files, runs the whole sign-off of the tile and then of the top with
`--record`, flat timing on sign-off's extraction, the corner reports, the
power by group and the floorplan, routed, scan, latency, four-state, reset and
formal checks. Make runs these steps side by side in `SIGNOFF_JOBS` slots
(default 4), each once the steps whose files it reads have ended, with a
pinned thread count for each tool: the router at `PNR_THREADS`, each sign-off
run at `SIGNOFF_CHECKS` checks at once, the flat sessions two at a time. Each step's log is
in `build/signoff/steps/`, and `summary.txt` there ends with one line per
step, giving its result, its start and its length, and the wall time of the
whole target. The target goes on past a failed step and fails unless every
step passes and both runs end in `SIGNOFF PASS`. With `SIGNOFF_RELEASE=1` the
whole runs are release runs, which compare their figures with the record in
`runs/signoff.csv` instead of writing it, and keep their files in
`build/signoff-release/`, so that `make signoff-top SIGNOFF_RELEASE=1` can
run beside the recording run of the same build. `SIGNOFF_CHECKS` (default 4)
is the count of checks that each sign-off run makes at once. `make
flat-timing` reads sign-off's extraction from the whole runs of the same
build; `FLAT_PARASITICS=flow` makes it read the router's instead, into
`build/flat/flow/`. Its six sessions (two modes, three corners) write their
figures, and `scripts/check_flat.py` then judges them: every setup and hold
figure (overall, between registers, at the ports, stall and broadcast) not
negative, the skew at most 120 ps, and at SS the top's mean clock arrival at
most 400 ps and the spread with the derates at most 120 ps. A miss passes only
under a `flat/MODE/CORNER/FIGURE` row of `signoff/pending` that gives its
figure (`doc/verification.rst`, section Flat timing).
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

`signoff/pending` holds one row, the spread below. Release 1.1 is the
signed-off release. What the first build of release 1.2 (route-18) leaves
open, with its figure and cause:

* The clock spread across both levels with the derates is 134.1 ps at SS in
  flat timing on sign-off's extraction, over the 120 ps allowed (release 1.1:
  104.8 ps); it stands in `signoff/pending` as
  `flat/*/slow/derated_spread_ps`, under which flat timing passes it as
  open. The tiles'
  registers come 34.8 ps before the top's at SS (mean 339.8 against
  374.6 ps): the spare cells lowered the tile's insertion delay by 17.8 ps
  and the top's smaller register tree made its registers 15.7 ps later,
  while the tiles' clock pins keep their own tree and the two trunk stages
  chosen on route-17. The flow computes the tile pins' aim but does not
  balance them to it; it has to (`runs/route-18.rst`, section Flat timing).
  A trial with one trunk stage gave a spread of 113.5 ps and 4.62% hold
  buffers at the top, but missed flat setup by 3.5 ps from the input
  `llr_ready` (section Trial with one trunk stage).
* Release 1.1's power at TT on the workload, 278.8 mW, stays above release
  1.0's 277.0 mW (estimate). Route-18, the third attempt, draws 274.8 mW:
  the top's own cells 41.5 mW against 44.8 mW, with its register tree built
  from `BUFx12f` and smaller LVT buffers (`runs/clock-tree-1.2.rst`). A
  release 1.2 that balances the tiles' clock pins again must keep it under
  277.0 mW.
* The top's release-bar run of route-18 was not made, since route-18 is not
  to be released. Its whole recording run passed 29 checks in 4,612 s at 10
  checks at once (`runs/route-18-checks.rst`).

* The router's routed repair still extracts by itself between its rounds, so
  the repair judges each round on the router's parasitics, and only the steps
  after it (the threshold recovery, the clock gates' enables and the routed
  report) time on sign-off's extraction (`runs/flow-signoff-gap-1.2.rst`).
  The last report equals sign-off's; the repair's own aim is still met only
  through the recovery's speed-up of the endpoints under the aim.
* The hold buffers at the top rose from 4.35% of its cell area (release 1.1)
  to 5.43% (5,503 buffers); the whole block stays at 2.20%. The cause was not
  traced.
* Each clock pin's minimum period in the tile's views is the tile's own least
  period as the timer reports it, written over the timing model's figure,
  which counted the derates on the clock path that launch and capture share
  (730.72 ps written for 740.07 ps at SS, `runs/route-18.rst`).
* The spare flip-flops have no scan pins and are on no chain, so an ECO that
  uses one leaves it out of scan. No functional ECO was made with the spares;
  their use is described in the integration notes (section Spare cells). The
  floorplan check's distance rule would not catch the loss of a single inner
  set of the tile, whose cells then still lie within 20 um of a neighbouring
  set; its count of sets does.
* The delivered constraints count port delays from one register at all three
  corners, so they differ from the flow's at a port: by up to 0.81 ps on
  route-18 (tolerance of the hand-off check 5 ps).
* Flat timing holds a sign-off SPEF as stale by its date against the netlist,
  not by its content.
* The threshold recovery keeps the top's cells on the paths into and out of
  the tiles and on its port paths, since flat timing reads those paths worse
  than the top's flow.
* The kit's delay cells stay barred from hold repair: freed on route-15, they
  saved 8.7% of the top's hold-buffer area, but the repair also took them for
  the tile's output buffers, which failed the top's slew check.
* The count of trunk stages (two) was chosen at the tree stage from a trial
  with two and three, not from routed figures.
* The DRC deck at the top runs on a sample of windows. The SRAMs have
  typical-only views, so the top's timing, power and static drop are
  estimates where they rest on them.
