Integration notes
=================

The detector is handed to the chip as one hard macro, ``mdet_top``, which
holds sixteen placed instances of the pair-metric tile ``mdet_tile`` and the
five SRAMs. The chip places ``mdet_top`` alone. The tile's files are handed
over with it, because the top's timing models the tiles by the tile's views and
its parasitics stop at the tile pins. Every instance ``g_tile[i].u_tile``
takes the same netlist, views and parasitics.

The figures below come from the clean builds of release 1.0 (route-14,
``runs/release-1.0.rst``) and release 1.1 (route-17, ``runs/route-17.rst``),
and where a table says so from route-18 (``runs/route-18.rst``), the first
build of release 1.2, which is not yet released; each table names its run or
release, so that it can be refreshed alone when the layout changes. Where a
table gives one release only, it is release 1.0's and the text says whether a
later release changed it. The text describes the
current flow, whose clock structure changed after release 1.0 (Floorplan,
power grid and clocking, section Clocking).

Hand-off files
--------------

``make handoff`` collects the files of each level in ``build/handoff/tile``
and ``build/handoff/top``, writes the stand-alone constraints of each mode,
checks their timing, and lists every file with its size in ``files.txt`` of
the level's folder. It fails when a file is missing or empty. The files of a
level carry its name (``mdet_tile`` or ``mdet_top``) followed by the suffix
below.

===============  ===================================================================
File             Content
===============  ===================================================================
``.gds``         layout, with the tile's layout merged into the top's
``.lef``         abstract with outline, signal and supply pins and obstructions
``_SS.lib``      timing model at SS (0.63 V, 100 C)
``_TT.lib``      timing model at TT (0.70 V, 25 C)
``_FF.lib``      timing model at FF (0.77 V, 0 C)
``.v``           netlist of the final database, without tap, fill and decap cells
``.spef``        parasitics of the final database
``_func.sdc``    stand-alone constraints of the mission mode
``_shift.sdc``   stand-alone constraints of the scan shift mode
``_chains.txt``  scan chains in shift order, with the scan enable and shift clocks
                 (see Scan)
===============  ===================================================================

The top's folder is read with the tile's folder beside it. The top's netlist
instantiates ``mdet_tile`` and the three SRAM macros without defining them.
Its timing at each corner reads the tile's ``mdet_tile_SS.lib``,
``mdet_tile_TT.lib`` or ``mdet_tile_FF.lib``, and its abstract is placed over
the tile's ``mdet_tile.lef``. The top's SPEF covers the top's own nets, and a
flat analysis reads the tile's SPEF once for each tile instance. The SRAM views
are not copied, because they are the kit's own: ``fakeram_256x64``,
``fakeram_256x128`` and ``fakeram7_64x256``, each as ``lef/NAME.lef`` and
``lib/NLDM/NAME.lib`` of the ASAP7 platform of OpenROAD-flow-scripts.

Timing models
~~~~~~~~~~~~~

Each timing model is written from the routed clock tree and the extracted
parasitics, in a session with only its own corner loaded, because with several
corners loaded the fast model takes the slow clock-to-output delays. The models
are written from the mission constraints without the clock drivers, which
would otherwise count into every arc, and with no source latency on the
clocks, which the models would otherwise carry into every arc as well. The
top's models time the tiles by the tile's models and the SRAMs by the kit's
views. Each model gives the insertion delay of its clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables (see Clocks).

On route-14 the tile's LEF view has the same 362 signal pins as the ports of
its netlist, by name, and the supply pins ``VDD`` and ``VSS``, and each of the
three timing models has 362 pins. On route-13 the names and directions of the
models' pins were also compared with the netlist and agreed. The
tile's abstract uses M1 to M6 only, its supply pins are its M6 straps, and it
obstructs M1 to M6 over the whole outline. The top's abstract, with 495 signal
pins, obstructs M1 to M9 and has its supply pins on M9. Both abstracts also
carry obstructions on the threshold-voltage implant layers, which no router
uses. The delivered tile views are the same files that the top's flow reads.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The flow's constraints measure the mean clock arrival of the layout when they
are read, with procedures of the sign-off tool. The delivered constraints hold
the result as plain SDC: clocks with their uncertainty, propagated, port delays
as numbers against the named clocks, drivers, loads, case analysis, the
exceptions, each with its reason as a comment, and the derates. They read in
OpenSTA with the level's netlist, its SPEF and the Liberty of one corner, and
nothing else.

