Runs
====

This folder keeps the table of the flow's runs (``table.rst``) and a short
record of each run that decided something, failed ones too. A record gives the
failing paths or report lines, the diagnosis, the fix and the figures before
and after.

Slack is setup at the slow corner (SS, 0.63 V, 100 C) on estimated wires with
ideal clocks, and hold is at the fast corner. Both come from
``build/LEVEL/reports/asap7/mdet_LEVEL/base/placed.txt``. Overflow is the
global router's total on the placed level (``make congestion-tile`` and
``make congestion-top``), area is the placed cell area without taps, and DRC
counts the router's markers, which exist only once a level is routed. A routed
level's slack is sign-off's, with extracted parasitics and propagated clocks,
and the flow's own figures stand in
``build/LEVEL/reports/asap7/mdet_LEVEL/base/routed.txt``.

============================  ==========================================================
Record                        Decision
============================  ==========================================================
``tile-outline.rst``          tile outline re-derived from the grown synthesis
``top-scan-mode.rst``         top placed with ``scan_en`` at its mission value, scan
                              ports over their tiles' columns
``top-tile-order.rst``        tiles placed in columns of four by index, after the
                              row channels overflowed
``placement.rst``             setup repair after detailed placement
``top-mission-paths.rst``     scan ports gated by ``scan_en``, a reset synchronizer
                              per port edge, the stall registered at its causes,
                              a broadcast register per tile column
``tile-route.rst``            tile routed to GDS and signed off, hold repair aimed at
                              10 ps
``top-route.rst``             top routed to GDS, first whole sign-off run, flat timing,
                              the scan-output net names
``top-ir.rst``                top's feed points on crossings of the M8 and M9 straps
                              under the bumps, M8 and M9 at a 10 um pitch
``top-closure.rst``           stall register per column, no crosstalk repair, SRAM
                              clocks and ``clk_cfg`` balanced, repair on the routed
                              top, clock gates at port-driven enables (route-13)
``clock-structure.rst``       tile outline at 68% placed, clock gates copied for groups
                              of 32 registers, SRAM and tile clock pins balanced,
                              routed repair margins (route-14)
``flow-signoff-gap.rst``      causes of the slack gap between the flow and sign-off
``release-1.0.rst``           the clean ``make signoff`` of release 1.0
``power-baseline.rst``        power at TT by group and leakage by flavour of release 1.0
``clock-tree-1.1.rst``        trace of release 1.0's late tree; registers' tree in LVT,
                              tiles on a tree of their own, one trunk stage
``scan-order.rst``            scan chains stitched again after the tree by clock leaf
``vt-recovery.rst``           threshold recovery on the routed database at the repair's aims
``route-15.rst``              first try at release 1.1: the tile signs off, the top fails
                              on slew at the tiles' output buffers
``route-16.rst``              second try: the tile's tree from the builder's buffers, two
                              trunk stages; the top misses setup by 5.3 ps at SS
``route-17.rst``              release 1.1: setup aim of 20 ps at the top; both levels
                              signed off, also under the release bars
``flow-signoff-gap-1.2.rst``  the top's 16 ps gap of route-17 traced to the router's
                              extraction; the steps after the routed repair and the
                              routed report on OpenROAD's extraction, top aim 10 ps
``flat-timing-1.2.rst``       flat timing on sign-off's extraction, route-17 on both
                              parasitics
``clock-tree-1.2.rst``        the top's gate copies without ``BUFx24`` roots, for power
``spare-cells.rst``           spare cells at both levels, first build and checks
``route-18.rst``              first build of release 1.2 by the one target
                              ``make signoff``; flat timing on sign-off's extraction
                              fails its spread at SS, so it is not released
``route-18-checks.rst``       route-18 built again under the stricter flat timing verdict
                              and RTL check entries: both levels signed off in their
                              whole recording runs, the spread listed as pending
``signoff.csv``               the sign-off record of both levels, written by
                              ``signoff run ... --record`` in the whole runs of
                              the release; not edited by hand. It holds release
                              1.1's record, since route-18 is not released
============================  ==========================================================
