Verification
============

Scan shift
----------

The scan check proves that every chain of a layout netlist shifts as the
hand-off describes it. It first traces each chain in the netlist, then
compares the trace with the delivered chain description of the level, and
then simulates the netlist in the ``shift`` mode and pushes a pattern through
all chains at once, with the lengths and polarities of the description. Both
levels are checked, the top with the tile netlist in each of its sixteen tile
instances. The description and its format are given in the document
Integration notes, section Scan.

Trace
~~~~~

Each chain is traced backwards from ``scan_out[k]`` to ``scan_in[k]``. The
trace passes a scan flip-flop from ``QN`` to ``SI``, a buffer or an inverter,
and an AND, NAND, OR or NOR gate whose other inputs carry ``scan_en``, through
buffers or inverters, at the value that opens the gate. At the top it passes a tile instance
from ``scan_out[j]`` to ``scan_in[j]`` and adds the tile's chain j as traced in
the tile netlist. The length is the number of flip-flops passed. The polarity
counts the inversions, and every ASAP7 scan flip-flop inverts because
``SDFH`` has only ``QN``.

Each flip-flop's clock pin is followed back through buffers, inverters and
clock gates to its port, and its active edge is the edge of its cell model,
turned over by each inverter in the tree. Its ``SE`` pin is followed back
through buffers and inverters, and must reach ``scan_en``, which gives the
scan enable's active value.

The trace fails a chain that reaches any other cell or port, and it holds the
chains to these rules:

===========================  ===============  ==========================================
Rule                         Tile             Top
===========================  ===============  ==========================================
Chains                       2                33
Clock of every flip-flop     ``clk_core``     ``clk_core`` on chains 0 to 31, ``clk_cfg``
                                              on chain 32
Tile chain passed            none             chain ``k mod 2`` of the tile whose
                                              ``tile_index`` ties give ``k div 2``, on
                                              chain k below 32
``SE`` of every flip-flop    ``scan_en``      ``scan_en``, also inside the tiles
Scan flip-flops on no chain  none             none
===========================  ===============  ==========================================

Plain flip-flops are counted and listed, which at the top should give the
eight synchronizer flip-flops alone.

Description
~~~~~~~~~~~

The check reads the level's delivered description and writes the traced
chains in the same form. It fails the level when the file is missing, when a
line cannot be read, when a chain's length or polarity disagrees with its own
element rows, and on any difference between the two: design, SHA-256 of the
netlist, scan enable and its value, shift clocks, chain count, and for each
chain its ports, length, polarity and every element row in order (instance,
cell, clock pin, clock port, edge, inversion and, for a tile, its chain and
length). Up to five differing rows are printed for each chain. The top also
compares the tile's description with the tile netlist's trace, since its tile
rows refer to it.

Shift
~~~~~

The netlist is simulated in four states from an unknown start, with cell
models written from the platform's Liberty files. Those files give no function
for a clock gate, so ``tb/models/icg_cell.sv`` stands in for
``ICGx1_ASAP7_75t_L`` and its other threshold flavours (the routed top swaps a
gate to ``_SL`` where its enable misses setup), and the SRAMs take the
project's behavioural models. A
cell without a model stops the check.

The testbench holds the scan enable at the description's active value and
every other input at 0, and runs the description's shift clocks together at
100 MHz. Each ``scan_in[k]`` receives its own pseudo-random sequence of
``P = L_max + 64`` bits, where ``L_max`` is the longest chain. The input
changes at the falling edge and ``scan_out`` is sampled 1 ns before the rising
edge. Bit i of chain k must appear at ``scan_out[k]`` in cycle ``i + L_k``,
inverted when the chain inverts, where ``L_k`` and the polarity are those of
the description. All P bits of every chain are compared, and a wrong bit or
an unknown value fails the chain. Where the description cannot be read or
holds another number of chains, the traced figures are shifted instead, and
the level fails in any case.

Running
~~~~~~~

======================  ========================================================
Target                  Result
======================  ========================================================
``make scan-tile``      Trace, comparison and shift of ``TILE_SCAN_NETLIST``
``make scan-top``       Trace, comparison and shift of ``TOP_SCAN_NETLIST``
                        with the tile
``make scan``           Both levels
``make scan-selftest``  The cases of the self-test below
======================  ========================================================