Each port delay counts from the clock arrival at one register clock pin, given
by ``-reference_pin``. ``make handoff`` chooses the register nearest the mean
arrival at SS, TT and FF together, in a session with all three corners loaded,
so one file serves every corner. Sign-off chooses a register for each corner
alone, so the port paths of the delivered constraints differ from sign-off's by
the distance between the two registers, up to about 2 ps.

``make handoff`` then times each mode at the corners in ``HANDOFF_CORNERS``
(SS and FF by default) twice: with the flow's constraints, netlist, parasitics
and views as the flow reads them, and with the delivered constraints in a fresh
session that reads only the delivered netlist, SPEF and views. It compares the
worst setup and hold slack, the worst from the inputs and to the outputs, and
the setup and hold slack at every port. It fails when the delivered
constraints give a warning or when a figure differs by more than
``HANDOFF_TOLERANCE`` (5 ps). Both sessions use the SPEF of the final
database, so their slack differs from sign-off's, which extracts the layout
again.

Slack in ps with the flow's constraints and with the delivered ones, and the
largest difference over all figures, from ``make handoff`` on route-14. The
top's figures are estimates, because they rest on the SRAMs' typical-only
views.

=====  =====  ======  ===============  ===============  ==============================
Level  Mode   Corner  Setup, worst     Hold, worst      Largest difference
=====  =====  ======  ===============  ===============  ==============================
tile   func   SS      13.81 / 13.81    26.05 / 26.05    0.24, setup at ``bc_data[103]``
tile   func   FF      173.34 / 173.16  9.79 / 9.79      0.18, worst setup
tile   shift  SS      3800.78 /        47.32 / 47.32    0.00
                      3800.78
tile   shift  FF      3890.70 /        19.25 / 19.25    0.00
                      3890.70
top    func   SS      9.45 / 10.48     21.40 / 22.15    1.04, setup at ``llr_data[24]``
top    func   FF      143.12 / 143.63  9.50 / 9.90      0.52, setup at ``chan_data[112]``
top    shift  SS      4192.52 /        27.60 / 26.26    1.40, worst setup
                      4191.12
top    shift  FF      4318.14 /        8.80 / 7.56      1.25, hold at ``chan_data[100]``
                      4316.97
=====  =====  ======  ===============  ===============  ==============================

Outline and layers
------------------

Both outlines are fixed at RTL freeze. The origin is the lower-left corner of
the die, and the core is inset 1.08 um on every side.

=====  ===============  ================================  ===========================
Level  Die (um)         Core (um)                         Rows
=====  ===============  ================================  ===========================
tile   66.312 x 73.98   x 1.08 to 65.232, y 1.08 to 72.9  1,188 sites by 266 rows
top    464.40 x 371.52  x 1.08 to 463.32,                 8,560 sites by 1,368 rows
                        y 1.08 to 370.44
=====  ===============  ================================  ===========================

The tile uses M1 to M6, and its signals route on M2 to M6. The top's signals
route on M2 to M7, and M8 and M9 carry the supply alone. The top's wires to the
outer tile rows cross the inner tiles on M7. Each abstract obstructs every
layer that its level uses over the whole outline, so nothing of the chip routes
over the block.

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
the positions below are the centres of the shapes, read from the routed DEF of
route-14. The west pins stand at x = 0.2 um on M4, in this published order
from north to south:

