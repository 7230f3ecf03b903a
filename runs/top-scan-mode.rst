Top scan timing in the flow
===========================

The first top placement left ``scan_en`` free, as the tile's flow does, so
that repair sees the shift paths. Its worst path ran from a scan input on the
north edge to the first flip-flop of its segment, through 30 buffers::

    Startpoint: scan_in[23] (input port clocked by clk_core)
    Endpoint: u_llr_buffer.entry[2][67]$_DFF_P_/SI
    ...
                            -484.1   slack (VIOLATED)

All 33 scan ports sit on the north edge while the segments spread over the
whole die, so at the mission clock these paths cannot meet, and in the
mission mode sign-off holds ``scan_en`` at 0, where they are not read. The
worst paths and most of the TNS were such paths, and they pulled buffers
across the die.

The fix has three parts. The top now places with ``scan_en`` at its mission
value (the tile keeps it free, where the chains are short and hold repair
should see them). The ports of chain k moved over the column of tile k div 2.
Each chain takes the segment, in either direction, with the least wire from
its input port and to its tile. In the same step the core reset pin moved next
to the core clock in the middle of the north edge, because its synchronizer
gates the ready and valid outputs on both the west and the east edge.

==========================  ================================  ==========
Figure                      Before                            After
==========================  ================================  ==========
WNS (ps)                    -484.1 (``scan_in[23]`` to SI)    -360.5
TNS (ps)                    -459,439                          -57,648
SLVT share                  22.1%                             10.3%
==========================  ================================  ==========

The RTL of the top changed between the two runs (the port reset synchronizer
and registered ports), so the figures are not a pure comparison. What stays
open is the ``scan_out`` ports: they are driven by the tiles' last
flip-flops, which switch in the mission mode too, and the ports carry the
scan budget of 40% in every mode. Far tiles miss it by up to 355 ps (see
``placement.rst``).