``TILE_SCAN_NETLIST`` and ``TOP_SCAN_NETLIST`` default to netlists written from
the final routed databases (``6_final.odb``) into ``build/checks/scan``, which
are the netlists that the hand-off delivers. ``TILE_SCAN_DESCRIPTION`` and
``TOP_SCAN_DESCRIPTION`` default to the descriptions in ``build/handoff/tile``
and ``build/handoff/top``, which make writes from those netlists whenever they
are older, without the rest of the hand-off. A netlist named in place of the
default needs its own description, or the comparison fails.

Each level prints one line for each chain and ends with ``PASS scan LEVEL`` or
``FAIL scan LEVEL``, with the time of the trace and of the simulation. The
trace and the testbench stay in ``build/checks/scan/LEVEL``. A missing or
unreadable netlist or description, a chain that cannot be traced, a
difference from the description, a failed simulation or a simulation that
runs past ``SCAN_TIMEOUT`` seconds (600) fails the level. ``SCAN_THREADS``
(4) sets the simulator's threads.

The self-test runs the check on changed copies of the tile's netlist or
description and expects these outcomes:

=================================================  =================================================
Copy                                               Expected outcome
=================================================  =================================================
AND2 with ``scan_en`` at every scan port, with     pass, two gates on each chain
the description written from that copy
``SI`` of the middle flip-flop of chain 1 moved    fails in the trace, one scan flip-flop on no
to the shift input of the one before it            chain
``SE`` of the middle flip-flop of chain 1 tied     fails in the simulation, wrong bits on chain 1
low                                                alone (the trace also reports the ``SE`` pin)
Description with the middle flip-flop of chain 1   fails in the comparison, at the two rows
and the next one swapped, netlist unchanged
Description missing, netlist unchanged             fails in the comparison, no such file
=================================================  =================================================

``make handoff`` also fails when the SHA-256 in a level's description differs
from that of the netlist that it delivers. This was seen once, on the tile's
description with its hash changed by hand.

Results
~~~~~~~

On the routed netlists of route-14 (release 1.0) every chain passes at both
levels, through the copies of the clock gates, and both delivered descriptions
agree with the trace. Each top chain passes the AND2 gates with ``scan_en`` at
its two ports. The chains' lengths and polarities are given in the document
Integration notes, section Scan.

The top has eight plain flip-flops, those of ``u_core_reset_sync``,
``u_west_reset_sync``, ``u_east_reset_sync`` and ``u_cfg_reset_sync``. With
``SCAN_THREADS=2`` the tile trace and its simulation take 1 to 2 s each, and
the top trace takes 6 s and its simulation 45 to 48 s, for 62,000 top cells
and sixteen tiles of 22,700. Writing each netlist takes about 3 s, writing the two
descriptions about 7 s and the self-test about 25 s. All five self-test cases
gave their expected outcome.

Not covered
~~~~~~~~~~~

The check covers the shift alone. Capture, with ``scan_en`` at 0, is not
simulated, and the mission function of the netlists is left to the testbench
and the equivalence proofs. The netlist runs without delays, so the shift timing at 100 MHz,
including hold through the clock trees, is left to the ``shift`` mode of
sign-off. Both clocks run in phase, so a flip-flop on the wrong one of the two
clocks would still shift here and is found by the trace and the comparison
alone. The testbench shifts on rising edges only, so a falling edge in a
description is found by the comparison alone. No fault coverage is measured,
and one pattern is shifted with one seed. The self-test changes the tile
only. The top's comparison was seen to fail once outside it, run by hand on a
top description with two flip-flops of chain 5 swapped.

Routed levels
-------------

The final stage of the flow writes ``routed.txt`` for each level into
``build/LEVEL/reports/asap7/mdet_LEVEL/base``, from the final database with
its extracted parasitics. ``make check-routed`` reads both files and
``signoff/pending`` and holds the routed levels to the targets below. CI runs
it after the top's final stage. The same report script can be run on a copy
of a final database on its own, and then gives the figures of the flow.

===========================================  ==============  ========================
Item, at each level                          Limit           Pending key
===========================================  ==============  ========================
Router markers                               none            ``mdet_LEVEL:routing``
Signal nets of two or more pins without      none            ``mdet_LEVEL:routing``
wires
Supply pins not on a supply net              none            ``mdet_LEVEL:grid``
Macros outside the core, overlapping         none            ``mdet_LEVEL:macros``
another or not placed
Setup at the slow corner, hold at both       not negative    ``mdet_LEVEL:slack``,
corners, with ``scan_en`` free and at 0                      ``LEVEL_flow_slack``
SLVT cells, also over sixteen tiles and      at most 25%     ``slvt_share``
the top's own cells
Hold-buffer area, as a share of the cell     under 7%        ``hold_buffers``
area
===========================================  ==============  ========================

