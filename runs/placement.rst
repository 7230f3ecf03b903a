Placement of both levels
========================

The first placement of the full-size netlists (16 tiles of 21,065 cells and a
top of 57,533 cells, two lanes) met the clock in the tile and missed it by
625 ps in the top. The worst paths were the broadcast word to the far tiles
and the stall register's own feedback:

::

    g_tile[15].u_tile/bc_data[84]  from u_broadcast.bc_data[84]   -625.2 ps
        buffers 965 ps, wire 214 ps, best wire 148 ps, 21 buffers, detour 1.71
    u_sequencer.stall/D            from u_sequencer.stall         -604.3 ps
        buffers 499 ps, wire 489 ps, best wire 0.3 ps

The path reports show that most of the time went into buffers, while the best
wire for the broadcast path takes 148 ps. The stock placement step repairs only
slew and load, so the placed netlist had no setup repair at all. A setup
repair followed by detailed placement was added to the step's last hook.

=========================  ==========  ==========
Top figure                 P0          P1
=========================  ==========  ==========
WNS (ps)                   -625.2      -339.6
TNS (ps)                   -128,748    -7,061
Worst mission path (ps)    -625.2      -187.9 (broadcast to tile 12)
Cells                      59,304      57,533
=========================  ==========  ==========

What remains open in the top after P1, worst first:

* ``scan_out`` ports from the tiles' chains (-340 ps). The flow leaves
  ``scan_en`` free, so the chains are timed at the mission period with the
  scan budget of 40%. In the mission mode these outputs are not read, so they
  need a written exception, or their budget moved to the shift mode alone.
* The broadcast word to the far tiles (-188 ps) and ``llr_valid`` from the
  port reset synchronizer (-186 ps). Both have their best wire well inside the
  budget, so the next run gives the broadcast and stall nets their own upper
  layers (``set_net_routing``), copies the stall register for each group of
  tiles, and places a separate port reset register near each port edge.
* The stall register's feedback through its own fanout. Separate copies for
  the sequencer, the top's clock gates and the tiles remove it.

Not run: clock tree, routing, hold repair, and the congestion map after P1.
The overflow of 796 is from P0.
