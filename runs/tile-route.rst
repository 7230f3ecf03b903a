Tile clock tree and routing
===========================

The tile was taken from its placement (``placement.rst``) through the clock
tree, global and detailed routing, fill and extraction to GDS, and its views
were written again from the routed database and its SPEF. The flow from the
floorplan to the views takes about two minutes on six threads, and a whole
sign-off run of the tile about 32 minutes with four jobs.

Clock tree and routing
----------------------

The tile's own tree from the ``clk_core`` pin, with the 41 clock gates on the
register tree, M5 clock wire estimates and a skew bound of 30 ps, came out
shallow and even: 173 clock buffers, register latencies of 192.9 to 207.3 ps
at the slow corner on estimated wires, and 14.4 ps of skew. The tool's log
lines of this run stand in ``tools/logs/tile-route.txt``.

The clock gates sit earlier in the tree than the registers, which is why the
timer's skew between a gate and a register is larger than the tree's own.
After the tree the mode's constraints are read again, so the port budgets count
from the registers' mean arrival, and setup and hold are repaired. The worst
hold endpoints before repair were the broadcast input registers, whose budget
ends at the mean arrival, and the scan inputs of the flip-flops.

Global routing ended without overflow, at 23.6% of the derated tracks, with
the tightest spot at 83% of what detailed routing can fill. The detailed
router was clean from its fifth iteration on, and left no marker.

First sign-off run
------------------

The first run held hold repair to a margin of 6 ps. Every check that judges the
layout passed, and the run failed only on the tile's rows in
``signoff/pending``, which no longer listed anything that failed, and on the
missing record::

    FAIL  slack        30 of 31 items passed, 286 s
            fail pending/*: nothing fails under the pending row mdet_tile:slack: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mdet_tile: run once with --record, and commit it

Hold at the fast corner was +2.8 ps (``bc_data[191]`` to ``input_word[191]``),
and several scan paths inside the tile were under 6 ps in the flow's own
report. Detailed routing takes about 4 ps of hold away from what repair on the
global routes leaves, and flat timing reads hold inside a block 4 to 6 ps worse
than the block alone, so these paths would miss once the top is timed flat.

Fix
---

Hold repair now aims at 10 ps (``HOLD_SLACK_MARGIN``). The tile's rows for
slack, routing, DRC and LVS were taken out of ``signoff/pending``, and the
second run recorded its figures in ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1812 s
            note: 14998 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1135 s
    SIGNOFF PASS mdet_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Slack is the sign-off's, on extracted parasitics. Both runs have a TNS of 0 in
every mode and corner, and shift mode has the same hold figures as func mode.

==============================================  ==============  ==============
Figure                                          Margin 6 ps     Margin 10 ps
==============================================  ==============  ==============
Setup, func, SS (ps)                            +17.1           +17.6
Setup, func, FF (ps)                            +177.1          +172.1
Hold, func and shift, SS (ps)                   +8.2            +21.5
Hold, func and shift, FF (ps)                   +2.8            +7.8
Setup, shift, SS (ps)                           +3,789.8        +3,775.9
Cells, without taps and fill                    22,617          23,009
Cell area (um2)                                 3,258.4         3,289.9
Utilization, cells and taps                     64.3%           65.0%
SLVT share of cells                             15.7%           15.0%
Hold buffers                                    1,327           1,719
Hold buffer area (um2, share of cell area)      103.4 (3.2%)    134.7 (4.1%)
Global route overflow                           0               0
Router markers                                  0               0
Insertion delay, SS and FF (ps)                 179.4, 99.4     179.2, 99.2
Clock skew, tree (ps)                           14.5            14.1
Port register skew from the mean (ps)           6.6             6.3
Static IR drop                                  0.44%           0.44%
Verdict                                         FAIL            PASS
==============================================  ==============  ==============

Not checked
-----------

Flat timing with the top was not run, since the top is not routed, so the hold
margin for it rests on the figure of 4 to 6 ps, not on a measurement of this
tile. The record check was not compared in the recording run. The lock check
found no locked copy to compare with. The flow's own routed report gives the
mission paths alone (``scan_en`` held at 0) a setup slack of +2.0 ps at the
slow corner, against +17.6 ps in sign-off, and the cause of that difference
was not traced. The equivalence target of the tools folder still proves the
synthesized netlist only, although sign-off proved the final netlist.