Taps, fillers and decaps are left out of the cell counts, and the tiles out of
the top's. The flow's extraction can read a few picoseconds under sign-off's,
so a slack miss of the flow alone, where sign-off's timing passes, is listed
under ``LEVEL_flow_slack``, since a row under ``mdet_LEVEL:slack`` would stand
over a check that passes. Each item prints ``PASS`` or ``FAIL``, or ``OPEN`` when it misses
and ``signoff/pending`` has a row under its key. A row covers the check that
its key names, where the design name may hold a wildcard and an item must be
``*``. A missing file or key, or a line that cannot be read, fails the check.

``make check-routed-selftest`` runs the check on the small reports in
``tests/cases/routed`` and passes only if each case ends as expected. It runs
in CI after ``check-routed``.

==================================================  ====================================
Case                                                Expected outcome
==================================================  ====================================
Both levels within every target                     pass
The routed top, with its slack and hold-buffer      pass, both misses open
misses listed
Tile with 30% SLVT cells                            fails on the tile's SLVT share
Top with one router marker                          fails on the top's router markers
Tile with one net without wires                     fails on the tile's unrouted nets
Top with two supply pins off the grid               fails on the top's supply pins
Top with one illegal macro                          fails on the top's macros
The routed top, with neither miss listed            fails on the top's slack
Top with hold buffers at 7.00% of the cell area     fails on the top's hold-buffer area
Top without its hold-buffer share                   fails on the missing key
Tile with twice its hold-buffer area                fails on the whole block's hold-buffer
                                                    area
Tile with an unreadable hold figure                 fails on the unparsed line
No tile report                                      fails on the missing file
==================================================  ====================================

Every case ended as expected. The counts in ``routed.txt`` were also seen
non-zero on copies of both final databases with one wire removed, one ``VDD``
pin disconnected and, at the top, one tile moved onto another, one unplaced
and one moved outside the core, which gave four illegal macros.

On route-14 the check passes at both levels with nothing open:

=====================  ==============================  ==============================
Item                   Tile                            Top
=====================  ==============================  ==============================
Router markers         0                               0
Unrouted nets          0                               0
Supply pins off grid   0                               0
Illegal macros         0 of 0                          0 of 21
Setup, slow            +11.5 ps (mission +11.5 ps)     +10.6 ps (mission +10.6 ps)
Hold, slow and fast    +26.1 ps, +9.8 ps               +16.7 ps, +7.0 ps
SLVT cells             12.9% of 22,663                 10.0% of 61,769
Hold-buffer area       3.22%                           5.68%
=====================  ==============================  ==============================

Over sixteen tiles and the top, 12.5% of 424,377 cells are SLVT, and hold
buffers take 3.57% of 61,483.3 um2. The whole block's hold-buffer share was
added with a case of its own (a tile report whose buffer area is doubled,
which fails it at 7.66%).

The check reads the flow's own figures. Opens inside a routed net, shorts,
antennas, the reach of each macro to the grid and the ``shift`` mode's timing
are left to sign-off.

Flat timing
-----------

``make flat-timing`` times the routed top with the sixteen tiles' netlists and
parasitics in OpenSTA, one mode and one corner a session, on sign-off's
extraction (``FLAT_PARASITICS=signoff``, the default) or the flow's
(``FLAT_PARASITICS=flow``). A session fails where it cannot time: a missing or
stale parasitics file, a warning while reading one, a loaded net without
parasitics, a path class with no timed path or a register without a clock
arrival. Otherwise it writes its figures to ``build/flat/PARASITICS/MODE_CORNER.txt``,
and ``scripts/check_flat.py`` judges the six reports together against
``signoff/pending``:

===========================================================  ===============
Figure, in both modes at SS, TT and FF                       Limit
===========================================================  ===============
Setup: worst, between registers, from inputs, to outputs,    not negative
stall and broadcast paths into the tiles
Hold: worst, stall and broadcast paths                       not negative
Setup and hold TNS                                           0
Skew of the trees' own arrivals over both levels             at most 120 ps
Top registers' mean clock arrival, SS only                   at most 400 ps
Spread of the arrivals with the derates, SS only             at most 120 ps
===========================================================  ===============

