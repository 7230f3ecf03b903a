Scan chains in the order of the clock tree
==========================================

Route-14 spent a third of the top's hold buffers and more than half of the
tile's on scan inputs: 2,044 of 6,130 at the top and 820 of 1,397 in each tile.
The chains are stitched after the first global placement along a serpentine
through the die, before the clock gates are copied and the tree is built. Two
neighbours on a chain then often hang on different leaves of the tree, and a
scan link is the shortest path there is, a clock-to-output delay and a few
microns of wire. Where the capturing leaf is clocked later than the launching
one, hold repair must delay the link. At the tree stage of this run 2,287 of
the tile's 3,706 links and 4,861 of the top's 10,120 joined two leaves.

A link of route-14's tile at the fast corner shows the pattern. Both flip-flops
share the trunk down to ``clkbuf_2_2__f_clk_core`` and then take their own
leaf buffer and clock gate copy, so the late derate on the capture side and
the early one on the launch side act on 50 to 60 ps of clock path each::

    12.44   75.10 ^ u_weights.g_set[1].g_entry[5].u_gate_entry.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     5.08   97.62 ^ u_weights.g_set[1].g_entry[5].value[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    37.68  135.30 v u_weights.g_set[1].g_entry[5].value[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
    13.53   87.72 ^ u_weights.g_set[0].g_entry[0].u_gate_entry.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     5.76  116.90 ^ u_weights.g_set[0].g_entry[0].value[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.00  124.90   clock uncertainty
    -7.99  116.91   clock reconvergence pessimism
     8.42  125.33   library hold time

A link inside one leaf shares its clock path down to the leaf net, and its
clock-to-output delay of about 38 ps at the fast corner covers the
uncertainty, the hold time and the repair's aim of 10 ps.

Fix
---

``flow/scripts/scan_reorder.tcl`` now stitches the chains again as the first
step after the tree is built, before the SRAM and tile clock pins are balanced
and before setup and hold repair. It traces every chain as the first stitch
left it, through the repeaters of placement repair, and stops with an error on
a scan input that inverts, a chain that starts at no scan port or ends at no
chain end, a flip-flop on no chain or a chain with two clocks. The flip-flops
of one clock are then ordered by a depth-first walk of their tree that takes
the nearest branch first, with the flip-flops of each leaf together along a
nearest-neighbour path. The walk is cut into pieces of the chains' lengths,
and each piece goes, in either direction, to a chain of its length with the
least wire from the chain's input and to its output, the cheapest pairs first.
The ports, the gates at the top's scan ports, the path of top chain k through
chain k mod 2 of tile k div 2 and chain 32 on ``clk_cfg`` stay as they were.
The synchronizer flip-flops are not scan flip-flops, so no chain can end on
one. The script prints each chain's figures on the arrivals of the slow
corner with propagated clocks and estimated wires. The tile's two chains::

    scan chain 0: 1854 flops, links between leaves 1078 to 75, over 8.0 ps 11 to 0, largest difference 9.6 to 7.2 ps, longest link 17.2 to 30.9 um
    scan chain 1: 1854 flops, links between leaves 1209 to 70, over 8.0 ps 0 to 0, largest difference 7.6 to 6.4 ps, longest link 22.4 to 29.0 um
    scan chains reordered: 3708 flops under 146 leaves, links between leaves 2287 to 145, over 8.0 ps 11 to 0, 19 repeaters taken out, 89 link buffers

and the top's total::

    scan chains reordered: 10153 flops under 508 leaves, links between leaves 4861 to 505, over 8.0 ps 55 to 5, 195 repeaters taken out, 263 link buffers

The 8.0 ps is the hold uncertainty, which the script reads back from a
register's hold check. The first try connected every link straight to the
flip-flop's output. The placement never saw the new links, and the walk jumps
up to 195 um between branches at the top, so such a link loads a mission net
that repair had already sized. Links longer than 10 um and the links to the
chain ends now leave their flip-flop through a buffer of their own. In the
tile this took the hold buffers from 653 to 598 and left the SLVT share within
half a point (15.6% against 16.1%).

A script that is given a broken chain stops. With the scan input of
``g_lane[0].g_antenna[0].u_antenna.energy_index[0]`` moved to ``scan_en`` it
ended with ``[ERROR FLW-0934] chain through ... starts at no scan port``.

Results
-------

Both levels were built with ``make final-tile views-tile final-top views-top``
on four threads. The tile's placement is the same as route-14's, because its
inputs did not change (the tree stage counts the same 2,287 links between
leaves on route-14's database). The tile's new views place the top again, as
make does whenever they change, so the top's tree and repair start from a new
placement. The top was therefore also built from that placement with the
serpentine order kept (run scan-order, serpentine), which isolates the effect
of the order. Hold buffers by the endpoint they delay, from
``flow/scripts/hold_report.tcl`` on the final databases, and the routed figures
of the flow's report:

==========================  ==============  ==============
Tile                        route-14        scan-order
==========================  ==============  ==============
Scan inputs                 820             30
Register data               577             568
Total                       1,397           598
Hold buffer area (um2)      106.2 (3.22%)   58.0 (1.78%)
Setup, SS (ps)              +11.5           +16.8
Hold, SS / FF (ps)          +26.1 / +9.8    +23.9 / +10.1
SLVT share                  12.9%           16.1%
Cells                       22,663          21,972
==========================  ==============  ==============

==========================  ==============  ==============  ==============
Top                         route-14        scan-order,     scan-order
                                            serpentine
==========================  ==============  ==============  ==============
Scan inputs                 2,044           2,154           55
Capture of tile outputs     1,742           1,419           1,286
Other register data         1,038           816             1,018
SRAM inputs                 607             867             912
Other logic inputs          675             622             483
Output ports                24              0               0
Total                       6,130           5,878           3,754
Hold buffer area (um2)      493.1 (5.68%)   468.4 (5.39%)   304.9 (3.58%)
Setup, SS (ps)              +10.6           +1.1            +1.2
Hold, SS / FF (ps)          +16.7 / +7.0    +26.4 / +7.7    +27.8 / +10.0
SLVT share                  10.0%           11.1%           12.4%
Cells                       61,769          61,571          59,430
==========================  ==============  ==============  ==============

The hold buffers on scan inputs fell by 96% in the tile and by 97% at the top,
against route-14 and against the serpentine on the same placement. Over the
whole block (16 tiles and the top) the hold buffers take 2.04% of the cell
area, against 3.57% in route-14. ``make check-routed`` passes, with a whole
SLVT share of 15.6% against 12.5%.

The other classes move by a few hundred buffers either way between runs of one
placement, as the repair takes another path. The SLVT share moves in the same
way. The tile places at 19.7% SLVT (4,141 of 21,034 cells), and the repair
after the tree brings it down, to 2,930 cells in route-14 and to 3,537 here,
with 115 failing endpoints before that repair against 112. The top was
placed twice in this work, once for the tile's views of the first try and once
for the final ones. On the first placement the new order without link buffers
took the top's hold buffers from 5,178 to 3,622 (on scan inputs from 1,480 to
49) and its SLVT share from 15.3% to 18.7%. On the second, with link buffers,
the share went from 11.1% to 12.4%.

The top's setup of +1.2 ps comes with its new placement, since the serpentine
order on it ends at +1.1 ps. Sign-off read route-14's top up to 9.4 ps worse
than the flow (run record "Slack gap between the flow and sign-off"), so this
layout may miss setup in sign-off.

``make scan`` shifts through the 2 tile and 33 top chains of the routed
netlists, with the same lengths as the first stitch of each level (1,854 in
the tile, 313 or 314 of the top's own flip-flops and 125 on ``clk_cfg``).
``make equiv-tile`` and ``make equiv-top`` pass, with the synthesized netlists
equal to the RTL and the routed netlists equal to the synthesized ones.

Links between leaves and lockup latches
---------------------------------------

Hold repair works at the fast corner, where the derates of the unshared clock
path weigh as much as the skew, so a difference of the slow corner's arrivals
is only an indicator. After the new order the tree stage counts no link in the
tile and 5 at the top whose leaves' slow arrivals differ by more than the
8 ps hold uncertainty. A query of the routed databases (estimated wires, not
the SPEF) found 1 such link in the tile and 7 at the top, and counted the hold
buffers on every scan link:

==========================================  ==============  ==============
Routed links between own flip-flops         Tile            Top
==========================================  ==============  ==============
Links within one leaf                       3,561           9,615
Hold buffers on them                        12              4
Links between leaves                        145             505
Hold buffers on them                        14 (1.05 um2)   49 (3.34 um2)
Links between leaves apart by over 8 ps     1               7
Hold buffers on them                        0               1 (0.06 um2)
==========================================  ==============  ==============

The remaining hold buffers on scan inputs are 4 in the tile and 2 at the top on
the links from the scan ports. The kit's lockup latch is ``DLLx1_ASAP7_75t_R``,
a D latch that is open while its clock is low, 0.81 x 0.27 um (0.219 um2).
Clocked from the launching leaf, it passes the data half a cycle late, which
the 100 MHz shift clock allows. A latch on each link apart by over 8 ps would
take 0.22 um2 in the tile and 1.53 um2 at the top, to save no buffer and one
buffer of 0.06 um2. A latch on every link between leaves would take 31.8 um2
in the tile and 110.6 um2 at the top, against the 1.05 and 3.34 um2 of the
buffers it would save. No latches were inserted. They would also add a clock
sink to each launching leaf, and they would need the scan check to trace and
shift through a latch, the equivalence proof of the layout to accept a
state element that the synthesized netlist does not have, and a listing in
the sign-off configuration of both levels as scan-only cells.

What was not run
----------------

No sign-off run was made, so the figures above are the flow's own. Flat
timing across the levels, the corner reports and the hand-off views were not
run. The scan check's self-test (``make scan-selftest``) passes on the new
tile netlist. ``make check-floorplan`` was not run, as
it reads the placed databases, which the change does not touch. The make rule
of the tree stage does not list ``flow/scripts/scan_reorder.tcl`` among its
inputs, so a change of that script alone does not rebuild the stage.
