Setup repair after placement
============================

The stock placement step repairs slew and load only, so the first placement of
the top in columns of four (``top-tile-order.rst``) showed the netlist before
any setup repair. Its worst path was the broadcast valid to the farthest tile,
where one small buffer drove a long wire::

    Startpoint: u_broadcast.bc_valid$_SDFF_PP0_
    Endpoint: g_tile[15].u_tile
         1   58.9   68.0  300.8 v rebuffer4960/Y (BUFx12_ASAP7_75t_L)
         2   56.2  409.1  709.8 v rebuffer4943/Y (BUFx2_ASAP7_75t_SL)
         1    4.1  356.5 1066.3 v rebuffer13808/Y (BUFx2_ASAP7_75t_L)
                            -780.4   slack (VIOLATED)

A setup repair and a second detailed placement now run in the last hook of the
placement step, before the placed figures are taken. The top's RTL changed
slightly between the two runs (9,318 and 9,316 scan flip-flops).

=============================  ==============  ==============
Top figure                     Before          After
=============================  ==============  ==============
WNS (ps)                       -780.4          -355.0
TNS (ps)                       -57,784         -7,155
Cells                          59,304          57,369
Broadcast to tile 15 (ps)      -780.4          -165.1
Overflow (tracks)              796             246
=============================  ==============  ==============

The tile places at +22.3 ps after the same repair. What remains open in the
top, worst first:

* ``scan_out`` ports (-355 ps at ``scan_out[16]``). They are driven by the
  last flip-flop of a tile's chain, which also switches in the mission mode,
  and every mode gives them the scan budget of 40%. The far tiles' chains end
  up to 300 um from the north edge. They need their budget in the shift mode
  alone with a written exception in the mission mode, or a retiming register
  near the edge.
* ``chan_ready`` (-191 ps) and ``llr_valid`` (-190 ps) from the port reset
  synchronizer, which gates outputs on the west and the east edge from one
  place. A synchronizer copy for each edge would remove the long wire.
* The first flip-flops of scan segments (to -181 ps at ``SI``), fed from the
  north-edge scan ports in the mission mode.
* The broadcast word to tile 15 (-165 ps) and the stall register
  (``u_sequencer.stall``, -158 ps).

Not run: the clock tree, routing and hold repair. The figures rest on ideal
clocks and estimated wires.