Each figure prints ``PASS`` or ``FAIL``, or ``OPEN`` when it misses and
``signoff/pending`` has a row whose key, ``flat/MODE/CORNER/FIGURE`` with
``*`` allowed, covers it and whose reason gives the figure as the session
wrote it to one decimal. A row with another figure does not cover the miss,
and a ``flat/`` row under which nothing misses fails the check. A missing
report, figure or file, an unparsed line and a report of the other extraction
fail it too. The skew is the requirements' figure; the mean arrival and the
spread are the aims of the floorplan document (section Clocking).

``make check-flat-selftest`` runs the verdict on the reports in
``tests/cases/flat``, six clean ones and single replacements, and passes only
if each case ends as expected. It runs in CI.

==================================================  ====================================
Case                                                Expected outcome
==================================================  ====================================
Six clean reports                                   pass
Input setup -3.5 ps at SS (the trial with one       fails on the input setup
trunk stage in ``runs/route-18.rst``)
Stall hold -0.4 ps at FF, shift mode                fails on the stall hold
Broadcast setup -12.6 ps at TT                      fails on the broadcast setup
Output setup -1.2 ps at FF                          fails on the output setup
Setup TNS -0.1 ps at TT                             fails on the TNS
Skew 121.3 ps at FF                                 fails on the skew
Top registers' mean arrival 400.5 ps at SS          fails on the mean arrival
Spread 134.1 ps at SS in both modes, unlisted       fails on the spread
The same spread under a row that gives 134.1        pass, the spread open
The same spread under a row that gives 130.0        fails on the spread
Six clean reports under that row                    fails on the row
A pending row without a reason                      fails on the unparsed line
A report of the flow's extraction                   fails on the extraction
A report without its output setup                   fails on the missing figure
A report with an unreadable line                    fails on the unparsed line
No report for one session                           fails on the missing file
==================================================  ====================================

Every case ended as expected.

Equivalence
-----------

Each level is proved equal to its RTL in two steps, with ``scan_en`` held at 0
(``make equiv-tile`` and ``make equiv-top``). The synthesized netlist is proved
against the RTL with registers free, since synthesis merges and renames
registers. The last netlist of the flow, written from the routed database, is
then proved against the synthesized netlist register by register, where a copy
of a clock gate may stand for the gate. The flow copies every clock gate for
groups of at most 32 registers, and a single proof of the routed netlist
against the RTL found no partner for 14,073 registers and ended without an
answer (``runs/clock-structure.rst``). The scan outputs are taken off both
sides, since only the stitched netlist drives them. At the top the tiles and
the SRAMs are compared at their pins, so the proof covers the top's outputs
and every pin that drives a tile or an SRAM, and the tile netlist has a proof
of its own.

In the routed top the chains drive the tiles' ``scan_in`` pins, which the RTL
ties to the port bits ``scan_in[2i+1:2i]`` of tile i. The proof therefore
reads a copy of the netlist in which those pins are tied to the port bits as
in the RTL, and it stops with an error unless it finds the sixteen instances
``g_tile[i].u_tile``, with i from 0 to 15, each with one two-bit ``scan_in``
connection. The chains into the tiles are left out of the proof and are
covered by the scan check, which shifts through them and through the copies'
test enables.

Results on route-14, with the checker's wall time on four threads:

===================================================  =========================================  ======
Proof                                                Result                                     Time
===================================================  =========================================  ======
Tile, synthesized against the RTL                    equal (exit 0)                             13 s
Tile, routed against synthesized                     equal (exit 0), 103 gate copies            2 s
Top, synthesized against the RTL                     equal (exit 0)                             9 s
Top, routed against synthesized                      equal (exit 0), 380 gate copies, 21        3 s
                                                     tiles and SRAMs at their pins
Top, routed, one copy of the minimum tree's gate     no answer (exit 2), 380 registers without  7 s
with its enable tied to 1                            a partner, so the target fails
===================================================  =========================================  ======

Earlier single proofs of the routed netlists against the RTL, before the
copies, also failed as they should on a top with two ``bc_data`` bits of one
tile swapped and on one with the tiles' ``scan_in`` pins left on the chains
(exit 1 each, runs ``top-route, route-2``).

Resets
------

Each reset port reaches the logic through a two-stage synchronizer of its own
clock. The core reset has three (``u_core_reset_sync`` for the logic,
``u_west_reset_sync`` and ``u_east_reset_sync`` for the ready and valid
outputs at the west and east edges), and the register file has one. The
rules that a testbench must hold are those of the interface specification,
section Resets, and of the specification, section Clocks, resets and modes.
They are tested by three runs of the top-level testbench, by the four-state
check and by a testbench of their own in ``tests/reset``.

