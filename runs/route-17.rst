Route-17, release 1.1
=====================

Route-17 is the layout of commit ``ddb2558`` and release 1.1. Against route-16
(``route-16.rst``) it gives the top a setup aim of 20 ps, in place of 10 ps,
for the routed repair, for the clock gates' enables (a gate whose enable has
less takes the ``_SL`` flavour) and for the threshold recovery; the tile keeps
10 ps and is the same as route-16's, GDS for GDS.

It was built in a fresh clone of that commit with ``build/`` empty. The steps
of ``make signoff`` were run there as make targets in parallel sessions, as
for route-15 and route-16, rather than by the one sequential target: the
tile's whole run beside the top's flow, and the hand-off, flat timing, the
corner reports and the checks beside the top's whole run.

Steps
-----

::

    PASS final-tile (278 s)
    PASS views-tile (7 s)
    PASS final-top (834 s)
    PASS views-top (13 s)
    PASS signoff-tile (1074 s), SIGNOFF PASS mdet_tile
    PASS handoff (1157 s)
    PASS flat-timing (2245 s)
    PASS corner-reports (383 s)
    PASS check-floorplan (5 s)
    PASS check-routed (1 s)
    PASS scan (33 s)
    PASS latency (28 s)
    PASS fourstate (0 s)
    PASS resets (6 s)
    PASS formal (5 s)
    PASS hold-report (3 s)
    PASS signoff-top (5412 s), SIGNOFF PASS mdet_top
    PASS power-groups (428 s)

Release-bar runs
----------------

The release-bar runs (``signoff run signoff/mdet_LEVEL.toml --release``)
read the record that the recording runs of the clone wrote to
``runs/signoff.csv``. To fit the time, the top's record was first renewed by
a run of the checks whose figures it holds (``--only bench, design, size,
routing, slack, constrained, exceptions, power --record``), on the same build,
and the top's release-bar run started beside the top's whole recording run.
That run wrote 14 of the top's 17 recorded figures; the whole run, which
ended 14 minutes before the release-bar run, wrote the same values for those
14 and this build's three area figures. When the release-bar run started, the
file still held release 1.0's area figures, which differ from this build's by
0.23% at most (cell area 8,678.45 against 8,698.15 um2); whichever it read,
its record check compared this build's other figures.

::

    SIGNOFF PASS mdet_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdet_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed 18 of 18 figures at the tile and 19 of 19 at the top.

Top
---

The flow's routed repair ended at +21.5 ps of setup at SS and the threshold
recovery at +20.01 ps; no clock gate was under 20 ps at its enable. The
recovery kept the flavour of 11,764 cells on the paths into and out of the
tiles and of 2,573 more on the top's port paths, and took the top's leakage
at SS (with the SRAMs) from 1.26 to 1.05 mW. Sign-off then read setup
+3.9 / +95.4 / +135.7 ps at SS / TT / FF in the mission mode and +4,188 /
+4,263 / +4,303 ps in shift, and hold +27.7 / +16.7 / +10.6 ps in both
modes: the flow's 20 ps became 3.9 ps, a gap of 16 ps, against 15.3 ps on
route-16 and 9.4 ps on route-13 (``flow-signoff-gap.rst``).

The top's whole run (``SIGNOFF PASS mdet_top: 28 passed``) gives skew within
the top 26.8 ps, static drop 2.25% (15.7 mV) on ``VDD`` and 1.49% on ``VSS``,
mutants 100% and 95%, coverage 99.6% and 98.4%, 0 judged DRC markers on 358 of
the 1,786 windows, and the insertion delay of ``clk_core`` 362.1 / 279.4 /
232.9 ps and of ``clk_cfg`` 389.8 / 273.8 / 207.7 ps at SS / TT / FF. The
tile's whole run is route-16's to the figure (``SIGNOFF PASS mdet_tile: 26
passed``; setup +14.5 ps and hold +9.6 ps at their worst, 12.13 mW).

Power at TT on the workload is 278.8 mW (estimate), against 277.0 mW in
release 1.0. ``make power-groups`` splits the top's own 44.8 mW into the clock
tree's buffers and inverters 13.25 mW, the clock gates 1.20 mW, registers
18.25 mW, hold buffers 1.01 mW and other logic 11.12 mW; the ten cells in its
group of clock delay buffers are the root stages of ``clk_cfg``, not padding
of tile or SRAM pins. The sixteen tiles take 194.1 mW and the SRAMs 39.9 mW.

Flat timing
-----------

Flat timing of the top and the sixteen tiles (``make flat-timing``), func
mode, in ps:

==================================  ========  ========  ========
Figure                              SS        TT        FF
==================================  ========  ========  ========
Top registers, mean                 358.9     276.4     230.0
Tile registers, mean                354.5     271.5     224.1
SRAM clock pins, mean               367.9     284.2     237.0
Skew                                69.3      57.9      50.3
Spread with the derates             104.8     85.0      72.7
Setup, paths between registers      +10.1     +215.1    +283.2
Setup, from input ports             +8.5      +80.6     +128.6
Setup, to output ports              +87.7     +157.8    +190.2
Hold                                +26.2     +15.6     +10.0
Stall setup / hold                  +63.7 /   +243.6 /  +342.6 /
                                    +253.0    +176.8    +133.9
Broadcast setup / hold              +70.7 /   +275.8 /  +381.4 /
                                    +135.2    +87.5     +59.3
==================================  ========  ========  ========

The shift mode gives setup +4,193.5 / +4,265.5 / +4,306.1 ps and the same hold
and arrivals. Flat timing reads the flow's parasitics (the router's
extraction), so where sign-off reads a level worse than the flow, as at the
top, flat setup may be better than sign-off's extraction would give.

Whole block
-----------

The routed check counts 411,351 cells (16 x 21,972 + 59,799), SLVT 6.6%
(tile 6.7%, top 6.0%) and hold buffers on 2.15% of the cell area (tile 1.78%
in 598 buffers, top 4.35% in 4,502). By endpoint class
(``make hold-report``), 30 of the tile's hold buffers and 60 of the top's sit
on scan inputs (release 1.0: 820 and 2,044). The corner reports give the
leakage of one tile as 0.146 / 0.018 / 0.011 mW and of the top's own cells
and SRAMs as 1.050 / 0.695 / 0.676 mW at SS / TT / FF, so the whole block
leaks 3.39 / 0.98 / 0.85 mW (release 1.0: 4.75 / 1.22 / 1.01 mW, 28.7% less
at SS). The delivered constraints differ from the flow's by at most 0.84 ps
at a port (hand-off check).

.. figure:: ../doc/images/top_routed.png
   :width: 80%

   The routed top of route-17 (``make doc/images/top_routed.png``): the
   clock tree and the supply straps on M4 to M7, drawn from the final DEF
   with the cells, the signal wires and the M8 and M9 mesh hidden. The tiles'
   clock tree runs along the spine between the tile rows.
