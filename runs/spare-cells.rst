Spare cells trial
=================

The spare cells of both levels (Floorplan, power grid and clocking, sections
Tile, Spare cells and Top, Spare cells) were first built on route-17's
synthesized netlists, from the floorplan on, with the flow of release 1.1
otherwise (commit ``ddb2558``, the top's setup aim still 20 ps). The tile
then went through its whole sign-off run and the top through ``--only`` runs
of the checks that the spares can touch.

Results
-------

==============================================  ===============  ===============
Figure                                          Route-17         Spare trial
==============================================  ===============  ===============
Tile sets, cells, area                          none             16, 176,
                                                                 21.2 um2 (0.65%)
Top sets, cells, area                           none             58, 638,
                                                                 77.0 um2 (0.88%)
Farthest cell of the nearest full set,          none             19.1 um, 45.0 um
tile, top
Tile placed utilization, with and without       68.3%            68.4%, 67.9%
spares
Tile cells, hold-buffer share                   21,972, 1.78%    22,139, 1.66%
Top cells, hold-buffer share                    59,799, 4.35%    60,625, 4.51%
Tile routed insertion delay at SS               179.5 ps         161.5 ps
Tile sign-off setup, hold, power                +14.5 ps,        +11.9 ps,
                                                +9.6 ps,         +8.8 ps,
                                                12.13 mW         12.08 mW
Top sign-off setup, hold                        +3.9 ps,         +11.6 ps,
                                                +10.6 ps         +12.1 ps
Flat timing func SS: setup, skew, spread        +8.5, 69.3,      +5.4, 79.2,
(router's parasitics)                           104.8 ps         113.7 ps
==============================================  ===============  ===============

The distances were measured on the placed DEFs, from each logic cell's centre
to the farthest cell of its nearest full set (Manhattan), by a script that
is not part of the project. Every spare cell of both levels reached the final
databases with its master and place unchanged.

Checks
------

Passed with the spares in place: ``make check-floorplan``, ``check-routed``
and its self-test (16 cases, with three new failing ones: no spare lines, a
count of 0, and a share of 1.79%), ``scan`` and ``scan-selftest`` (2 tile and
33 top chains; the spare flip-flops are counted as plain flip-flops),
``equiv-tile`` and ``equiv-top``, and ``make flat-timing``. The tile's whole
sign-off run ended in ``SIGNOFF PASS`` (27 checks). At the top, ``--only``
runs of structure, placement, lvs, equiv and rtl, crossings, the timing
group and gatesim passed, with the same count of timed endpoints as
route-17 (51,826 at the top, 15,222 in the tile), so the spares add no timed
path.

The spares moved the tile's placement, and with it the tile's tree: built
again without spares, the tile's tree stage reproduced route-17 exactly
(188.1 ps at SS), and with them it gave 170.9 ps. The tile registers then
came about 14 ps before the top's at SS, against 4.4 ps in release 1.1,
which the top's smaller tree of release 1.2 (``clock-tree-1.2.rst``)
offsets.

Not checked
-----------

The top's drc, power, ir and routing checks and a whole top run were not
made on the trial; the release build makes them. The spare flip-flops are not
under dont_touch, so a step that sweeps logic without loads would remove
them; no step of the flow does.