Window at the ports
~~~~~~~~~~~~~~~~~~~

Both testbenches count the window from the port. If the port is driven after
edge E0 of its clock, edges E1 and E2 may still take a transfer, which is then
discarded, and from E3 every ready and valid output of that port is 0. After
the port rises behind edge R0, the outputs are 0 up to edge R2 and a transfer
may be taken from R3 on. The reset testbench also checks the logic itself. No
pair, beat, LLR word or AXI4-Lite transfer may be taken at an edge where the
reset input of the unit behind the port (``u_sym_buffer``, ``u_chan_store``,
``u_llr_buffer`` or ``u_regfile``) is low.

When one of the three core synchronizers is forced a cycle late, the fall is
taken to lie on the edge E1 in whose aperture it lands, and the window starts
at E4. This is the reading under which the specification's statement that the
synchronizers may differ by one cycle holds. The rise keeps the window above,
since a late synchronizer only holds an output low for longer.

Requirements and specification against runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs named ``reset_core``, ``reset_cfg`` and ``reset_both`` are those of the
top-level testbench (``tb/mdet_tb.sv``). ``fourstate`` is the four-state
check. The others are runs of ``make resets``.

================================================================  ==========================================
Statement                                                         Runs
================================================================  ==========================================
What a reset of one clock domain alone does, core                 ``core_mid``, ``reset_core``
What a reset of one clock domain alone does, register file        ``cfg_mid``, ``reset_cfg``
No port accepts a transfer while the logic behind it is in        every run, by the window and the unit
reset, and ready and valid outputs are 0 in the window            resets, ``orders`` with late synchronizers
A transfer in the two cycles before the logic enters reset may    ``core_mid``, ``orders`` (pairs taken then
be accepted and is then discarded                                 have no LLR word)
Each reset alone in mid-traffic                                   ``core_mid``, ``cfg_mid``, ``reset_core``,
                                                                  ``reset_cfg``
An access in the first cycle after each reset ends, symbol,       ``first_cycle``
channel, LLR and register ports, and acceptance as soon as
the ready output rises
Minimum lengths (8 ``clk_core``, 4 ``clk_cfg`` cycles), alone,    ``min_core_*``, ``min_cfg_*``,
from a random start state                                         ``fourstate`` (unknown start)
Minimum lengths together, and held together the resets act as     ``min_both_*``, ``first_cycle``,
each alone                                                        ``reset_both``
Each cycle of a transfer between the clocks                       ``sweep_shift`` (CONFIG to the frame's
                                                                  shift), ``sweep_counters`` (counters to
                                                                  a register read)
The port synchronizers may differ from the core's by one cycle    ``orders``
at an edge of ``rst_core_n``
Core reset empties the buffers and the pipeline                   ``core_mid``, ``orders``, ``reset_core``
Both sets become unloaded, set 0 is current                       ``core_mid``
Counters clear and read 0 while the core is in reset              ``core_mid``, ``sweep_counters``
Pair numbering restarts at 0                                      every run, by the tag of each LLR word
The channel SRAM keeps its contents                               ``core_mid``, ``orders``
The held low half of a channel word is cleared                    ``core_mid``
The register file is untouched by the core reset                  ``core_mid``, ``reset_core``
Register reset clears ``CONFIG`` and ``SCRATCH``                  ``cfg_mid``, ``first_cycle``,
                                                                  ``min_*``, ``reset_cfg``
Register reset ends any AXI4-Lite transfer without a response     ``cfg_mid``, ``reset_cfg``, ``reset_both``
The core runs on through a register reset                         ``cfg_mid``
Started frames keep their shift, later frames sample 0            ``cfg_mid``, ``sweep_shift``
Stall registers 0 in reset, clock gates enabled by the reset      ``min_*`` (from a random state)
No control output is unknown after reset                          ``fourstate``, every four-state run
================================================================  ==========================================

The reset testbench
~~~~~~~~~~~~~~~~~~~

``tests/reset/reset_tb.sv`` takes its expected LLR words from three files in
``tests/cases/reset``, which ``tests/reset/gen_pool.py`` writes from the
reference model. They hold ten block contents (blocks 0 to 5, block 2 again
with new contents, block 14, and block 15 written once with its low halves of
word 0 cleared and once with a stale low half), 48 pairs for each and the 24
LLRs of every pair for each of the 16 shifts. A word is checked against its
pair's LLRs for the shifts that its frame may take, its tag against the pair's
number since the last core reset, and its order code and last flag against
the pair. Every word of a frame must match one and the same shift. The
register reads compare exactly, or within stated bounds for the counters.

