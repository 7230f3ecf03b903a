Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the tile boundary and the corners, the clock and power plans, and the design's
own hazards. Each row below is a fault that a failing case showed, with the fix
that the specification now carries and the bench run or flow run that covers
it. Bench runs are named by their ``+test`` argument.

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
     - The FIFO holds only block changes, each with its pair's sequence number. ``sym_ready`` falls when it is full. Banks swap whenever the drain bank is empty and the fill bank is not.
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

Findings that needed no change
------------------------------

The 168.75 M pairs/s at 8 cycles per slot, the 56-bit symbol word, the
128-bit LLR word and the 1,024-bit channel block hold. Because the stall holds
the whole span, pairs in flight never need room in the LLR buffer, so the
almost-full threshold is one word and does not depend on the number of pairs
in flight.