=================  ======================================  ===================  ===========
Group              Pins                                    y (um)               Pitch (um)
=================  ======================================  ===================  ===========
Symbols            ``sym_data[0]`` to ``sym_data[55]``     369.516 to 264.972   1.9008
Symbol handshake   ``sym_valid``, ``sym_ready``            263.052, 261.180
SRAM stack         none                                    256.18 to 115.39
Channel handshake  ``chan_valid``, ``chan_ready``          110.364, 109.500
Channel updates    ``chan_data[0]`` to ``chan_data[127]``  108.684 to 1.980     about 0.840
=================  ======================================  ===================  ===========

Each handshake pair stands at the end of its group that is nearest the SRAM
stack and the logic behind it.

The east pins stand at x = 464.2 um on M4, from ``llr_data[0]`` at
y = 369.516 um down to ``llr_data[127]`` at 262.428 um, then ``llr_ready`` at
261.612 um and ``llr_valid`` at 260.748 um, just north of the LLR SRAMs.

The north pins stand at y = 371.32 um on M5:

=========================================================  =====================
Pins                                                       x (um)
=========================================================  =====================
``axil_*``                                                 1.980 to 80.268
``clk_cfg``, ``rst_cfg_n``, ``scan_en``                    81.036, 81.756, 82.524
``scan_in[32]``, ``scan_out[32]``                          83.244, 84.012
``scan_in[k]``, ``scan_out[k]``, k = 0 to 7                87.996 to 150.300
``scan_in[k]``, ``scan_out[k]``, k = 8 to 15               164.316 to 226.620
``rst_core_n``, ``clk_core``                               232.620, 234.636
``scan_in[k]``, ``scan_out[k]``, k = 16 to 23              240.636 to 302.940
``scan_in[k]``, ``scan_out[k]``, k = 24 to 31              316.956 to 379.260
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

Both clocks enter on the north edge, ``clk_core`` at x = 234.636 um over the
middle of the tile array and ``clk_cfg`` at x = 81.036 um over the west band.
Paths between them are timed as synchronous, so the chip must deliver the
rising edges of both clocks together at the ports (specification, section
Clocks, resets and modes). The constraints take an uncertainty of 25 ps for
setup and 8 ps for hold.

The insertion delay of a clock is the mean arrival at its registers, midway
between the early and late arrival, with the 5% derates. The chip's tree
balances the block's clock pins against the top's insertion delay. Inside the
top, the tiles' clock pins hang on a tree of their own from the clock port,
which leads the top's registers by about the tile's insertion delay
(Floorplan, power grid and clocking, section Clocking).
Sign-off measured these (``clock_arrival`` figures of the whole runs of both
levels in each release's clean build, func mode; the shift mode gives the
same), release 1.0 / release 1.1:

==========================  ===============  ===============  ===============
Insertion delay (ps)        SS               TT               FF
==========================  ===============  ===============  ===============
top, ``clk_core``           546.6 / 362.1    398.4 / 279.4    312.5 / 232.9
top, ``clk_cfg``            597.7 / 389.8    416.7 / 273.8    313.0 / 207.7
tile, ``clk_core``          178.6 / 178.3    127.4 / 127.2    98.8 / 98.7
==========================  ===============  ===============  ===============

On route-18 the tile's insertion delay is 160.5 / 114.9 / 89.7 ps (SS / TT /
FF, its whole recording run), 17.8 ps lower at SS than in release 1.1: the
spare cells moved the tile's placement and with it the tree
(``runs/spare-cells.rst``). The top's figures of route-18 were not measured,
since its whole run was stopped; flat timing gives its registers' arrivals
(below).

The comments of the delivered constraints give the same arrivals as computed
with the delivered SPEF, which at the top are 8 to 15 ps lower, because
sign-off extracts the layout again.

The tile's timing models give its insertion delay at its clock pin as a table
over the input slew. At zero slew, rising edge (route-14 views of release 1.0,
route-17 views of release 1.1, route-18 views,
``build/tile/views``):

