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

The outline holds the synthesized cells, the larger scan flip-flops that
replace the plain ones after the floorplan, and a margin for repair, at the
68% utilization of the requirements.

=================================================  ============
Item                                               Area (um2)
=================================================  ============
Synthesized cells (20,187 cells, slow corner)      2,904
Scan flip-flops, 3,708 x 0.073 (SDFHx1 over        270
DFFHQNx1, five sites each)
Repair margin, 10% of the synthesized cells        290
Total                                              3,465
Core at 68%                                        5,096
Core as drawn, 67.50 x 75.60 um                    5,103
=================================================  ============

The core is 1,250 sites by 280 rows. A margin of 1.08 um on every side gives a
die of 69.66 x 77.76 um, which is also the footprint that the top places and
the size of the keep-out. Placement with port buffers and setup repair used
2.4% of the repair margin. The rest is left for the clock tree and for hold
buffers, which the requirements hold under 7% of the cell area, so a tile that
takes its whole hold allowance ends near 72%.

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
``QN``, so each stage of a chain inverts. After a first global placement the
flip-flops are ordered along a serpentine through vertical bands 10 um wide,
west to east, and cut into two chains of equal length (1,854 flip-flops each).
Chain 0 holds the west half and chain 1 the east half. The clock gates keep
their test enable on ``scan_en``.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The tile has its own tree from the ``clk_core`` pin, and its 41 clock gates are
part of the register tree. The tree's skew is bounded at 30 ps, because the
registers on port paths must lie within 5% of the period (37 ps) of the mean
arrival, against which every port budget counts. Clock wires are estimated as
M5, where the tree is routed, instead of the platform's default, which is about
three times as resistive. Once the tree is built, the mode's constraints are
read again, so that the port budgets count from the registers' mean arrival,
and setup and hold are repaired.

Hold repair aims at 10 ps. Detailed routing takes about 4 ps of that away at
the fast corner, and the rest covers hold inside the tile, which reads 4 to
6 ps worse in flat timing than in the tile alone.

The insertion delay is the mean arrival of ``clk_core`` at the registers,
midway between early and late. The top's tree drives each tile's clock pin
early by this amount, which the routed build writes to
``build/tile/clock_tree_routed.txt``.

======================  ============  ============
Routed clock tree       Slow (SS)     Fast (FF)
======================  ============  ============
Insertion delay (ps)    180.2         99.6
Earliest register (ps)  156.2         85.3
Latest register (ps)    205.3         113.2
======================  ============  ============

The earliest and latest arrivals carry the 5% derates of the constraints, so
their difference is wider than the tree's own skew of 14.4 ps.

Signals route on M2 to M6 and the clock on M4 to M6. The rows are filled with
filler and decap cells before detailed routing, so that the router sees their
first-metal shapes.

.. figure:: images/tile_routed.png
   :width: 60%

   The routed tile (run tile-route, hold margin 10 ps): the clock tree and the
   supply straps on M4 to M6, with the signal wires and cells hidden. The
   clock enters at the arrow on the south edge.

Top
---

Outline
~~~~~~~

The width is set by the west band, the tile columns, the gap to the east band
and the keep-out, and the height follows from the 1.25 : 1 outline. What is
left of the height after the rows, the channels and the edge margins is the
spine.

========================================================  ==========
Item                                                      um
========================================================  ==========
West band                                                 76.00
Four tile columns, 4 x 69.66                              278.64
Three channels between columns, 3 x 10                    30.00
Gap between the array and the east band                   10.10
Keep-out, one tile wide                                   69.66
Width                                                     464.40
Height, width / 1.25                                      371.52
Edge margins, north and south, 2 x 4                      8.00
Four tile rows, 4 x 77.76                                 311.04
Two channels between rows, 2 x 10                         20.00
Spine, the rest                                           32.48
========================================================  ==========

The core is inset 1.08 um, 8,560 sites by 1,368 rows. A narrower west band
would leave a spine under 30 um, which the broadcast word, the partial minima
and the spine's own logic need, so the band takes the width that the outline
leaves. The west band's cells sit at a low density, and the register file
takes its north-west corner under the register port.

Tiles
~~~~~