====================  =========================================================================
Run                   Contents
====================  =========================================================================
``core_mid``          Core reset with LLR words held in the buffer, a ``SCRATCH`` write whose
                      response comes in the reset and ``LLR_WORDS`` read in it. Block 2 is then
                      rewritten, block 15 gets only a high half for word 0, and pairs on the
                      kept and the new blocks must give exact words. A second core reset lands in
                      block loads while channel beats flow and ``ID``, ``CONFIG`` and
                      ``SCRATCH`` are read without a pause.
``cfg_mid``           Register reset inside a 40-pair frame with a write and a read left
                      unanswered. The frame keeps shift 7, later frames take 0, ``sym_ready``
                      stays 1 and pairs and words pass during the reset. A second register
                      reset follows a write address without its data, which must be forgotten.
``first_cycle``       Pairs, beats and AXI4-Lite requests held through a reset and offered in
                      the first free cycle, for each reset and for both together, with
                      ``llr_ready`` raised in that cycle. A pair must be taken within 4 edges
                      and a beat within 8 edges of the first free edge, a register access
                      within 2 ``clk_cfg`` cycles, bounds looser than the interface
                      specification's (section Resets).
``sweep_shift``       Register reset fall at every core edge from 16 before to 12 after the
                      first pair of a frame, with 9 in ``CONFIG``. Then a core reset at every
                      edge from 3 before to 8 after the first pair of a four-pair frame, with
                      ``CONFIG`` rewritten in the reset.
``sweep_counters``    Core reset fall at every edge from 4 before to 5 after the acceptance of
                      an ``LLR_WORDS`` read, its release around an ``EMPTY_SLOTS`` read, and a
                      register reset at every cfg edge from 3 before to 3 after an
                      ``LLR_WORDS`` read.
``orders``            64 core resets of minimum length, one for each choice of on time or one
                      cycle late for each of the three core synchronizers at the fall and at the
                      rise, with pairs, beats and LLR words offered across each edge.
``min_*``             Two-state random start of the design with each reset at its minimum
                      length: ``min_both_*`` together (five seeds and three offsets),
                      ``min_core_*`` the register reset at time 0 and the core reset 21 edges
                      later, ``min_cfg_*`` the other way round. Registers and traffic follow.
====================  =========================================================================

The design's own assertions are off in the ``min_*`` runs until both resets
have been seen, because a random state can break them in the cycles before the
synchronizers settle. A late synchronizer is made by forcing its first stage
to the old value over the first edge that samples the new one.

``make resets`` runs all fifteen, one after another on three threads, and prints
``PASS resets NAME`` or ``FAIL resets NAME`` for each, then a line with the
counts. A run passes only if it exits 0 and ends with its own ``PASS`` line,
so a missing pool file, a compile error or a run past ``RESETS_TIMEOUT``
(120 s) fails it. The runs and their logs stay in ``build/checks/resets``.

Results
~~~~~~~

``make resets`` on this RTL: all 15 runs pass, in 6 s in all. The top-level runs ``reset_core``, ``reset_cfg`` and ``reset_both`` pass
with seed 1.

===================  ============================================================
Item                 Figure
===================  ============================================================
First free cycle     a pair and a beat held or offered in it are taken 2 edges
                     later, every register request at the first free edge
Counter read, core   ``LLR_WORDS`` reads 0 when the port is first sampled low 2
reset fall           or more edges before the read, and 6 (the count) from 1 on
Register reset       the read is dropped when the port fell 4 or more edges
across a read        before its acceptance, and answered from 2 edges before on
Orders               all 64 pass, with the outputs inside the window above
Register reset       a frame keeps shift 9 when its first pair was taken up to
across the shift     3 edges after the register port fell, and takes 0 from 4
                     edges after on
===================  ============================================================

The last row is a pass. The interface specification (section Resets) allows
either shift for a frame whose first pair is taken less than 8 ``clk_core``
cycles after ``rst_cfg_n`` falls, and the measured change, the old shift up to
3 edges after the fall and 0 from 4 edges on, lies inside that window.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each change below was made to a copy of the RTL outside the checkout and run
with the named run. All were found.

