Floorplan, power grid and clocking
==================================

The floorplan follows the data flow from west to east. Symbols and channel
updates enter on the west edge, the front end and the broadcast register sit in
the west band beside the SRAMs that feed them, the sixteen tiles form a 4 x 4
array around a horizontal spine, and the LLR path leaves on the east edge. The
tile is hardened once and placed sixteen times. The sizes below are derived
from the synthesis of the RTL with two lanes and are fixed at RTL freeze.

Tile
----

Outline
~~~~~~~

The outline is drawn so that the frozen tile, as placed, fills 68% of its core,
the utilization that the requirements set at RTL freeze. The clock tree and the
hold buffers come on top of that after placement.

==================================================  ============
Item                                                Area (um2)
==================================================  ============
Placed cells, scan flip-flops and placement repair  3,125.0
included (21,034 cells)
Tap cells (800)                                     23.3
Total at placement                                  3,148.3
Core at 68%                                         4,630
Core as drawn, 64.152 x 71.82 um                    4,607.4
==================================================  ============

The core is 1,188 sites by 266 rows, and the tile places at 68.3% of it (run
tile-68). The spare cells (section Spare cells) add half a point to that. A
margin of 1.08 um on every side gives a die of 66.312 x 73.98 um (4,905.8 um2),
which is also the footprint that the top places. The floorplan check holds the placed tile to 68% within one
point. The clock tree, the copies of the clock gates and the hold buffers bring
the routed tile to about 72%.

Pins and layers
~~~~~~~~~~~~~~~

The tile routes on M2 to M6. Every signal pin lies on the south edge, on M5,
spread evenly between points 2 um from the corners. This edge faces the spine
in every row, because the rows below the spine are mirrored about the x axis.
From west to east the pins are:

==========================================  ==================================
Pins                                        Reason for the place
==========================================  ==================================
``scan_in[0]``, ``scan_en``                 start of chain 0 at the west end
``tile_index``, ``rst_core_n``, ``stall``,  control ahead of the data
``bc_valid``
``bc_data[0]`` to ``bc_data[137]``          first half of the broadcast word
``scan_out[0]``, ``clk_core``,              middle of the edge, where chain 0
``scan_in[1]``                              ends and chain 1 starts
``bc_data[138]`` to ``bc_data[275]``        second half of the broadcast word
``mo_valid``, ``mo_data[0]`` to             output groups
``mo_data[71]``
``scan_out[1]``                             end of chain 1 at the east end
==========================================  ==================================

Scan
~~~~

After the floorplan every ``DFFHQN`` flip-flop becomes the ``SDFH`` of the same
drive and threshold, with ``SE`` on ``scan_en``. The kit's ``SDFH`` has only
``QN``, so each stage of a chain inverts and a chain's polarity follows from
its length. After a first global placement the flip-flops are ordered along a
serpentine through vertical bands 10 um wide, west to east, and cut into two
chains of equal length (1,854 flip-flops each). This first stitch fixes the
chain count, the lengths and the ports. The clock gates keep their test enable
on ``scan_en``.

Once the clock tree is built, the chains are stitched again in the order of the
tree (``flow/scripts/scan_reorder.tcl``, the first step of
``flow/scripts/cts_repair.tcl``). A leaf is the net that drives a flip-flop's
clock pin, which is a copy of a clock gate or a buffer under one. The
flip-flops of a leaf stand together on a chain, along a nearest-neighbour
path. The leaves follow a depth-first walk of the tree that takes the nearest
branch first, so that consecutive leaves share a parent and lie side by side.
The walk is cut into pieces of the chains' lengths, and each piece goes, in
either direction, to the chain that it joins with the least wire from the
chain's input and to its output. Each chain keeps its length, and so its
polarity.

The placement has not seen the new links, and a long one would load a mission
net that repair has already sized. A link longer than 10 um, and the link from
each chain's last flip-flop to its output, therefore leave the flip-flop
through a buffer of their own. Repeaters that placement repair put on the first
stitch's links and that drive nothing afterwards are removed.

Hold repair has to delay a link only where the capture clock comes later than
the launch, which happens between leaves and hardly ever within one. Of the
tile's 3,706 links, 145 join two leaves and the scan inputs carry 30 hold
buffers, where the serpentine order had 2,287 such links and 820 buffers (run
record "Scan chains in the order of the clock tree").

