Integration notes
=================

The detector is handed to the chip as one hard macro, ``mdet_top``, which
holds sixteen placed instances of the pair-metric tile ``mdet_tile`` and the
five SRAMs. The chip places ``mdet_top`` alone. The tile's files are handed
over with it for the timing of the top across both levels, in which every
instance ``g_tile[i].u_tile`` takes the same netlist and parasitics.

Hand-off files
--------------

``make handoff`` builds both levels to GDS where needed, writes their views
and collects them in ``build/handoff/tile`` and ``build/handoff/top``. It fails
when any file is missing or empty. The files of a level carry its name
(``mdet_tile`` or ``mdet_top``) followed by the suffix below.

===============  =================  ===========================================================
File             Make target        Content
===============  =================  ===========================================================
``.gds``         ``final-LEVEL``    layout, with the tile's layout merged into the top's
``.lef``         ``views-LEVEL``    abstract with outline, signal and supply pins and
                                    obstructions
``_SS.lib``      ``views-LEVEL``    timing model at SS (0.63 V, 100 C)
``_TT.lib``      ``views-LEVEL``    timing model at TT (0.70 V, 25 C)
``_FF.lib``      ``views-LEVEL``    timing model at FF (0.77 V, 0 C)
``.v``           ``handoff-LEVEL``  netlist of the final database, without tap, fill and
                                    decap cells
``.spef``        ``final-LEVEL``    parasitics extracted from the final database
``_func.sdc``    ``handoff-LEVEL``  constraints of the mission mode
``_shift.sdc``   ``handoff-LEVEL``  constraints of the scan shift mode
===============  =================  ===========================================================

Each timing model is written from the routed clock tree and the extracted
parasitics, in a session with only its own corner loaded, because with several
corners loaded the fast model takes the slow clock-to-output delays. The models
are written from the mission constraints without the clock drivers, which
would otherwise count into every arc, and with no source latency on the
clocks, which the models would otherwise carry into every arc as well. The
top's models time the tiles by the tile's models and the SRAMs by the kit's
views.

The top's netlist instantiates ``mdet_tile`` and the three SRAM macros without
defining them. The top's SPEF covers its own nets, and the tile's SPEF is read
once for each tile instance.

The constraints take ``at_mean_arrival`` from the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``). They read three variables:

* ``clock_tree_built`` is set to 1 once the clock tree exists, so that the
  port budgets count from the mean clock arrival.
* ``scan_en_free`` gives ``scan_en`` an input delay instead of holding it at
  the mode's value.
* ``writing_views`` leaves out the clock drivers.

Outline and layers
------------------

Both outlines are fixed at RTL freeze. The origin is the lower-left corner of
the die, and the core is inset 1.08 um on every side.

=====  ===============  ================================  ===========================
Level  Die (um)         Core (um)                         Rows
=====  ===============  ================================  ===========================
tile   69.66 x 77.76    x 1.08 to 68.58, y 1.08 to 76.68  1,250 sites by 280 rows
top    464.40 x 371.52  x 1.08 to 463.32,                 8,560 sites by 1,368 rows
                        y 1.08 to 370.44
=====  ===============  ================================  ===========================

The tile uses M1 to M6, and its signals route on M2 to M6. The top's signals
route on M2 to M7, and M8 and M9 carry the supply alone. The top's wires to the
outer tile rows cross the inner tiles on M7. Each abstract obstructs every
layer that its level uses over the whole outline, M1 to M6 in the tile and M1
to M9 in the top, so nothing of the chip routes over the block.

The south-east corner of the top, x from 394.74 to 464.40 um and y from 0 to
77.76 um, is kept free for the modem's process and thermal monitor. It holds
no cells and no wires on M1 to M4, while the top's straps and wires on M5 to
M9 may cross it. Note that the abstract's obstructions cover this corner too,
so a chip flow that places the monitor there must first cut the corner out of
the obstructions on M1 to M4.

Pins
----

=====  =====  ==================================================================
Edge   Layer  Pins
=====  =====  ==================================================================
west   M4     symbol pairs and channel updates, with their handshakes
east   M4     LLR words, with their handshake
north  M5     AXI4-Lite, clocks, resets and scan
=====  =====  ==================================================================