=====================================================  ==============  =============================================
Change                                                 Run             First check that failed
=====================================================  ==============  =============================================
``sym_ready`` without the west synchronizer            ``core_mid``,   core port active in reset
                                                       ``orders``
``ready_q`` of the symbol buffer resets to 1           first_cycle     pair taken while the symbol buffer is in
                                                                       reset, then wrong tags and LLRs
``ready_q`` of the symbol buffer without reset         ``core_mid``    unknown core port control after reset
``ready_q`` of the channel store resets to 1           first_cycle     beat taken while the channel store is in
                                                                       reset, then wrong LLRs
``llr_valid`` without the east synchronizer            ``core_mid``    core port active in reset
LLR port pops without ``llr_ready``                    ``core_mid``    LLR word changed while ``llr_ready`` was 0
``head_valid`` of the LLR buffer without reset         ``min_both_4``  word taken while the LLR buffer is in reset
                                                                       (seed 1 does not find it)
LLR buffer drain count kept over reset                 ``core_mid``    unknown core port control after reset
``axil_awready`` without the register reset            first_cycle     AXI port active in reset, AXI transfer while
                                                                       the register file is in reset
``aw_open`` without reset                              ``core_mid``    unknown AXI control after reset
Write response pending after reset                     ``cfg_mid``     write response with no write outstanding
Read data pending after reset                          ``cfg_mid``     read data with no read outstanding
``SCRATCH`` kept over the register reset               ``cfg_mid``     ``SCRATCH`` read after reset
Held write address kept over the register reset        ``cfg_mid``     unknown AXI control after reset
``LLR_WORDS`` without the core synchronizer mask       sweep_counters  ``LLR_WORDS`` read 2 edges into the reset
Register file reset by the core reset as well          ``core_mid``    ``LLR_WORDS`` read outside the reset,
                                                                       ``CONFIG`` read, LLRs with shift 0
Held low half kept over the core reset                 ``core_mid``    LLRs of block 15
Pair numbering kept over the core reset                ``core_mid``    unknown control, design assertions
Shift copied at every pair                             ``cfg_mid``     LLRs of the frame across the reset
``frame_first`` kept over the core reset               sweep_shift     LLRs after a core reset inside a frame
Counters kept over the core reset                      sweep_counters  ``EMPTY_SLOTS`` read after the release
``sym_ready`` also gated by the register reset         ``cfg_mid``     the core did not run on
Load sequence state kept over the core reset           ``core_mid``    LLRs of the first pair after the reset
=====================================================  ==============  =============================================

Not covered
~~~~~~~~~~~

These checks of the reset testbench were not seen to fail: the bounds on
acceptance after the first free edge, the check that outputs are not unknown
with valid data (left to ``fourstate``), the order of outcomes along the
shift sweep, the value of an answered read across a register reset, and the
testbench's own timing preconditions (an offer made in its planned cycle, one
reset window in each ``min_*`` run, empty slots before each release point).
A beat taken in the two cycles before a reset may or may not be written, so
the runs send such beats only to a block that no pair uses, and that outcome
is not checked. The synchronizers' structure (two flip-flops, no
asynchronous clear, nothing else on their output) is seen only through the
port timing and the scan trace. Every run uses one seed, the two-state runs
five seeds for both resets together and two for each order alone, and
``head_valid`` without its reset shows that one random start finds a missing
reset only by chance. No gate-level netlist is run.

Mutants
-------

Sign-off's mutant check runs the testbench against mutants drawn from the
RTL. Three of them survived the whole run whole-3. Two are caught by the
testbench now, and the third changes no port under any stimulus that the
interface specification allows, which a proof shows.

=================  ==========================================  ============================================
Mutant             Change                                      Answered by
=================  ==========================================  ============================================
LLR read-ahead     ``mdet_llr_buffer.sv:32``, queue limit of   ``backpressure``, with the read-ahead fixed
                   ``read_en`` at 2 instead of 3               in the interface specification (LLR words)
Line order         ``mdet_min_tree.sv:34``, ``~lower[2]``      ``orders``, phase ``line order``, with
                   stuck at 1 in the stream-1 minimum of       stimulus found on the model
                   I-label bit 2, value 0
Symbol port reset  ``mdet_sym_buffer.sv:41``, reset of         the proof of ``tests/formal/run.sh``
                   ``port_push`` lost
=================  ==========================================  ============================================