Spare cells
~~~~~~~~~~~

Sets of spare cells are placed with the tile, so that a later ECO finds the
gates that a small logic fix needs beside every part of the logic. A set holds
the following cells, all RVT (``_ASAP7_75t_R``):

=============  =====  ==========  ==========
Cell           Count  Width (um)  Area (um2)
=============  =====  ==========  ==========
``NAND2x1``    1      0.324       0.087
``NOR2x1``     1      0.324       0.087
``INVx1``      2      0.162       0.087
``BUFx2``      1      0.270       0.073
``AOI21x1``    1      0.432       0.117
``OAI21x1``    1      0.432       0.117
``AO22x1``     1      0.486       0.131
``DFFHQNx1``   2      1.080       0.583
``TIELOx1``    1      0.162       0.044
Set            11     4.914       1.327
=============  =====  ==========  ==========

The kit has no two-input mux, so the ``AO22x1`` serves as one, with one of the
set's inverters on the select. The flip-flop is taken from the netlist: the
most common register master at placement is ``SDFHx1_ASAP7_75t_R``, and the
spare is its plain twin ``DFFHQNx1_ASAP7_75t_R``, which is what synthesis
writes for every register before the scan swap. It has no scan pins, so no
chain can take it. Its flavour sets the flavour of the whole set. The gates
have the smallest drives that repair may also use, so that an ECO can size
them as it sizes any other cell.

The sets stand on a grid of 16 um in x and 18 um in y through (9, 10) um, four
by four at the centres of sixteen equal parts of the core. No point of the core
is more than 8.2 um in x and 9.0 um in y from a grid point, and a set reaches
2.5 um to either side of its point, so every logic cell has a full set within
about 20 um. In the spare-cell trial (``runs/spare-cells.rst``) the farthest cell of the nearest
full set was 19.1 um from the worst placed logic cell. The spares of each level must take 0.5 to 1% of its cell area,
which the routed check holds (``scripts/check_routed.py``). The sixteen sets
take 21.2 um2, 0.65% of the routed tile's cell area.

``flow/scripts/spare_cells.tcl`` lays the sets after the timing-driven global
placement (``POST_GLOBAL_PLACE_TCL``), when the scan chains are already
stitched and the placer's buffer removal has already run. Each set lies in one
row, its cells abutted and centred on its grid point. Where a tap is in the
way, the set moves along the row by whole sites, at most 5 um, or to a row at
most three rows away. The cells are fixed, so the detailed placement moves the
logic off their sites and no later legalization moves them.

One ``TIELOx1`` a set drives every input of the set on the net
``spare_K_low``, and the outputs are left open. The gates, the tie cell and its
net are set dont_touch, so that repair neither sizes nor removes them and no
tie is shared with the logic. The flip-flops are left without dont_touch,
because the tree builder stops on a flip-flop under dont_touch. Their clock and
data pins are tied low, so no clock reaches them, the tree builder takes them
for no sink, and no timing path starts or ends at them. Repair therefore has
nothing to change on them, and the threshold recovery has no slower twin of an
RVT cell to give them. In the spare-cell trial, all 176 spare cells of
the tile reached the final database with their masters and places unchanged.

A cell of set K is named ``spare_K_`` followed by its role: ``nand2``,
``nor2``, ``inv_0``, ``inv_1``, ``buf``, ``aoi21``, ``oai21``, ``mux``,
``flop_0``, ``flop_1`` or ``tie``. The prefix is the flow setting
``SPARE_PREFIX``, so an ECO's ``[frozen]`` exceptions can match the spares by
name. An ECO connects spares by metal alone and keeps every spare's master and
place, so its exceptions list by name only the spare cells and tie nets that
it connects, and every other spare stays under the frozen check. The
floorplan check lists every set with its place (section Checks), from which
the set nearest a cell is found; in the top's coordinates a tile in rows 0
and 1 is mirrored about x (MX).

A spare flip-flop put to use is clocked from the nearest leaf net of the tree
whose clock gate's enable suits the fix, or from any nearby leaf net with the
set's ``AO22`` and an inverter feeding its output back while it must hold. It
stays off the scan chains, so an ECO that uses one lowers the stuck-at
coverage by that flip-flop's faults and must say so. The sets hold no
tie-high cell: an input held at 1 takes one of the set's inverters on
``spare_K_low``. The spares are RVT ``x1`` cells, and a faster or stronger
cell changes the base layers, so a fix on a path with little slack is made
with the logic's own cells instead. New wires to a spare are checked for
antennas by the router and by sign-off, and a metal-only ECO mends a violation
by a change of layer, since it can add no diode.