==========================  =======================  =======================  =======================
Tile clock tree path (ps)   SS (1.0 / 1.1 / 18)      TT (1.0 / 1.1 / 18)      FF (1.0 / 1.1 / 18)
==========================  =======================  =======================  =======================
minimum                     156.3 / 155.5 / 127.3    111.1 / 110.4 / 93.0     85.6 / 85.3 / 73.9
maximum                     183.3 / 183.3 / 159.2    131.2 / 131.1 / 116.6    102.0 / 102.3 / 92.8
==========================  =======================  =======================  =======================

The arrival of ``clk_core`` at the sixteen tile clock pins spreads as below
(top timed with the tile's models and the final SPEF, ``make corner-reports``),
release 1.0 (route-14) / release 1.1 (route-17) / route-18.
From release 1.1 on the pins hang on their own tree from the clock port and
lead the top's registers:

==============================  =======================  =======================  =======================
Tile clock pins (ps)            SS                       TT                       FF
==============================  =======================  =======================  =======================
earliest, tree's own            351.9 / 161.2 / 166.5    257.4 / 129.7 / 133.6    202.8 / 111.7 / 114.8
latest, tree's own              403.5 / 191.2 / 200.4    296.6 / 157.1 / 165.5    233.7 / 137.5 / 145.9
spread, tree's own              51.6 / 30.0 / 33.9       39.2 / 27.4 / 31.9       30.9 / 25.8 / 31.1
earliest with early derate      334.4 / 153.2 / 158.2    244.5 / 123.2 / 126.9    192.6 / 106.1 / 109.1
latest with late derate         423.7 / 200.8 / 210.5    311.4 / 164.9 / 173.8    245.4 / 144.4 / 153.2
==============================  =======================  =======================  =======================

The registers of both levels then arrive within the skew below, measured flat
across the top and the sixteen tiles as the tree's own arrivals at every
register and SRAM clock pin (``make flat-timing``, route-14, func mode; the
shift mode gives the same arrivals):

=================================  ==========  ==========  ==========
Clock arrival (ps), release 1.0    SS          TT          FF
=================================  ==========  ==========  ==========
top registers, mean                545.2       396.5       310.2
tile registers, mean               561.4       406.6       317.3
SRAM clock pins, mean              553.9       402.6       314.6
skew over all                      77.9        55.2        46.6
spread with the derates            133.3       95.6        78.1
=================================  ==========  ==========  ==========

In release 1.1 (route-17, ``runs/route-17.rst``) the tiles' clock pins tap a
tree of their own, and the registers of both levels arrive as below:

=================================  ==========  ==========  ==========
Clock arrival (ps), release 1.1    SS          TT          FF
=================================  ==========  ==========  ==========
top registers, mean                358.9       276.4       230.0
tile registers, mean               354.5       271.5       224.1
SRAM clock pins, mean              367.9       284.2       237.0
``clk_cfg`` registers              385.5 to    270.6 to    205.1 to
                                   396.4       278.3       211.1
skew over all                      69.3        57.9        50.3
spread with the derates            104.8       85.0        72.7
=================================  ==========  ==========  ==========

On route-18 (flat timing on sign-off's extraction, ``runs/route-18.rst``) the
registers arrive as below. The spread with the derates at SS is over the
120 ps that the block allows, so route-18 is not released:

=================================  ==========  ==========  ==========
Clock arrival (ps), route-18       SS          TT          FF
=================================  ==========  ==========  ==========
top registers, mean                374.6       283.7       232.7
tile registers, mean               339.8       263.8       220.2
SRAM clock pins, mean              387.5       295.3       243.2
``clk_cfg`` registers              396.7 to    277.9 to    209.6 to
                                   408.7       286.0       216.0
skew over all                      99.3        72.5        58.8
spread with the derates            134.1       99.1        80.8
=================================  ==========  ==========  ==========

Stall and broadcast
-------------------

The stall and the broadcast word reach every tile's pipeline enables and input
registers in one cycle. Flat timing across the top and the sixteen tiles
gives their worst slack in ps (``make flat-timing``), release 1.0 (route-14)
/ release 1.1 (route-17):

=====  ==========  ==========  ===================  ===================  ===================
Mode   Path        Check       SS                   TT                   FF
=====  ==========  ==========  ===================  ===================  ===================
func   stall       setup       +91.9 / +63.7        +259.4 / +243.6      +355.1 / +342.6
func   stall       hold        +181.5 / +253.0      +125.4 / +176.8      +88.8 / +133.9
func   broadcast   setup       +55.8 / +70.7        +266.4 / +275.8      +380.6 / +381.4
func   broadcast   hold        +115.7 / +135.2      +71.7 / +87.5        +42.2 / +59.3
shift  stall       setup       +9,351.1 / +9,322.9  +9,518.7 / +9,502.9  +9,614.3 / +9,601.9
shift  stall       hold        +181.5 / +253.0      +125.4 / +176.8      +88.8 / +133.9
shift  broadcast   setup       +9,315.1 / +9,330.0  +9,525.6 / +9,535.1  +9,639.9 / +9,640.6
shift  broadcast   hold        +115.7 / +135.2      +71.7 / +87.5        +42.2 / +59.3
=====  ==========  ==========  ===================  ===================  ===================

Route-18 timed on sign-off's extraction (``make flat-timing``, which reads
the parasitics of each level's whole sign-off run, ``runs/route-18.rst``):

=====  ==========  ==========  ==========  ==========  ==========
Mode   Path        Check       SS          TT          FF
=====  ==========  ==========  ==========  ==========  ==========
func   stall       setup       +84.0       +257.5      +354.2
func   stall       hold        +278.6      +183.7      +132.8
func   broadcast   setup       +76.6       +281.4      +381.5
func   broadcast   hold        +177.2      +106.4      +62.7
shift  stall       setup       +9,343.3    +9,516.8    +9,613.5
shift  stall       hold        +278.6      +183.7      +132.8
shift  broadcast   setup       +9,335.8    +9,540.7    +9,640.8
shift  broadcast   hold        +177.2      +106.4      +62.7
=====  ==========  ==========  ==========  ==========  ==========

Resets
------

Both resets are active low and may be driven asynchronously. Each passes
through a two-stage synchronizer of its own clock, with no asynchronous clear,
so that its assertion and its release both act synchronously inside the block.
The minimum lengths below are those of the interface specification, section
Resets, which also gives the effect of each reset.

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

Every budget counts from the mean clock arrival at the block's registers (the
insertion delays under Clocks), so the registers at the other end of a port are
taken to be clocked at the same moment as the block's registers on average. An
input budget is the time that the chip may take from its clock edge, as it
arrives at the block's registers, to the port. An output budget is the time
that the chip needs from the port to that edge one cycle later. At SS, for
example, a symbol input may arrive 546.6 + 296 = 842.6 ps after the edge at the
``clk_core`` port. The early bound is 0 at every port. These are the values of
the top's mission constraints:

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
M9 straps, 1.6 um wide on a pitch of 10 um with one ``VDD`` and one ``VSS``
strap in each pitch, and M8 straps of the same width and pitch lie below them
(Floorplan, power grid and clocking, section Power grid). The tile's supply
pins are its M6 straps, which the top's M7 straps join.

The block expects a bump grid of 50 um for each rail. The ``VDD`` grid passes
through the centre of the die, and the ``VSS`` grid is offset from it by 25 um
in x and in y. Sign-off feeds the grid at one point on M9 for each bump over the
die, at a crossing of the rail's M8 and M9 straps (``power.sources`` of the
top's sign-off configuration):

=========  ======  ===================================  ===================================
Rail       Points  x (um)                               y (um)
=========  ======  ===================================  ===================================
``VDD``    63      32.2 to 432.2, every 50 (9 columns)  35.76 to 335.76, every 50 (7 rows)
``VSS``    80      7.2 to 457.2, every 50 (10 columns)  10.76 to 360.76, every 50 (8 rows)
=========  ======  ===================================  ===================================

The chip must feed the block at least that densely and at these points,
because the block's static drop is computed for them. Of the 3% of static drop
allowed on each rail, the tile's share is 0.6% and the top's 2.4%, since the
drops of the two levels add. Sign-off measured:

=====  ==========  ==================================  ==================================
Level  Share       Static drop at TT                   Run
=====  ==========  ==================================  ==================================
tile   0.6%        0.39% (2.7 mV)                      release 1.0
top    2.4%        ``VDD`` 2.22% (15.6 mV), ``VSS``    release 1.0
                   1.53% (10.7 mV)
tile   0.6%        0.43% (3.0 mV)                      route-18, whole recording run
top    2.4%        ``VDD`` 2.22% (15.5 mV), ``VSS``    route-18, whole recording run
                   1.47% (10.3 mV)                     (``runs/route-18-checks.rst``)
=====  ==========  ==================================  ==================================

The top's figures are estimates, because the SRAMs' currents rest on their
typical-only views (see SRAMs).

Power
-----

Sign-off computes the power at TT on the sustained workload of the testbench
(one pair per 8 cycles, the release run). The tiles count with the power of
the tile's own run and the SRAMs with what their Liberty views give, so the
SRAMs' share and the total are estimates.

===================================  ============  ============  ============
Part, power at TT (mW)               Release 1.0   Release 1.1   Route-18
===================================  ============  ============  ============
16 tiles                             197.2         194.1         193.4
one tile                             12.33         12.13         12.09
five SRAMs (estimate)                39.9          39.9          39.9
top's own cells                      39.9          44.8          41.5
total (estimate)                     277.0         278.8         274.8
===================================  ============  ============  ============

Route-18's figures come from the tile's whole recording run and from the
top's run of the checks that hold the record's figures, power among them
(``make power-groups`` on that run, ``runs/route-18.rst``). The spare cells
draw no dynamic power, since their inputs are tied.

Leakage does not depend on the workload. At each corner, from the Liberty
views of the cells and SRAMs (routed netlists, ``make corner-reports``, one
corner a session), it is:

===================================  ==========  ==========  ==========
Leakage (mW), release 1.0            SS          TT          FF
===================================  ==========  ==========  ==========
one tile                             0.226       0.032       0.020
16 tiles                             3.62        0.51        0.32
top's own cells and five SRAMs       1.13        0.71        0.69
(estimate)
whole block (estimate)               4.75        1.22        1.01
===================================  ==========  ==========  ==========

Release 1.1 (route-17), after the threshold recovery of both levels:

===================================  ==========  ==========  ==========
Leakage (mW), release 1.1            SS          TT          FF
===================================  ==========  ==========  ==========
one tile                             0.146       0.018       0.011
16 tiles                             2.34        0.29        0.18
top's own cells and five SRAMs       1.05        0.70        0.68
(estimate)
whole block (estimate)               3.39        0.98        0.85
===================================  ==========  ==========  ==========

Route-18 (``make power-groups``, one corner a session):

===================================  ==========  ==========  ==========
Leakage (mW), route-18               SS          TT          FF
===================================  ==========  ==========  ==========
one tile                             0.140       0.017       0.010
16 tiles                             2.24        0.27        0.17
top's own cells and five SRAMs       1.01        0.69        0.67
(estimate)
whole block (estimate)               3.25        0.96        0.84
of which the spare cells             0.0042      0.0004      0.0003
===================================  ==========  ==========  ==========

The SRAMs' leakage is that of their typical view at every corner.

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
only and stand in at every corner with a 10% derate, so every timing figure of
the top that rests on them is an estimate: the top's timing models and its
slack, the top's insertion delays, which count only the registers but are
chosen against SRAM paths, the power of the SRAMs and the top's static drop.
The power of each macro above is the figure assumed for the IR analysis.

Scan
----

The shift mode holds ``scan_en`` at 1 and runs both clocks at 100 MHz with
their rising edges aligned at the ports. Every scan flip-flop is an ``SDFH``,
which captures on the rising edge and has only ``QN``, so each one inverts.
The top has 33 chains and each tile 2. Chain k of the top, for k from 0 to 31,
shifts on ``clk_core`` through a segment of the top's flip-flops and through
chain ``k mod 2`` of tile ``k div 2``, and chain 32 holds the ``clk_cfg``
flip-flops. Each chain holds at most 3,000 flip-flops. The eight reset
synchronizer flip-flops are on no chain.

Every top scan port passes through an AND2 with ``scan_en`` beside the port,
so ``scan_in`` is not read and ``scan_out`` is 0 while ``scan_en`` is 0.
``scan_en`` must be 0 whenever scan is not in use. The tile's scan ports have
no such gates.

Chains of route-14
~~~~~~~~~~~~~~~~~~

The figures below were read from the descriptions that ``make handoff``
wrote from the routed netlists of route-14 (release 1.0). The order of the
flip-flops changes with every layout, so patterns must be generated from the
description delivered with the netlist in use. The length of each chain, and
with it its polarity, is fixed by the flow (``SCAN_LONG_CHAINS``) and is the
same in releases 1.0 and 1.1.

=====  ==============================================  ===========  ===========  =============
Level  Chains                                          Shift clock  Flip-flops   Polarity
=====  ==============================================  ===========  ===========  =============
tile   0, 1                                            clk_core     1,854        non-inverting
top    2, 3, 6, 7, 9, 11, 15, 19, 21, 22, 27, 28       clk_core     2,168 (314   non-inverting
                                                                    top, 1,854
                                                                    tile)
top    the other 20 of chains 0 to 31                  clk_core     2,167 (313   inverting
                                                                    top, 1,854
                                                                    tile)
top    32                                              clk_cfg      125          inverting
=====  ==============================================  ===========  ===========  =============

Chain k runs from port ``scan_in[k]`` to port ``scan_out[k]`` at both levels.
The tile has 3,708 scan flip-flops and the top 10,153 of its own, 69,481 with
the tiles. The scan enable is ``scan_en``, active at 1, at both levels.

Chain description
~~~~~~~~~~~~~~~~~

Each level's folder holds ``mdet_LEVEL_chains.txt``, which gives the chains in
shift order. It is written by ``tests/scan/chains.py`` from the delivered
netlist, and the scan check reads it back and compares it with the netlist's
chains and their shift (document Verification, section Scan shift). The file
is plain ASCII text with one record on each line and its fields separated by
spaces. Instance names are those of the netlist, without the escape character,
and contain no spaces. The first line is ``scan_chains 1``, the format and its
version, and header lines follow:

================================================  ==============================================
Line                                              Content
================================================  ==============================================
``design NAME``                                   module of the netlist
``netlist FILE sha256 HASH``                      netlist that the file was written from, with
                                                  its SHA-256
``scan_enable PORT VALUE``                        scan enable port and the value that selects
                                                  the scan input of every flip-flop
``shift_clock PORT``                              one line for each clock port that shifts a
                                                  chain
``chains N``                                      number of chains
================================================  ==============================================

Each chain then follows, in order from chain 0, as the line
``chain K scan_in PORT scan_out PORT length L polarity P``, one row for each
element from the scan input to the scan output, and the line ``end chain K``.
The length is the number of flip-flops that the chain shifts through. The
polarity is ``inverting`` when the bit shifted in leaves the chain
complemented, which is the case when the chain holds an odd number of rows
that invert. An element row has these fields:

===========  ====================================================================
Field        Content
===========  ====================================================================
position     1 for the row nearest the scan input, counting every row
kind         ``flop``, ``tile``, ``gate`` (an AND, NAND, OR or NOR that
             ``scan_en`` opens) or ``inverter``
instance     instance name
cell         cell, or ``mdet_tile`` for a tile
clock pin    clock pin of the flip-flop or tile, ``-`` for a gate or inverter
clock        port that the clock pin traces to through the clock tree and its
             clock gates, ``-`` for a gate or inverter
edge         ``rise`` or ``fall``, the active edge at that port
inverts      ``yes`` when the element's output is the complement of its scan
             input, otherwise ``no``
===========  ====================================================================

A tile row adds ``tile_chain J length L description FILE``: the tile's chain J
of L flip-flops, which is described in the tile's own file, and its
``inverts`` field gives that chain's polarity. Buffers on the chain are left
out, because they neither store nor invert. A flip-flop captures the bit
applied at the chain's scan input complemented once for each inverting row
before it, and a tile chain's flip-flops count on from the tile's scan input in
the same way. The lines below are taken from the top's file of route-14:

.. code-block:: text

   scan_chains 1
   design mdet_top
   netlist mdet_top.v sha256 f01ca5850c9028326955e27e7d75580aeee22df2b4da8e6c6586d3c5c7402564
   scan_enable scan_en 1
   shift_clock clk_cfg
   shift_clock clk_core
   chains 33

   chain 0 scan_in scan_in[0] scan_out scan_out[0] length 2167 polarity inverting
   1 gate scan_in_gate_0 AND2x2_ASAP7_75t_R - - - no
   2 flop u_sym_buffer.pair_samples[182]$_DFFE_PP_ SDFHx1_ASAP7_75t_R CLK clk_core rise yes
   ...
   343 tile g_tile[0].u_tile mdet_tile clk_core clk_core rise no tile_chain 0 length 1854 description mdet_tile_chains.txt
   344 gate scan_out_gate_0 AND2x2_ASAP7_75t_R - - - no
   end chain 0

Spare cells
-----------

Both levels hold sets of spare cells for a later functional ECO by metal
alone (Floorplan, power grid and clocking, sections Tile, Spare cells and
Top, Spare cells). Every set has the same 11 RVT cells: one ``NAND2x1``,
one ``NOR2x1``, two ``INVx1``, one ``BUFx2``, one ``AOI21x1``, one
``OAI21x1``, one ``AO22x1`` that serves as a two-input mux with an inverter
on its select, two ``DFFHQNx1`` and one ``TIELOx1``, 1.327 um2 in one row.
The tie cell drives every input of its set, and every output is open. The
cells of set K are named ``spare_K_`` with their role, and the tie net
``spare_K_low``. The flip-flops have no scan pins and are on no chain.

=====  ================================  =====  =====  ===========  ============  ==============
Level  Grid of set centres (um)          Sets   Cells  Area (um2)   Share of the  Nearest set,
                                                                    level's cell  farthest logic
                                                                    area          cell (limit)
=====  ================================  =====  =====  ===========  ============  ==============
tile   16 x 18 from (9, 10), 4 x 4       16     176    21.2         0.65%         19.1 um (20)
top    30 x 30 through (388, 185.76),    58     638    77.0         0.88%         45.0 um (50)
       where the rows hold logic
=====  ================================  =====  =====  ===========  ============  ==============

The figures are those of route-18 (``make check-routed`` and
``make check-floorplan``). With the spares the tile places at 68.4% of its
core, and at 67.9% without them.

The share counts against the routed cells of the level's own netlist without
fill, decap and tap cells, and the distance runs from a logic cell's centre
to the farthest cell of its nearest full set. ``make check-floorplan`` holds
both and lists the sets of each level with their places in
``build/checks/floorplan/spare_sets_tile.txt`` and ``spare_sets_top.txt``.
The tiles in rows 0 and 1 of the top are mirrored about x (MX), which an ECO
in the top's coordinates must apply to a tile's set map.

Status at hand-off
------------------

The current figures of both levels, and whether each is signed off, stand in
the README.
