Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the tile boundary and the corners, the clock and power plans, and the design's
own hazards. Each row below is a fault that a failing case showed, with the fix
that the specification now carries and the bench run or flow run that covers
it. Bench runs are named by their ``+test`` argument. Rows 26 to 35 come from
the review of release 1.1's clock plan (floorplan document, section
Clocking), read against the requirements and the plan alone. Rows 36 to 49
come from the review of release 1.2's spare-cell plan (floorplan document,
sections Tile, Spare cells and Top, Spare cells), read against the
requirements and the floorplan document alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Frames k and k+1 back to back with different LLR shifts. A shift copied at frame k+1's first pair reaches frame k's last pairs, still in the pipeline (round(100/8) = 13 against round(100/16) = 6).
     - high
     - Per-frame settings are sampled at a frame's first pair and travel with the pair in the pair-information queue.
     - ``frames``
   * - 2
     - A pair names a new block four slots after the last change. One set of front-end registers cannot hold both blocks, and a wait through the global stall would also hold the table writes in the broadcast word, so the stall never clears.
     - high
     - Look-ahead FIFO of block changes, prefetch into a second front-end set and the tiles' second tables, swap at the pair's slot, empty slots (never the stall) for any wait.
     - ``blocks``
   * - 3
     - In reset the symbol buffer is empty, underrun sets the stall and every clock gate closes, so synchronous resets see no edge and the tile's slot state stays unknown.
     - medium
     - The stall register is 0 in reset, the synchronized reset forces every clock-gate enable, and the span excludes the symbol fill and the LLR drain.
     - ``reset_core``, ``reset_both``, four-state simulation
   * - 4
     - With one lane the slot is 16 cycles and the planned latency is 45 cycles against the 44-cycle bound.
     - medium
     - The redundant 25th minimum is dropped, minima leave in six groups of four, and the last minimum update writes the output register. With the seven-stage metric of the specification the latency is 36 cycles with two lanes and 44 with one.
     - latency check with ``LANES`` = 1 and 2
   * - 5
     - A broadcast register at the spine's center makes the word cross the spine's west half twice, 776 of 875 M4 and M6 tracks in a 24 um spine.
     - medium
     - The broadcast register stands once for each tile column and is fed from the front end at the spine's west end, so the word crosses the spine once and each copy drives only its column's four tiles. The stall is the OR of two registers, one beside the LLR buffer and one in the sequencer, so no stall path crosses the die twice. The spine is widened from the first global route.
     - global-route congestion map of the top, flat timing of the broadcast and stall paths
   * - 6
     - Carrier recovery keeps sending while the LLR port is held. An 8-entry FIFO of side bits per pair overflows at the ninth pair and falls out of step with the symbol SRAM, or, if its fullness lowers ``sym_ready``, only 8 of 512 words are usable and a bank that swaps when full never swaps.
     - high
     - The FIFO holds only block changes, each with its pair's sequence number. ``sym_ready`` falls while 7 or more block changes are pending (interface specification, section Symbol pairs), so the 8 entries never overflow. Banks swap whenever the drain bank is empty and the fill bank is not.
     - ``backpressure``
   * - 7
     - Blocks change every five pairs. The load of the block after next starts at the swap and overwrites the tiles' table and the front-end set while pairs of the previous block still read them.
     - high
     - Every pair carries its set select to the tile's table read. A load writes the front-end set only 14 span cycles after the last pair that used it started, and the tiles' table only ``13 + SLOT`` span cycles after.
     - ``blocks``
   * - 8
     - The stall rises while a block load sends table entries. Entries sent into the held broadcast register are lost, and the load reports complete with stale entries.
     - high
     - The load sequence, its entry counter and its writes advance only when the span does. SRAM words already read are kept in the staging register through a stall.
     - ``backpressure``, ``blocks``
   * - 9
     - ``rst_cfg_n`` is asserted just before a ``clk_cfg`` edge. An asynchronously cleared synchronizer drops its output inside the setup window of the configuration registers, so the LLR shift can be taken half cleared, and ready outputs fall mid-cycle outside their port budgets.
     - medium
     - Each reset port passes as data through two flip-flops of its own clock with no asynchronous clear, so assertion and release are both synchronous. Only that output drives registers, clock-gate enables and ready outputs, and the minimum reset length counts its two cycles.
     - ``reset_cfg``, ``reset_both``

Review of the clock structure and the 68% outline
-------------------------------------------------