The spares take sites like any cell, and the floorplan check counts them into
the placed utilization, which it gives with and without them. In the
spare-cell trial the tile places at 68.4% with them and 67.9% without. Their
share of 0.5 to 1% counts against the routed cell area of the level's own
standard cells, without fill, decap and tap cells, as the routed check
reports it.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The tile has its own tree from the ``clk_core`` pin, built as the section
Clocking describes: its 41 clock gates become 144, 103 of them copies, for groups of at most
32 registers under a trunk from the pin. Clock wires are estimated as M5, where
the tree is routed, instead of the platform's default, which is about three
times as resistive.

Hold repair aims at 10 ps after the tree and 7 ps on the extracted routes,
where setup repair aims at 10 ps. The routed repair reads the mission
constraints with ``scan_en`` at 0, as sign-off does, because the tile is placed
with ``scan_en`` free and the scan flip-flops' setup arcs differ with it.

The routed repair times the router's own extraction. Every later step, the
clock gates' enables, the threshold recovery and the routed report, times the
routes as sign-off extracts them: OpenROAD's extractor runs on a DEF of the
database with the platform's rules file and via resistances
(``flow/scripts/extract_routes.tcl``), and its SPEF is read at each corner.
That SPEF equals sign-off's on the same layout, and it is also the level's
``6_final.spef`` for the views and the hand-off. The routed report times each
corner in a session of its own (``flow/scripts/routed_timing.tcl``).

After the routed repair, cells are moved to a higher threshold voltage where
their paths can afford it (``flow/scripts/vt_recovery.tcl``). Endpoints that
the repair left under its aims on sign-off's extraction are first sped up:
the cells on their worst paths take the next faster flavour, round by round,
and a swap that takes another endpoint under an aim goes back. SLVT cells are
held to a fifth of the level's cells there. An SLVT cell
becomes the LVT cell of the same size, and an LVT cell the RVT one. Both have
the same outline and pins, so no wire changes. A swap is kept only where every
path through the cell still has 10 ps of setup at SS and 7 ps of hold at FF,
the aims of the routed repair, and no slew, load or fanout limit is newly
broken. The mission constraints are checked first and then the level's flow
constraints, whose free ``scan_en`` also times the scan paths for hold. Cells
on the clock network, the clock gates and cells kept from repair are left
alone. At SS the LVT cell is about 22% slower than its SLVT twin and leaks
16% as much, and the RVT cell is about 31% slower than the LVT one and leaks
15% as much.

The insertion delay is the mean arrival of ``clk_core`` at the registers, with
the derates of the constraints, midway between early and late. The routed build
writes it to ``build/tile/clock_tree_routed.txt``, and the top's flow takes it
from there to report the tile pins' aim. In release 1.1 (route-17):

======================  ============  ============
Routed clock tree       Slow (SS)     Fast (FF)
======================  ============  ============
Insertion delay (ps)    179.5         99.0
Earliest register (ps)  156.6         85.1
Latest register (ps)    203.1         112.1
======================  ============  ============

The earliest and latest arrivals carry the 5% derates, early and late, so
their difference is wider than the tree's own skew. The timing views give the
clock pin's insertion delay at each corner as clock-tree-path tables.

Signals route on M2 to M6 and the clock on M4 to M6. The rows are filled with
filler and decap cells before detailed routing, so that the router sees their
first-metal shapes.

.. figure:: images/tile_routed.png
   :width: 60%

   The routed tile (route-17, release 1.1): the clock tree and the supply straps on M4 to
   M6, with the signal wires and cells hidden. The clock enters at the arrow
   on the south edge.

Top
---

Outline
~~~~~~~

The width is set by the west band, the tile columns, the gap to the east band
and the keep-out, and the height follows from the 1.25 : 1 outline, which is
fixed at RTL freeze. What is left of the height after the rows, the channels
and the edge margins is the spine.

