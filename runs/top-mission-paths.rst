Top mission paths after placement
=================================

The repaired placement (``placement.rst``) left four groups of top paths
short of the clock, all with the same cause: a register whose loads stand far
apart, so that no place for it serves them all.

=============================  ====================================  ===========
Path                           Cause                                 Slack (ps)
=============================  ====================================  ===========
``scan_in`` to ``SI``,         scan ports timed at the mission       -355
tile chain to ``scan_out``     clock with the scan budget
``chan_ready``, ``llr_valid``  one port synchronizer for the west    -191, -189
                               and east edges, and the reset
                               register in ``llr_valid``
``u_sequencer.stall``          stall loop through its die-wide       -158
                               fanout and the reset register
``bc_data`` to tile 15         one broadcast register for sixteen    -165
                               tiles
=============================  ====================================  ===========

The stall path ran from the core reset register through the span enable, the
underrun decision and back to the stall register, which the placer had put in
the middle of its sixteen tiles and the clock gates::

    Startpoint: core_rst_n$_DFF_P_
    Endpoint: u_sequencer.stall$_SDFF_PP0_
         1   12.2   71.3   44.3  601.7 ^ u_sequencer._0724_/Y (OA21x2_ASAP7_75t_SL)
         1   16.3   45.5   35.0  750.8 ^ rebuffer21127/Y (BUFx4f_ASAP7_75t_SL)
                            -158.4   slack (VIOLATED)

Fixes, all in one run:

* Each top scan port passes through an AND2 with ``scan_en``, added by the
  stitching script and kept from repair. The mission mode's case analysis then
  leaves no path from or to a scan port, with no timing exception.
* The core reset has a synchronizer beside the west edge for ``sym_ready`` and
  ``chan_ready``, and one beside the east edge for ``llr_valid``, in place of
  the one between them. ``llr_valid`` no longer takes the reset register. The
  handshake pins moved to the end of their groups nearest their logic.
* The stall is the OR of ``stall_full``, registered at the LLR buffer, and
  ``stall_underrun``, registered in the sequencer, which keeps its own span
  enable and its own copy of the reset register. The cycle behaviour is
  unchanged, and the bench passes.
* The broadcast register stands once for each tile column.

The rst_core_n port now reaches three synchronizers across half the die, and
its delay bound of half a period failed at the east synchronizer (-88.6 ps in
the first run). The bound is now one core period, still an upper limit on the
wire to each first stage.

=============================  ====================  ====================
Top figure                     Before                After
=============================  ====================  ====================
WNS, mission mode (ps)         -355.0                +27.5
TNS (ps)                       -7,155                0
Hold, fast corner (ps)         -5.9                  -5.0
Synthesized cells              41,547                43,093
Placed cells                   57,369                57,826
Scan flip-flops                9,316                 10,149
SLVT share                     15.9%                 8.4%
Overflow (tracks)              246                   42
=============================  ====================  ====================

The tile did not change and places at +22.3 ps. The figures rest on ideal
clocks and estimated wires, and the SRAM arcs on their typical-only views, so
they are estimates. Not run in this record: the clock tree, routing and hold
repair.