Every signal pin is a shape 0.4 um long and 0.024 um wide across its edge, and
the positions below are the centres of the shapes. The west pins stand at
x = 0.2 um on M4, in this order from north to south:

=================  ======================================  ===================  ===========
Group              Pins                                    y (um)               Pitch (um)
=================  ======================================  ===================  ===========
Symbols            ``sym_data[0]`` to ``sym_data[55]``     369.516 to 264.972   1.9008
Symbol handshake   ``sym_valid``, ``sym_ready``            263.052, 261.180
SRAM stack         none                                    256.18 to 115.39
Channel handshake  ``chan_valid``, ``chan_ready``          110.364, 109.500
Channel updates    ``chan_data[0]`` to ``chan_data[127]``  108.684 to 1.980     about 0.840
=================  ======================================  ===================  ===========

These positions were read from the routed DEF of the top built from commit
583c661 (run top-route). Each handshake pair stands at the end of its group
that is nearest the SRAM stack and the logic behind it.

The east pins stand at x = 464.2 um on M4, from ``llr_data[0]`` at
y = 369.516 um down to ``llr_data[127]`` at 262.428 um, then ``llr_ready`` at
261.612 um and ``llr_valid`` at 260.748 um, just north of the LLR SRAMs.

The north pins stand at y = 371.32 um on M5:

=========================================================  =====================
Pins                                                       x (um)
=========================================================  =====================
``axil_*``                                                 1.980 to 70.716
``clk_cfg``, ``rst_cfg_n``, ``scan_en``                    71.388, 72.060, 72.684
``scan_in[32]``, ``scan_out[32]``                          73.356, 73.980
``scan_in[k]``, ``scan_out[k]``, k = 0 to 7                78.012 to 143.676
``scan_in[k]``, ``scan_out[k]``, k = 8 to 15               157.644 to 223.308
``rst_core_n``, ``clk_core``                               229.308, 231.324
``scan_in[k]``, ``scan_out[k]``, k = 16 to 23              237.324 to 302.988
``scan_in[k]``, ``scan_out[k]``, k = 24 to 31              317.004 to 382.620
=========================================================  =====================

The tile's signal pins are all on its south edge, on M5, and its supply pins
are its M6 straps. The order of its pins is given in the document Floorplan,
power grid and clocking, section Tile.

Clocks
------

==============  ===========  ==========  =========================================
Clock           Period (ps)  Frequency   Origin
==============  ===========  ==========  =========================================
``clk_core``    740.74       1.35 GHz    the chip's core clock
``clk_cfg``     1481.48      675 MHz     ``clk_core`` divided by two outside the
                                         block, rising edges aligned at the ports
==============  ===========  ==========  =========================================

Both clocks enter on the north edge, ``clk_core`` over the middle of the tile
array and ``clk_cfg`` over the west band. Paths between them are timed as
synchronous, so the chip must deliver the rising edges of both clocks together
at the ports (specification, section Clocks, resets and modes). The
constraints take an uncertainty of 25 ps for setup and 8 ps for hold.

Inside the block each tile's clock pin is driven early by the tile's own
insertion delay. The routed build writes the top's mean insertion delay and the
earliest and latest register arrivals at SS and FF to
``build/top/clock_tree_routed.txt``, and the chip's tree balances the block's
clock pins against that mean insertion delay.

Resets
------

Both resets are active low and may be driven asynchronously. Each passes
through a two-stage synchronizer of its own clock, with no asynchronous clear,
so that its assertion and its release both act synchronously inside the block
(specification, section Clocks, resets and modes). The minimum lengths and the
effect of each reset are given in the interface specification, section Resets.

=================  ============  ==================  =============================
Reset              Clock         Minimum length      Wire bound in the constraints
=================  ============  ==================  =============================
``rst_core_n``     ``clk_core``  8 ``clk_core``      740.74 ps to each first stage
                                 cycles
``rst_cfg_n``      ``clk_cfg``   4 ``clk_cfg``       740.74 ps, half its period
                                 cycles
=================  ============  ==================  =============================

The reset ports have no hold check. The core reset also feeds a synchronizer
beside the west edge and one beside the east edge, so its wire reaches across
half the die.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, so
the registers at the other end of a port are taken to be clocked at the same
moment as the block's registers on average. An input budget is the time that
the chip may take from its clock edge to the port, and an output budget is the
time that the chip needs from the port to its next clock edge. The early bound
is 0 at every port. These are the values of the top's mission constraints:

==================================================  ============  =============
Ports                                               Clock         Budget (ps)
==================================================  ============  =============
``sym_valid``, ``sym_data``, ``sym_ready``          ``clk_core``  296 (40%)
``chan_valid``, ``chan_data``, ``chan_ready``       ``clk_core``  333 (45%)
``llr_valid``, ``llr_data``, ``llr_ready``          ``clk_core``  408 (55%)
``axil_*``                                          ``clk_cfg``   741 (50%)
``scan_in[k]``, ``scan_out[k]``, k = 0 to 31        ``clk_core``  296.3 (40%)
``scan_in[32]``, ``scan_out[32]``                   ``clk_cfg``   592.6 (40%)
==================================================  ============  =============

The constraints take a ``BUFx4_ASAP7_75t_L`` as the driver of every input, a
``BUFx8_ASAP7_75t_L`` as the driver of each clock, and a load of 10 fF on every
output. The shift mode applies the same shares to its period of 10 ns.

Inside the top, the tile's ports have budgets of their own, given by the tile's
mission constraints:

==================================================  =============
Tile ports                                          Budget
==================================================  =============
``bc_valid``, ``bc_data``, ``tile_index``,          60% in
``rst_core_n``
``stall``                                           50% in
``mo_valid``, ``mo_data``                           60% out
``scan_in``, ``scan_out``                           40%
==================================================  =============

Supply
------

The block has one supply, ``VDD`` and ``VSS``. The top's supply pins are its
M9 straps, 1.6 um wide on a pitch of 25 um with one ``VDD`` and one ``VSS``
strap in each pitch, and M8 straps of the same width and pitch lie below them
(Floorplan, power grid and clocking, section Power grid). The tile's supply pins are its
M6 straps, which the top's M7 straps join.

Sign-off feeds the grid at points on the M9 straps in a grid of 50 um for each
rail, as bumps at that pitch would (``power.sources`` in the top's sign-off
configuration). The chip must feed the block at least that densely, because
the block's static drop is computed for those points. Of the 3% of static drop
allowed on each rail, the tile's share is 0.6% and the top's 2.4%, since the
drops of the two levels add.

SRAMs
-----

============================  ===================  ===============  ==============  ============
Instances                     Macro                Size (um)        Lower left      Power for IR
============================  ===================  ===============  ==============  ============
``u_sym_ram0``                ``fakeram_256x64``   16.72 x 42.00    1.08, 214.18    3 mW
``u_sym_ram1``                ``fakeram_256x64``   16.72 x 42.00    1.08, 167.18    3 mW
``u_chan_ram``                ``fakeram7_64x256``  33.25 x 46.80    1.08, 115.39    5 mW
``u_llr_ram0``                ``fakeram_256x128``  16.72 x 84.00    446.60, 82.80   5 mW
``u_llr_ram1``                ``fakeram_256x128``  16.72 x 84.00    446.60, 171.79  5 mW
============================  ===================  ===============  ==============  ============

The macros are the kit's abstract SRAMs. They have no layout, so their cells in
the top's GDS are empty, and a memory with the same outline and pins takes
their place when the chip's layout is merged. Their timing views are typical
only and carry a 10% derate at every corner, so every timing figure of the top
that rests on them, its own models included, is an estimate. The power of each
macro above is the figure assumed for the IR analysis.

Scan
----

The shift mode holds ``scan_en`` at 1 and runs both clocks at 100 MHz with
their rising edges aligned at the ports. The top has 33 chains. Chain k, for k
from 0 to 31, shifts on ``clk_core`` through a segment of the top's
flip-flops and then through chain ``k mod 2`` of tile ``k div 2``, and chain 32
holds the 125 ``clk_cfg`` flip-flops. Each chain holds at most 3,000
flip-flops, and the length and polarity of each are given in the document
Verification, section Scan shift. The eight reset synchronizer flip-flops are
on no chain.

Every scan port passes through an AND2 with ``scan_en`` beside the port, so
``scan_in`` is not read and ``scan_out`` is 0 while ``scan_en`` is 0.
``scan_en`` must be 0 whenever scan is not in use.

Status at hand-off
------------------

The current figures of both levels, and whether each is signed off, stand in
the README.