========================================================  ==========
Item                                                      um
========================================================  ==========
West band                                                 86.00
Four tile columns, 4 x 66.312                             265.25
Three channels between columns, 3 x 10                    30.00
Gap between the array and the east band                   13.49
Keep-out, as published                                    69.66
Width                                                     464.40
Height, width / 1.25                                      371.52
Edge margins, north and south, 2 x 4                      8.00
Four tile rows, 4 x 73.98                                 295.92
Two channels between rows, 2 x 10                         20.00
Spine, the rest                                           47.60
========================================================  ==========

The core is inset 1.08 um, 8,560 sites by 1,368 rows. The tile that was drawn
at 68% is 3.35 um narrower and 3.78 um lower than before. Of the width that
this frees, the west band takes 10 um for the front end, whose cells sat
densest, and the gap to the east band the rest. The keep-out keeps the
footprint that was published for the monitor (69.66 x 77.76 um), the tile's
outline at the first freeze. The spine takes the freed height, so
that the broadcast word, the partial minima and the spine's own logic have
47.6 um. Every tile's pins then lie 3.78 um further from the spine's centre
line than before, which the broadcast and stall paths meet with margin. The west band's cells sit
at a low density, and the register file takes its north-west corner under the
register port.

Tiles
~~~~~

Tile i stands in column i div 4 and row i mod 4, so that each column holds the
four tiles that the first stage of the minimum tree combines (tiles 4k to
4k + 3), and that stage can sit in the spine under its column. The index is
read from the ties on each tile's ``tile_index`` pins.

======  =========  ============  ==============  ===========
Row     y (um)     Orientation   Pins face       Tiles
======  =========  ============  ==============  ===========
3       293.54     R0            south           3, 7, 11, 15
2       209.56     R0            south (spine)   2, 6, 10, 14
1       87.98      MX            north (spine)   1, 5, 9, 13
0       4.00       MX            north           0, 4, 8, 12
======  =========  ============  ==============  ===========

The columns start at x = 86.016, 162.336, 238.656 and 314.976 um (placed on
the routing grid), so the channels are 10.01 um wide and the rows 10.00 um
apart, against the 12 um of the requirements. The channels hold no rows and no
cells. The outer rows reach the spine over the inner tiles on M7, which the
tiles leave free.

SRAMs and keep-out
~~~~~~~~~~~~~~~~~~

The macros are found by their masters and placed flush with the core's edge,
because rows under 14 um beside a macro get no tap. They are 5 um apart.

===========================  ==============  ==================  ===========
Instance                     Lower left      Orientation         Pins face
===========================  ==============  ==================  ===========
``u_sym_ram0``               1.08, 214.18    MY                  east
``u_sym_ram1``               1.08, 167.18    MY                  east
``u_chan_ram``               1.08, 115.39    MY                  east
``u_llr_ram0``               446.60, 82.80   R0                  west
``u_llr_ram1``               446.60, 171.79  R0                  west
===========================  ==============  ==================  ===========

The west stack is centred on the spine, so the symbol and channel SRAMs are
close to the front end at the spine's west end. The LLR SRAMs stand in the east
band north of the keep-out with their pins towards the LLR logic.

The keep-out covers the south-east corner, x from 394.74 to 464.40 um and y
from 0 to 77.76 um. It holds a placement blockage and routing blockages on M1
to M4, and its rows are removed, including the row that starts on its north
edge, whose rail would otherwise lie along the edge inside it.

Pins
~~~~

==========  ===============================================  ===============================
Edge        Pins, in order                                   Stretch
==========  ===============================================  ===============================
west        ``sym_data[0]`` to ``sym_data[55]``,             north of the SRAM stack, from
            ``sym_valid``, ``sym_ready``, north to south     y = 369.52 down to 261.16
west        ``chan_valid``, ``chan_ready``,                  south of the SRAM stack, from
            ``chan_data[0]`` to ``chan_data[127]``, north    y = 110.36 down to 2.00
            to south
east        ``llr_data[0]`` to ``llr_data[127]``,            north of the LLR SRAMs
            ``llr_ready``, ``llr_valid``, north to south
north       ``axil_*``, ``clk_cfg``, ``rst_cfg_n``,          over the west band
            ``scan_en``, ``scan_in[32]``, ``scan_out[32]``
north       ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 31  over the column of tile k div 2
north       ``rst_core_n``, ``clk_core``                     over the channel between
                                                             columns 1 and 2