The copied clock gates, the balanced SRAM and tile clock pins, the skew
measure and the redrawn tile and array changed the clocking plan after RTL
freeze. The plan was reviewed again in the same way, from the requirements and
the plan alone, and the closure of route-13's open targets is listed with it.
The runs named are route-14 and the whole sign-off runs of its release run
(``runs/release-1.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - One clock gate per top unit drives up to 3,168 registers through a five-level subtree. Launch and capture registers under different gates share little of their clock paths, and the derates turn the rest into hold pessimism: 9.84% of the top's cell area in hold buffers, 40% of them on scan inputs.
     - high
     - Each gate is copied for every group of at most 32 registers and stands in its group, under a balanced trunk (Floorplan, power grid and clocking, section Clocking). The layout's netlist is proved against the synthesized one with the copies allowed.
     - routed check (hold buffers 5.68% at the top, 3.22% in the tile, 3.57% over the block), ``make equiv-tile``, ``make equiv-top``
   * - 11
     - The skew across the levels was the derated spread of arrivals (168.9 ps at SS), while sign-off's skew within a level is the tree's own, so one target had two measures.
     - medium
     - The skew is the spread of the tree's own arrivals over every register and SRAM clock pin of both levels, at SS, TT and FF in both modes, with the derated spread reported beside it.
     - ``make flat-timing`` (77.9, 55.2 and 46.6 ps)
   * - 12
     - The tile placed at 61.4% of its core against the 68% at RTL freeze, and its die was over the locked 5,160 um2.
     - high
     - The outline is drawn for 68% at placement (66.312 x 73.98 um), and the floorplan check holds the placed tile to 68% within one point.
     - ``make check-floorplan`` (68.3%), sign-off ``size``
   * - 13
     - On one path the flow read -4.2 ps, a plain timing session on its parasitics -5.9 ps and sign-off -1.4 ps.
     - medium
     - The causes are the flow's extraction, the router's timer, both corners in one session and constraints read before extraction (``runs/flow-signoff-gap.rst``). The routed repair extracts first and aims at 10 ps of setup and 7 ps of hold.
     - the release run's whole runs of both levels
   * - 14
     - Three top mutants survived: the read-ahead limit of the LLR buffer, ``~lower[2]`` in the minimum tree and the reset of the symbol port's push.
     - medium
     - The read-ahead is given in the interface specification and tested exactly, a line-order phase kills the second, and a proof shows the third changes no port under resets of the minimum length.
     - ``backpressure``, ``orders``, ``make formal``, sign-off ``mutants``
   * - 15
     - Lint reported multiple drivers on two ``entry`` arrays and a redundant AND on ``llr_valid``.
     - low
     - None in the RTL. The current lint is clean, and the specification's section Lint gives why each construct stands; the AND is needed in the first two cycles of reset.
     - the simulator's lint, ``reset_core``
   * - 16
     - The tile pins are balanced against the tile's insertion delay at SS only, and the 120 ps measure would let the mean arrivals of the levels part by far more than the port budgets allow.
     - high
     - After the tree, each tile pin and SRAM pin gets delay buffers until it meets the top registers' mean arrival, and flat timing reports each level's mean at SS, TT and FF: the tile registers are 16.2, 10.1 and 7.1 ps after the top's.
     - ``make flat-timing``, flat stall and broadcast slack at each corner
   * - 17
     - The stall ends at clock-gate enables, and the copies are clocked a gate and up to one buffer ahead of the register mean that the stall's budget counts from.
     - medium
     - None to the plan. The tile's sign-off times the enables against their copies' clocks, and flat timing gives the stall's slack at each corner.
     - the tile's sign-off ``slack`` in the release run, flat stall setup +91.9 ps at SS
   * - 18
     - The tree builder balances the copies, so the registers behind them lag the ungated registers, and ``-max_skew`` bounds the copies rather than the registers.
     - medium
     - The skew is measured at the registers, within a level by sign-off and across both by flat timing.
     - sign-off ``clocks``, ``make flat-timing``
   * - 19
     - The tile's clock table gave derated earliest and latest arrivals beside the tree's own skew, which do not agree without the derates.
     - medium
     - The table says that its arrivals carry the derates, and the skew is given by the measure of case 11.
     - ``make flat-timing``
   * - 20
     - The 30 ps bound of the tree is raw, while the 37 ps window of the port registers around the mean is checked with derates.
     - medium
     - None to the plan. Sign-off judges the port registers' distance from the mean at each corner.
     - sign-off ``slack`` and ``clocks`` at both levels in the release run
   * - 21
     - Pessimism removal does not reach below the point where a tile pin leaves the top's tree, so the broadcast, stall and tile-output paths carry the derate of both trees.
     - low
     - The text no longer claims it for every check. Flat timing counts it in those paths' slack.
     - flat broadcast and stall slack at each corner
   * - 22
     - The measure leaves out the ``clk_cfg`` registers.
     - low
     - Flat timing reports the ``clk_cfg`` registers' earliest and latest arrival beside the measure. They are balanced to the ``clk_core`` registers that they exchange data with.
     - ``make flat-timing``
   * - 23
     - The equivalence check holds ``scan_en`` at 0, so a copy with a broken test enable would pass it.
     - low
     - The scan shift simulation on the routed netlists shifts every chain through the copies.
     - ``make scan``
   * - 24
     - The keep-out followed the tile's size and lost 9.4% of its area with the redraw.
     - low
     - The keep-out keeps its published 69.66 x 77.76 um.
     - ``make check-floorplan``
   * - 25
     - The plan said that the outer rows came closer to the spine, while the taller spine moved every tile's pins 3.78 um away from its centre.
     - low
     - The text is corrected. The spine takes the freed height for its logic.
     - flat broadcast and stall setup at SS
   * - 26
     - The clock structure's aims (top registers within 400 ps on the mean at SS, the spread with the derates within 120 ps at SS) were not checks, and route-14 met the skew with a spread of 133.3 ps and a mean of 545.2 ps.
     - high
     - Flat timing fails on a skew over 120 ps at any corner, and at SS on a mean over 400 ps or a spread with the derates over 120 ps. It was seen to fail on route-14.
     - ``make flat-timing``
   * - 27
     - A tile pin that taps a trunk net by arrival can miss its aim by half a level of the tree, and a tile that is early or late loses that on the broadcast, stall or minima paths, although both levels pass on their own shares.
     - medium
     - The tiles get a tree of their own from the clock port with fixed sizes, and the registers' tree one stage at its root. Flat timing reports the tile registers' mean against the top's at each corner.
     - ``make flat-timing``, tile against top mean at SS, TT and FF
   * - 28
     - Aims taken on the estimates of the tree stage mix those with the tile's routed insertion delay, and the routed top comes out faster than its estimate.
     - medium
     - The number of stages is set from flat timing of the routed layout, not from the estimates, which priced the outer tiles' wires 40 ps too high.
     - ``make flat-timing``, ``runs/clock-tree-1.1.rst``
   * - 29
     - The tile's insertion delay is read from one report of the tile's build, which could be stale or missing.
     - medium
     - The top's flow stops on a missing value, and the top is placed again whenever the tile's views change, since its synthesis depends on them. With a fixed count of stages the value is reported, not used.
     - the top's tree stage log
   * - 30
     - Taps on the registers' trunk load it after the tree builder has balanced it.
     - medium
     - The tiles no longer tap the trunk. Each SRAM taps a net of its own, within 120 um, and the registers' mean is measured again after the taps (384.1 ps against 383.6 ps).
     - the top's tree stage log, ``make flat-timing``
   * - 31
     - The tree's 30 ps bound applies on estimates, while the 37 ps window of the port registers applies to the routed layout, and the ``clk_cfg`` match had no tolerance.
     - medium
     - None to the plan. Sign-off judges the port registers against the mean at each corner, and the ``clk_cfg`` registers are matched within 10 ps at SS.
     - sign-off ``clocks`` at both levels
   * - 32
     - A long tap wire drifts from its SS balance at TT and FF, and its slope at the tap buffer can be slow.
     - low
     - SRAM taps are limited to 120 um. The tile tree's wires to the outer rows run on M7, and sign-off holds the clock slew at every pin.
     - sign-off ``clocks`` and ``electrical``, flat timing at FF
   * - 33
     - The tiles share the clock with the top's registers only down to the clock port's net, so the derates act on both trees below it.
     - low
     - None needed. The paths between the levels carry the derate of both trees, and flat timing gives their slack.
     - flat broadcast and stall slack at each corner
   * - 34
     - The SRAMs aim at the top's mean, not at the registers on their own pins, and their views are typical only.
     - low
     - None to the plan. Sign-off times the SRAM pins with the 10% derate of typical-only views, and their figures stay estimates.
     - sign-off ``slack`` at the top
   * - 35
     - The clocking text was inconsistent: the ``clk_cfg`` item spoke of the SRAM pins, the part count did not match the list, and run records were cited by file name.
     - low
     - The text is corrected.
     - the floorplan document, section Clocking
   * - 36
     - Logic cells beside the tiles, the SRAM stack and the top's edges, such as the scan ports' AND2 gates, may lie beyond 50 um of a full set, and the plan's 15 um grid bound ignored the grid's offset from the core's edges.
     - high
     - The floorplan check measures every logic cell's distance to the farthest cell of its nearest full set and fails beyond 20 um (tile) or 50 um (top). The worst figure is given per level.
     - floorplan check, spare distance
   * - 37
     - The tile's 20 um argument leaves out a set's shift along its row to clear a tap.
     - medium
     - The same measure is taken on the placed cells, shifts included.
     - floorplan check, spare distance
   * - 38
     - Nothing held the ties, the open outputs or the sets against a later placement.
     - medium
     - The floorplan check holds every spare input on its own set's tie net, every output open and no other pin on the tie nets. The routed check counts the sets, cells and their share.
     - floorplan check, spare ties; routed check, spare cells
   * - 39
     - The base of the 0.5 to 1% share was not defined.
     - low
     - The share counts against the level's own standard cells as routed, without fill, decap and tap cells.
     - routed check, spare cells
   * - 40
     - A spare flip-flop put to use has no scan pins, so the block would lose full scan for it.
     - medium
     - Stated with the spares: an ECO that uses one lowers the stuck-at coverage by that flip-flop's faults and must say so. Scan spares would change a chain's length and polarity when used. Open for an ECO.
     - none yet (no ECO made)
   * - 41
     - The plan did not say how a spare flip-flop is clocked.
     - medium
     - A leaf net whose gate's enable suits the fix, or any nearby leaf with the set's AO22 and an inverter holding the value. Hold and skew of the new load are judged by sign-off after the ECO.
     - none yet (no ECO made)
   * - 42
     - The layout's equivalence proof meets flip-flops that exist in the layout alone.
     - medium
     - None needed. The spares drive nothing, and the proofs of both levels pass with them.
     - ``make equiv-tile``, ``make equiv-top``, sign-off ``equiv``
   * - 43
     - No way was given to find the set nearest a cell.
     - low
     - The floorplan check writes a map of the sets of each level, and the text gives the mirroring of the tiles in rows 0 and 1.
     - floorplan check, spare map
   * - 44
     - A blanket ``spare_*`` frozen exception would let an ECO move or change spares unseen.
     - medium
     - An ECO lists by name only the spare cells and tie nets that it connects, and keeps masters and places.
     - none yet (no ECO made)
   * - 45
     - The spares are RVT x1 cells, too slow for the tightest paths, and resizing them changes the base layers.
     - low
     - Stated with the spares: such a fix uses the logic's own cells.
     - none yet (no ECO made)
   * - 46
     - Spares add to the tile's 68% utilization.
     - medium
     - The floorplan check gives the placed utilization with and without spares and holds it within one point of 68%.
     - floorplan check, tile utilization
   * - 47
     - Tied clock pins could disturb the arrival and skew figures and the constraint checks.
     - low
     - None needed. The clock reports take registers on the traced clock, and sign-off's constraint and clock checks pass with the spares.
     - sign-off ``constrained``, ``clocks``; flat timing
   * - 48
     - One tie cell drives every input of a set on a net under dont_touch, and the sets hold no tie-high or third inverter.
     - low
     - Sign-off's electrical limits pass on the tie nets. An input held at 1 takes one of the set's inverters.
     - sign-off ``electrical``
   * - 49
     - Spare survival rested on the flow's behaviour: the unloaded buffer, the flip-flops without dont_touch, and the skip of grid points by their centre.
     - low
     - The routed check counts every set and cell at the final stage, and the floorplan and placement checks hold the sets' places.
     - routed check, spare cells; sign-off ``placement``

Findings that needed no change
------------------------------

The 168.75 M pairs/s at 8 cycles per slot, the 56-bit symbol word, the
128-bit LLR word and the 1,024-bit channel block hold. Because the stall holds
the whole span, pairs in flight never need room in the LLR buffer, so the
almost-full threshold is one word and does not depend on the number of pairs
in flight.

Measuring the skew without the derates leaves the shared trunk's derate out of
the figure. No check applies that part once pessimism is removed, so the
measure needed no change.