Tile i stands in column i div 4 and row i mod 4, so that each column holds the
four tiles that the first stage of the minimum tree combines (tiles 4k to
4k + 3), and that stage can sit in the spine under its column. The index is
read from the ties on each tile's ``tile_index`` pins.

======  =========  ============  ==============  ===========
Row     y (um)     Orientation   Pins face       Tiles
======  =========  ============  ==============  ===========
3       289.76     R0            south           3, 7, 11, 15
2       202.00     R0            south (spine)   2, 6, 10, 14
1       91.76      MX            north (spine)   1, 5, 9, 13
0       4.00       MX            north           0, 4, 8, 12
======  =========  ============  ==============  ===========

The columns start at x = 76.03, 155.66, 235.34 and 315.02 um (placed on the
routing grid), so the channels are 9.97 to 10.02 um wide against the 12 um of
the requirements. The channels hold no rows and no cells. The outer rows reach
the spine over the inner tiles on M7, which the tiles leave free.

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
about 290. Chain k takes the free segment, in either direction, with the least
wire from ``scan_in[k]`` to its first flip-flop and from its last flip-flop to
the chain input of its tile. Chain 32 holds the 125 ``clk_cfg`` flip-flops.
The longest chain, a segment and a tile chain, has 2,142 flip-flops.

Every top scan port passes through an AND2 with ``scan_en`` beside the port.
In the mission mode the ports are then quiet, and the case analysis of
``scan_en`` leaves no path between a scan port and the mission clock, so these
ports need no timing exception. The gates are kept from repair.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry the supply alone.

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

The worst drop is at ``u_sym_ram1`` in both rails, and the tiles see at most
1.3 mV at the top. Denser M7 straps over the west band, which no spine wire
crosses, would be the next step if the workload's power grows. The tile's own
drop is 0.44%, within its share.

Clocking
--------

``clk_core`` enters on the north edge over the channel between columns 1 and
2, about in the middle of the die. Each tile has its own tree from its clock
pin in the middle of its spine-facing edge, and the top's tree drives each
tile's clock pin early by the tile's insertion delay, so that registers of both
levels meet within the 120 ps skew of the requirements. The SRAM clock pins
hang on the register tree. ``clk_cfg`` enters over the west band and clocks the
register file alone, balanced to ``clk_core`` at the crossing registers within
30 ps. The tile's tree is built as described above.

The top's trees are built by the same hooks as the tile's, with the tiles'
insertion delays taken from their timing views. Two steps follow the tree
builder:

* The SRAMs' clock pins are taken off the clock before the tree is built, since
  the tree builder would put them on the tree of the blocks and clock them
  last. Once the tree stands, each SRAM gets a buffer of its own beside its
  pin, driven by the net that drives the nearest register leaf without a clock
  gate above it, so that the SRAM is clocked with the registers around it and
  the long wire to its pin does not slow the leaf's registers.
* ``clk_cfg`` gets buffers at its root until the mean arrival at its registers
  reaches that of the ``clk_core`` registers that exchange data with them (102
  registers). In route-13, as in route-11, 13 buffers brought them to
  573.7 ps against 560.0 ps at the slow corner on estimated wires.

The effect of each step on the routed top is given in ``runs/top-closure.rst``.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF of each level and its flow
settings to these targets, and fails on any miss or on an input it cannot read:

* every instance placed, and every master with a view;
* signal pins and wires on M6 at most in the tile and on M7 at most in the top,
  the grid up to M6 in the tile, and M8 and M9 with no signal pin;
* every signal pin on its edge, and the west pins in the published order;
* the tile's cells and taps at most 68% of its core;
* the 16 tiles in a 4 x 4 array, channels of 12 um at most and free of cells,
  and every tile's pins facing the spine;
* SRAM pins facing the logic, east in the west band and west in the east band;
* the keep-out free of cells, rows and M1 to M4 wires, with its placement and
  routing blockages;
* every flip-flop a scan flip-flop but the synchronizers, and every scan
  flip-flop on a chain that runs from its ``scan_in`` port to its
  ``scan_out`` port in one clock domain, with at most 3,000 flip-flops, the
  top's chain k passing through chain k mod 2 of tile k div 2.