==========  ===============================================  ===============================

The west order above is the published pin order of the symbol and channel
ports. Pins on the west and east edges are on M4, those on the north edge on
M5. The core clock and reset enter in the middle of the north edge. Each
handshake pair stands at the end of its group nearest its logic, and the
synchronizer that gates it sits beside that edge.

Scan
~~~~

The eight synchronizer flip-flops stay plain, and every other flip-flop becomes a
scan flip-flop. After a first global placement the ``clk_core`` flip-flops are
ordered along the same serpentine as in the tile and cut into 32 segments of
313 or 314. Chain k takes the free segment, in either direction, with the least
wire from ``scan_in[k]`` to its first flip-flop and from its last flip-flop to
the chain input of its tile. Chain 32 holds the 125 ``clk_cfg`` flip-flops.
This first stitch sets the top's own length of each chain, and with it the
chain's polarity. Which chains take 314 depends on the placement, so it can
change whenever the top is placed again.

After the tree the chains are stitched again as in the tile. The ``clk_core``
flip-flops of chains 0 to 31 form one walk of their tree, which is cut into 32
pieces of those chains' lengths. Each piece goes to a chain of its own length,
with the least wire from the chain's gate at ``scan_in[k]`` and to the chain
input of its tile. Chain 32 is ordered on the ``clk_cfg`` tree alone. Chain k
still runs from ``scan_in[k]`` through its own flip-flops and chain k mod 2 of
tile k div 2 to ``scan_out[k]``, so the longest chain has 2,168 flip-flops. Of
the top's 10,120 links between its own flip-flops, 505 join two leaves and the
scan inputs carry 55 hold buffers, where the serpentine order on the same
placement had 2,154.

Every top scan port passes through an AND2 with ``scan_en`` beside the port.
In the mission mode the ports are then quiet, and the case analysis of
``scan_en`` leaves no path between a scan port and the mission clock, so these
ports need no timing exception. The gates are kept from repair.

Spare cells
~~~~~~~~~~~

The top gets the same sets as the tile (section Tile, Spare cells), with the
same cells, ties, names and dont_touch, laid by the same script after global
placement. Its most common register master is also ``SDFHx1_ASAP7_75t_R``, so
its spare flip-flops are ``DFFHQNx1_ASAP7_75t_R`` as well.

The top's logic lies in the west band, the spine, the gap between the array
and the east band, and the east band. The sets stand on a grid of 30 um
through (388, 185.76) um. One grid line runs along the spine's centre line
(y = 161.96 + 47.6 / 2) and one through the middle of the gap east of the
array (x = 388.0, between 381.29 and 394.74), because these are the narrowest
stretches of rows that hold logic. A grid point that lies over a tile, an SRAM
or the keep-out, within the 2 um around which the rows are cut, is skipped, and
so is one with no row under it, which leaves out the channels. The tiles hold
sets of their own, the SRAMs and the keep-out have no rows, and the channels
have none and must stay plain. Of the 195 grid points in the core, 58 hold a
set.

Where no point is skipped, every cell is within 15 um in x and 15 um in y of
a grid point. Beside the tiles and the SRAMs the nearest set lies further
off, and the farthest cell of the nearest full set is 45.0 um from the worst
placed logic cell, which stands at the east edge of the west band beside the
channel between tile rows 0 and 1. That is within the 50 um that the top aims
at. The 58 sets take 77.0 um2, 0.88% of the top's own cell area as routed, and
all 638 spare cells reached the final database unchanged.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry the supply alone.

The routed top gets the same threshold-voltage recovery as the tile (section
Tile, Clock tree and routing). Its aims hold in the mission mode and in the
shift mode, and the buffers in front of the SRAM and tile clock pins count as
part of the clock network. The cells on the paths into and out of the tiles,
with the registers at either end, keep their flavour: the top holds only its
own share of those paths to the aims, and sign-off read that share up to
9.4 ps worse than the flow, so spending it down to 10 ps left the stall path
into a tile with 0.6 ps at sign-off (``runs/vt-recovery.rst``). The cells
after the top's data inputs and before its outputs keep their flavour too,
because flat timing counts the port budgets from the mean over both levels'
registers. Both levels aim at 10 ps of setup (``ROUTED_SETUP_MARGIN``).
Release 1.1 aimed the top at 20 ps, because the router's own extraction read
its long repeater chains up to 16 ps better than sign-off
(``runs/flow-signoff-gap-1.2.rst``).