The figures below come from sign-off's mutant check with its own draw, in
the whole run whole-3 and in a run of ``signoff run signoff/mdet_top.toml
--only lock,design,bench,mutants`` on the testbench and cases described here.
Every bench run passed in both. The whole run of the top in the release run
gives the same figures (100% and 95%).

==============================  ===================  ===================
Draw                            whole-3              These tests
==============================  ===================  ===================
All modules, caught of 30       28 (93.3%)           30 (100%)
Control logic, caught of 20     19 (95%)             19 (95%)
Survivors                       11, 24, 101          101
==============================  ===================  ===================

Mutant 101 stays a survivor of sign-off's own check, which does not know the
minimum reset length of the interface specification. The proof below answers
it.

LLR read-ahead
~~~~~~~~~~~~~~

With a queue of two words the LLR port still delivers every word in order and
the buffer still stalls in time, so only its size tells the mutant apart. The
interface specification now gives the three words read ahead of the port and
the size of a buffer that fills from empty with ``llr_ready`` at 0, and both
fills of the ``backpressure`` run check that ``LLR_WORDS`` is exactly 259.
On a copy of the RTL with the mutant both reads give 258 and the run fails.

Line order
~~~~~~~~~~

For each stream-1 label bit and value the minimum tree takes the least of up
to four lines of the grid (columns for the I label, rows for the Q label). The
mutant shows only when line 0 wins, line 3 comes second below lines 1 and 2,
and all four lines share the bit value. That leaves the other minimum at
``MAX``, so the LLR saturates unless the shift is large. Such cases are rare
in plain traffic, because line 0 is nearest only at the edge of the
constellation and line 3 beats lines 1 and 2 only through the weights.

The ``line order`` phase of the ``orders`` run writes four blocks of uniform
random 12-bit matrices, shifts and tables (blocks 10 to 13) and draws received
pairs uniformly over the 12-bit range, with order codes 1 to 7 and shifts 13,
14 and 15. The case generator keeps a draw when it adds a case in which an
LLR would change if the runner-up line won. It draws at least 4,000 pairs and
goes on until every one of the 12 (winner, runner-up) orders of four lines has
been kept in both halves, and it stops with an error after 20,000. On a copy
of the RTL with the mutant in that one minimum, five words of the phase carry
a wrong LLR 2 and the run fails.

==============================  ====================================
Item                            Value
==============================  ====================================
Draws                           6,878
Pairs kept                      228, in three frames
Cases                           367 (half, bit, value, winner,
                                runner-up and chosen lines)
Cycles of the ``orders`` run    15,798, of which the phase takes
                                4,380
==============================  ====================================

Symbol port reset
~~~~~~~~~~~~~~~~~

``port_push`` is loaded with ``transfer && change_offered`` outside reset and
with 0 in reset. Both are equal in every reset cycle if no pair is taken while
the symbol buffer is in reset, and then the reset of ``port_push`` (and that
of ``port_valid``) changes nothing. The buffer's reset is one register behind
the west-edge synchronizer that gates ``sym_ready``, so a port reset of one
cycle would open ``sym_ready`` in the cycle in which the buffer is in reset.
A port reset of two cycles or more keeps it closed, and the interface
specification asks for eight.

``tests/formal/sym_reset.sby`` proves the property by k-induction on
``mdet_top`` as written, with the symbol buffer, the four reset synchronizers
and the top's own registers kept, and every other unit, clock gate and SRAM
cut out, so that their outputs are free. The symbol buffer's own assertions
are removed, since its inputs from the cut units are free too. The bound
module ``tests/formal/sym_reset_property.sv`` assumes a first reset and every
later reset of at least the minimum length, and asserts that
``sym_valid && sym_ready`` is never 1 while the buffer's reset is low, from
the third cycle on, when the synchronizers hold only samples of the port.
Two covers show a pair taken two cycles before the buffer enters reset and a
pair offered as it leaves reset. ``bash tests/formal/run.sh [OUT]`` runs the
three tasks into ``OUT`` (``build/checks/formal``) and prints one line for
each, and it fails unless each ends as expected.

================  ===============================  ==========================================
Task              Expected                         Result
================  ===============================  ==========================================
``proof``         pass, resets of 8 cycles         pass, k-induction
``cover``         both covers reached              reached in steps 12 and 14
``short_reset``   fail, resets of 1 cycle          fails in step 3
================  ===============================  ==========================================

The three tasks take 5 s together. On a copy of the RTL in which ``ready_q``
keeps its value through reset, ``proof`` fails and the script exits 1.
