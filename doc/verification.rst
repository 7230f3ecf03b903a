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
``ICGx1_ASAP7_75t_L``, and the SRAMs take the project's behavioural models. A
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