Power grid
----------

===========  =====  ===========  ==========  =======================================
Layer        Level  Width (um)   Pitch (um)  Use
===========  =====  ===========  ==========  =======================================
M1, M2       both   0.018        0.54        rails along the rows
M5           both   0.12         5.4         straps, over the SRAMs too
M6           both   0.288        5.4         straps, the tile's supply pins
M7           top    0.544        10.8        straps over the tiles
M8           top    1.6          10          straps
M9           top    1.6          10          straps, the top's supply pins
===========  =====  ===========  ==========  =======================================

Each pitch holds one VDD and one VSS strap. The M7 straps are sparse because
M7 carries the wires to the outer rows over the inner tiles. The top's M7
straps cross the tiles' M6 straps and are joined to them, and the top's M5
straps cross the SRAMs' M4 rails. The vias from M6 to M7 and from M7 to M8
have a cut pitch of 0.078 um and those from M8 to M9 of 0.114 um, as the kit's
deck needs.

The supply comes from the chip's bumps, which stand in a 50 um grid for each
rail. The VDD grid passes through the centre of the die, and the VSS grid is
offset from it by 25 um in x and in y, so that the bumps of the two rails are
staggered 35 um apart. The M8 and M9 offsets put a crossing of the rail's M8
and M9 straps under every bump, where its via stack lands. The sign-off
configuration holds one feed point for each bump that lies over the die (63
for VDD and 80 for VSS) in ``power.sources`` of ``signoff/mdet_top.toml``,
which ``make power-sources`` writes with ``scripts/power_sources.py`` from the
placed DEF.

Static drop
~~~~~~~~~~~

The drop is shared as 0.6% in the tile and 2.4% in the top, which is 16.8 mV
of the 0.7 V at the typical corner. The workload draws 87 mW at the top, about
125 mA on each rail, with each tile at its own run's power. Each SRAM draws
6.8 to 8.8 mW, its workload power and the 3 or 5 mW of the specification, so
the five macros take almost half of the top's current, and the west stack
lies at the die's edge with bumps on its east side only.

Sign-off counts 0.4 ohm a square on M7 to M9, so a 1.6 um strap has
0.25 ohm/um. A bump that stands on M9 between two M8 crossings carries its
whole current along the strap to a crossing, and at a 25 um pitch that cost
up to 25 mV beside ``u_sym_ram1``, more than the top's share. With the bump
on a crossing, the current leaves M9 through the via array under it and
spreads on M8 and M9 at once. Each rail's M8 or M9 straps at a 10 um pitch act as a sheet of
0.4 x 10 / 1.6 = 2.5 ohm a square, against 6.25 at a 25 um pitch, and a 50 um
bump cell then holds five straps of each rail in each direction. M8 and M9
carry no signal, so the denser straps cost no routing. Sign-off's static drop
of the routed top, before and after:

=====================================  ==============  ==============
Grid of M8 and M9                      VDD             VSS
=====================================  ==============  ==============
25 um pitch, bumps between crossings   5.39%, 37.8 mV  2.55%, 17.8 mV
10 um pitch, bumps on crossings        2.21%, 15.5 mV  1.43%, 10.0 mV
Share of the top                       2.4%            2.4%
=====================================  ==============  ==============

The worst drop of both rails lies at the west SRAM stack in the release run.
Denser M7 straps over the west band, which no spine wire
crosses, would be the next step if the workload's power grows. The tile's own
drop is 0.39% in the release run, within its share.

Clocking
--------

``clk_core`` enters on the north edge over the channel between columns 1 and
2, about in the middle of the die, and ``clk_cfg`` over the west band. The
registers of both levels hang on one tree of ``clk_core``: each tile's clock
pin taps the top's trunk early by the tile's insertion delay, and each tile
continues it from that pin with its own tree. ``clk_cfg`` clocks the register
file alone.

Structure
~~~~~~~~~

Every unit of the RTL has one clock gate for all its registers, so a top gate
drives up to 3,168 registers spread over its unit. Built as it stands, each
gate would have a subtree of its own, five levels deep, and a launching and a
capturing register under different gates would share little more than the
clock pin. The derates of the constraints act on every part of the clock paths
that two registers do not share, so that structure costs hold buffers and
widens the spread of arrivals. The trees are therefore built as follows:

* Clock gates in local groups. Before the tree is built, each clock gate is
  copied once for every group of at most 32 registers
  (``flow/scripts/clock_gate_split.tcl``, ``CLOCK_GATE_GROUP``). The groups are
  found by halving the gate's registers along the longer side of their box, and
  each copy stands in the middle of its group with the gate's clock, enable and
  test enable. A group of 32 is one leaf of the tree builder, so a gate drives
  its registers through at most one buffer.
* The registers' tree. The tree builder balances the copies and the ungated
  registers of a level from its clock pin, with wires estimated as M5, where
  the tree is routed. At the top it builds the tree from the LVT buffers
  ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``, with a ``BUFx6f`` at the
  root of each net that it builds a tree for. Each gate copy's net is such a
  root, and with ``BUFx24`` there, as in release 1.1, 396 of the tree's 661
  buffers were ``BUFx24`` heading groups of at most 32 registers, and took
  9.5 of its 13.25 mW at TT (route-17). A ``BUFx6f`` drives such a group, and
  the trunk stages below drive the clock port's net. In the tile it picks its own buffers, which
  cost less power for a deeper tree (180 ps at SS against 151 ps with the
  top's list, 12.13 mW a tile at TT against 13.17 mW, ``runs/clock-tree-1.1.rst``).
  Registers under different gates then share the trunk
  down to its last one or two levels, and the removal of clock reconvergence
  pessimism takes the shared part out of their checks. At the top, two
  ``BUFx24`` stages are added beside the root once the tree stands
  (``CLOCK_TRUNK_STAGES``), so that every gate copy hangs later by that much.
* Tile clock pins at the top. These pins are taken off the clock before the
  tree is built and get a tree of their own from the clock port's net: a
  ``BUFx24`` beside the registers' root, a ``BUFx24`` for each column in the
  middle of the spine, and a ``BUFx16f`` for each pin at the spine's edge under
  its tile. The wires to the outer rows cross the inner tiles on M7. The tile
  pins thus tap the clock upstream of the registers' tree, and the added stages
  of that tree set their lead to the tile's insertion delay. No pin gets delay
  buffers.
* SRAM clock pins at the top. These too are taken off before the tree. Each
  then taps the net of the registers' tree whose arrival, through a ``BUFx8``
  beside the pin, comes closest to the registers' mean arrival at SS, among
  the nets within 120 um that a buffer of the tree drives with no clock gate
  above, one SRAM to a net (``flow/scripts/cts_repair.tcl``).
* ``clk_cfg``. Its own tree gets buffers at its root until the mean arrival at
  its registers comes within 10 ps of that of the ``clk_core`` registers that
  exchange data with them (102 registers) at SS.

The count of added stages is checked in flat timing of the routed layout. The
estimates before routing price the wires to the outer tiles as if they went
round the inner ones: they gave the tile pins 195 to 245 ps at SS, where
the routed layout has 162 to 187 ps, so an aim computed on them would have
added three stages. The balance between the levels at the tree stage is a
better guide: routing moved it by 5.6 ps on route-15. With the tile's tree
from the builder's own buffers (180 ps at SS), two stages put the tile
registers 14.3 ps before the top's at the tree stage and three 38.4 ps, so
two are taken; flat timing of release 1.1 (route-17) gives the tile
registers at 354.5 ps and the top's at 358.9 ps at SS
(``runs/clock-tree-1.1.rst``, ``runs/route-17.rst``). Flat timing checks
the result at SS, TT and FF.

In release 1.0 the tree builder balanced the tile clock pins, with the tile's
insertion delay from its timing view (179.4 ps at SS), against the registers.
Its tree reached the tile pins through seven or eight levels of RVT buffers at
384 to 415 ps, so the registers were balanced to about 600 ps at the tree
stage, and the routed mean came to 545.2 ps at SS.

The copies change the netlist after synthesis. The equivalence check proves the
layout's netlist against the synthesized one register by register, with copies
of a clock gate allowed, and the synthesized netlist against the RTL, so the
two proofs cover the copies (``make equiv-tile``, ``make equiv-top``).

The scan chains are stitched again once the tree stands, in the order of its
leaves (section Scan of each level), so that neighbours on a chain mostly hang
on one leaf net and their shift paths need no hold buffers.

The tree's skew within a level is bounded at 30 ps (``-max_skew``), because the
registers on port paths must lie within 5% of the period (37 ps) of the mean
arrival, against which every port budget counts. Once the tree is built, the
mode's constraints are read again, so that the port budgets count from the
registers' mean arrival, and setup and hold are repaired.

Skew
~~~~

The clock skew of the requirements is measured as the spread of the tree's own
arrival times of ``clk_core`` over the clock pins of every register and SRAM of
both levels: the latest arrival less the earliest, with the derates of the
constraints set to 1. It is measured in the routed layout, flat across the top
and the sixteen tiles, at SS, TT and FF and in both modes
(``flow/scripts/flat_timing.tcl``, ``make flat-timing``). Sign-off measures the
skew within a level in the same way. The derates are left out, because they
are a margin that every setup and hold check already applies to the paths that
two registers do not share, and counting them into the skew as well would count
them twice. The spread with the early and late derates, the earliest early
arrival to the latest late one, is reported beside it, and so are the
``clk_cfg`` registers' arrivals, which are balanced at the crossings and not
counted in the measure.

Flat timing fails where the skew exceeds 120 ps at any corner, and where at
SS the top's registers are clocked later than 400 ps on the mean or the spread
with the derates exceeds 120 ps. The last two are the aims of the clock
structure: the spread with the derates is about the skew plus a tenth of the
mean arrival, so a late tree spends the margin that the skew leaves.

=============================  ==========  ==========  ==========
Route-14, func mode (ps)       SS          TT          FF
=============================  ==========  ==========  ==========
Top registers, mean            545.2       396.5       310.2
Tile registers, mean           561.4       406.6       317.3
SRAMs, mean                    553.9       402.6       314.6
Earliest, any register         515.1       376.3       291.5
Latest, any register           593.0       431.5       338.1
Skew                           77.9        55.2        46.6
Spread with derates            133.3       95.6        78.1
``clk_cfg`` registers          589.7 to    411.0 to    308.5 to
                               604.0       421.3       316.8
=============================  ==========  ==========  ==========

The flow's own clock report of a level (``build/LEVEL/clock_tree.txt`` after
the tree, ``build/LEVEL/clock_tree_routed.txt`` routed) counts the level's
register clock pins alone, with the derates, and gives the tile and SRAM clock
pins of the top in lines of their own. Flat timing counts the register and
SRAM clock pins of both levels, without the derates for the skew and with them
for the spread.

