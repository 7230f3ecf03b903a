Verification
============

Scan shift
----------

The scan check proves that every chain of a layout netlist shifts. It first
traces each chain in the netlist to learn its length and polarity, and then
simulates the netlist in the ``shift`` mode and pushes a pattern through all
chains at once. Both levels are checked, the top with the tile netlist in each
of its sixteen tile instances.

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
Scan flip-flops on no chain  none             none
===========================  ===============  ==========================================

A clock pin is followed back through buffers, inverters and clock gates to its
port. Plain flip-flops are counted and listed, which at the top should give the
eight synchronizer flip-flops alone.

Shift
~~~~~

The netlist is simulated in four states from an unknown start, with cell
models written from the platform's Liberty files. Those files give no function
for a clock gate, so ``tb/models/icg_cell.sv`` stands in for
``ICGx1_ASAP7_75t_L`` and its other threshold flavours (the routed top swaps a
gate to ``_SL`` where its enable misses setup), and the SRAMs take the
project's behavioural models. A
cell without a model stops the check.

The testbench holds ``scan_en`` at 1 and every other input at 0, and runs
``clk_core`` and ``clk_cfg`` together at 100 MHz. Each ``scan_in[k]`` receives
its own pseudo-random sequence of ``P = L_max + 64`` bits, where ``L_max`` is
the longest traced chain. The input changes at the falling edge and
``scan_out`` is sampled 1 ns before the rising edge. Bit i of chain k must
appear at ``scan_out[k]`` in cycle ``i + L_k``, inverted when the chain
inverts. All P bits of every chain are compared, and a wrong bit or an
unknown value fails the chain.

Running
~~~~~~~

======================  ========================================================
Target                  Result
======================  ========================================================
``make scan-tile``      Trace and shift of ``TILE_SCAN_NETLIST``
``make scan-top``       Trace and shift of ``TOP_SCAN_NETLIST`` with the tile
``make scan``           Both levels
``make scan-selftest``  The cases of the self-test below
======================  ========================================================

``TILE_SCAN_NETLIST`` and ``TOP_SCAN_NETLIST`` default to netlists written from
the placed databases (``3_place.odb``) into ``build/checks/scan``, and a routed
netlist can be named in their place. Each level prints one line for each chain
and ends with ``PASS scan LEVEL`` or ``FAIL scan LEVEL``, with the time of the
trace and of the simulation. The trace and the testbench stay in
``build/checks/scan/LEVEL``. A missing or unreadable netlist, a chain that
cannot be traced, a failed simulation or a simulation that runs past
``SCAN_TIMEOUT`` seconds (600) fails the level.

The self-test runs the check on changed copies of the netlists and expects
these outcomes:

=================================================  =================================================
Copy                                               Expected outcome
=================================================  =================================================
AND2 with ``scan_en`` at every scan port, tile     pass, two gates on each chain
Tile, ``SI`` of the middle flip-flop of chain 1    fails in the trace, one scan flip-flop on no
moved to the shift input of the one before it      chain
Tile, ``SE`` of the middle flip-flop of chain 1    fails in the simulation, wrong and unknown
tied low                                           bits on chain 1 alone
=================================================  =================================================

Results
~~~~~~~

On the routed netlists of the runs ``tile-route, margin 10`` and
``top-route, route-2`` every chain passes at both levels, as it did on the
placed netlists of the run ``top-mission-paths``. The tile has 3,708 scan flip-flops and the top 10,149. Each top
chain passes the AND2 gates with ``scan_en`` at its two ports.

=====  ==============================================  ===========  =============
Level  Chains                                          Flip-flops   Polarity
=====  ==============================================  ===========  =============
tile   0, 1                                            1,854        non-inverting
top    1, 4, 5, 9, 13, 18, 24, 28                      2,168 (314   non-inverting
                                                       top, 1,854
                                                       tile)
top    the other 24 of chains 0 to 31                  2,167 (313   inverting
                                                       top, 1,854
                                                       tile)
top    32                                              125          inverting
=====  ==============================================  ===========  =============

The top has eight plain flip-flops, those of ``u_core_reset_sync``,
``u_west_reset_sync``, ``u_east_reset_sync`` and ``u_cfg_reset_sync``. The
tile trace takes 2 s and its simulation under 1 s. The top trace takes 9 s
and its simulation 6 s, for 58,000 top cells and sixteen tiles of 21,000.
Writing each netlist takes about 3 s and the self-test about 45 s.

Not covered
~~~~~~~~~~~

The check covers the shift alone. Capture, with ``scan_en`` at 0, is not
simulated, and the mission function of the netlists is left to the testbench
and the equivalence proofs. The netlist runs without delays, so the shift timing at 100 MHz,
including hold through the clock trees, is left to the ``shift`` mode of
sign-off. Both clocks run in phase, so a flip-flop on the wrong one of the two
clocks would still shift here and is found by the trace alone. No fault
coverage is measured, and one pattern is shifted with one seed.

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
Tile with an unreadable hold figure                 fails on the unparsed line
No tile report                                      fails on the missing file
==================================================  ====================================

Every case ended as expected. The counts in ``routed.txt`` were also seen
non-zero on copies of both final databases with one wire removed, one ``VDD``
pin disconnected and, at the top, one tile moved onto another, one unplaced
and one moved outside the core, which gave four illegal macros.

On the routed build of both levels the check passes with two open items:

=====================  ==============================  ==============================
Item                   Tile                            Top
=====================  ==============================  ==============================
Router markers         0                               0
Unrouted nets          0                               0
Supply pins off grid   0                               0
Illegal macros         0 of 0                          0 of 21
Setup, slow            +8.5 ps (mission +2.0 ps)       -46.3 ps, TNS -1,070.9 ps, open
Hold, slow and fast    +22.2 ps, +8.1 ps               -0.2 ps, +4.6 ps, open
SLVT cells             15.0% of 23,009                 16.9% of 86,501
Hold-buffer area       4.09%                           8.79%, open
=====================  ==============================  ==============================

Over sixteen tiles and the top, 15.4% of 454,645 cells are SLVT.

The check reads the flow's own figures. Opens inside a routed net, shorts,
antennas, the reach of each macro to the grid and the ``shift`` mode's timing
are left to sign-off.

Equivalence
-----------

The last netlist of each level's flow, written from its routed database, is
proved equal to the RTL of that level with ``scan_en`` held at 0 (``make
equiv-tile`` and ``make equiv-top``). The scan outputs are taken off both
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
covered by the scan check, which shifts through them. The proof was also run
on a copy of the routed top with two ``bc_data`` bits of one tile swapped, and
it failed there with exit 1.

The results below are those of the routed netlists of the runs ``tile-route,
margin 10`` and ``top-route, route-2``, with the checker's wall time on four
threads.

=================================================  ==================================  ======
Netlist                                            Result                              Time
=================================================  ==================================  ======
Tile, routed                                       equal (exit 0), 73 outputs          14 s
Top, routed                                        equal (exit 0), 172 outputs and     10 s
                                                   5,285 tile and SRAM pins
Top, routed, bits 0 and 1 of ``bc_data`` at        not equal (exit 1), first at        68 s
``g_tile[5].u_tile`` swapped                       ``g_tile[5].u_tile.bc_data[1]``
Top, routed, tile ``scan_in`` pins left on the     not equal (exit 1), first at        68 s
chains                                             ``g_tile[1].u_tile.scan_in[1]``
=================================================  ==================================  ======
