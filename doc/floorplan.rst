Floorplan, power grid and clocking
==================================

The floorplan follows the data flow from west to east. Symbols and channel
updates enter on the west edge, the front end and the broadcast register sit in
the west band beside the SRAMs that feed them, the sixteen tiles form a 4 x 4
array around a horizontal spine, and the LLR path leaves on the east edge. The
sizes below are those of the first synthesis with two lanes.

Tile
----

==============================  ===============================================
Item                            Value
==============================  ===============================================
Synthesized cells, flip-flops   20,187 cells, 3,708 flip-flops, 2,904 um2
Placed cells                    21,065 cells and 842 taps, 3,107 um2
Outline                         69.66 x 77.76 um, core inset 1.08 um
Utilization as placed           61.4% of the core (68% at most)
Routing layers                  M2 to M6, supply straps on M6
Pins                            every signal on the south edge on M5
Scan                            two chains of 1,854 flip-flops, stitched by place
==============================  ===============================================

The outline gives the synthesized area the 68% of the requirements with room
for scan flip-flops (about 7% more area than plain ones) and for the buffers of
repair. The pins face the spine: the rows below the spine are mirrored about
the x axis, so their pins come to their north edge.

Top
---

==============================  ===============================================
Item                            Value
==============================  ===============================================
Die                             464.40 x 371.52 um (1.25 : 1), core inset 1.08 um
West band                       76 um: two symbol SRAMs and the channel SRAM,
                                stacked about the spine with pins facing east
Tile array                      columns at x = 76 um plus multiples of 79.66 um,
                                channels of 10 um, rows 0 and 1 mirrored
Spine                           between rows 1 and 2, 32.5 um as placed
East band                       two LLR SRAMs north of the keep-out, pins west
Keep-out                        south-east corner, one tile's footprint
                                (69.66 x 77.76 um): placement blockage and
                                routing blockages on M1 to M4
Routing layers                  signals M2 to M7, M8 and M9 supply alone
Placed cells                    57,533 cells, 8,185 um2, 59.1% of the free core
==============================  ===============================================

The pins of the symbol port lie on the west edge north of the SRAM stack, in
the order ``sym_valid``, ``sym_ready``, ``sym_data[0]`` to ``sym_data[55]``
from north to south, and the channel port south of it in the same order. The
LLR port is on the east edge north of the LLR SRAMs. The register port, the
clocks, the resets and the scan ports are on the north edge, the scan ports of
chain k over the column of tile k div 2.

Power grid
----------

The cells' rails run on M1 and M2 and are joined by straps on M5 (5.4 um
pitch) and M6 (5.4 um pitch). Sparse M7 straps (10.8 um) leave the tracks over
the inner tiles to the spine's wires. M8 and M9 straps of 1.6 um at a 25 um
pitch carry the supply alone and are fed on M9. The tiles' M6 straps are joined
to the top's M7 straps, and the SRAMs' M4 rails to the top's M5 straps. The
vias above M6 use the wider cut pitches that the kit's deck needs. The static
drop budget is 0.6% in the tile and 2.4% in the top. It has not been analysed
yet.

Clocking
--------

The clock tree has not been built yet. The plan is a tree per tile, then the
top's tree driving each tile's clock pin early by the tile's own insertion
delay, with the SRAM clock pins on the register tree and ``clk_cfg`` balanced
to ``clk_core`` at the crossing registers within 30 ps.