The shift mode gives the same arrivals. Before the copies and the balanced
pins, route-13 measured 120.1, 75.1 and 50.6 ps (``runs/clock-structure.rst``).

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF of each level and its flow
settings to these targets, and fails on any miss or on an input it cannot read:

* every instance placed, and every master with a view;
* signal pins and wires on M6 at most in the tile and on M7 at most in the top,
  the grid up to M6 in the tile, and M8 and M9 with no signal pin;
* every signal pin on its edge, and the west pins in the published order;
* the tile's cells and taps at 68% of its core, within one point, spare cells
  included, with the figure without them beside it;
* spare cells at each level in complete sets, fixed, under the prefix of the
  flow settings, with every logic cell within 20 um (tile) or 50 um (top) of
  the farthest cell of its nearest full set, measured from cell centres in
  Manhattan distance, every spare input on its own set's ``spare_K_low`` net,
  every spare output open and no other pin on those nets;
* the 16 tiles in a 4 x 4 array, channels of 12 um at most and free of cells,
  and every tile's pins facing the spine;
* SRAM pins facing the logic, east in the west band and west in the east band;
* the keep-out free of cells, rows and M1 to M4 wires, with its placement and
  routing blockages;
* every flip-flop a scan flip-flop but the synchronizers and the spares, and
  every scan flip-flop on a chain that runs from its ``scan_in`` port to its
  ``scan_out`` port in one clock domain, with at most 3,000 flip-flops, the
  top's chain k passing through chain k mod 2 of tile k div 2.

The check also lists the spare sets of each level in
``build/checks/floorplan/spare_sets_tile.txt`` and ``spare_sets_top.txt``, one
line a set with its number, the lower-left corner of the set in die
coordinates (um), its row counted from 0 at the bottom and its cell count, so
that an ECO can find the set nearest a cell.
