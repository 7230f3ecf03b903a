Run table   
=========

Runs are named by their    record. A level that is not routed has no DRC count.
The RTL changed between some runs, so the cell counts of a level differ.

==========================  =====  =========  ========  ==========  =========  ========  ==========  ==========
Run                         Level  Stage      WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC         Area (um2)
==========================  =====  =========  ========  ==========  =========  ========  ==========  ==========
tile-outline, first         tile   placement  +4.3      0           +2.2       0         not routed  2,984
tile-outline, grown RTL     tile   placement  +8.7      0           +0.6       not run   not routed  3,247
tile-outline, redrawn       tile   placement  +4.0      0           +0.7       0         not routed  3,244
top-scan-mode, before       top    placement  -484.1    -459,439    -7.6       not run   not routed  7,694
top-scan-mode, after        top    placement  -360.5    -57,648     -7.7       not run   not routed  7,671
top-tile-order, rows        top    placement  -388.5    -26,956     -6.5       15,680    not routed  7,516
top-tile-order, held        top    placement  -625.2    -128,748    -5.1       49,688    not routed  8,628
top-tile-order, columns     top    placement  -780.4    -57,784     -7.5       796       not routed  8,541
placement, repaired         tile   placement  +22.3     0           +3.1       0         not routed  3,107
placement, repaired         top    placement  -355.0    -7,155      -5.9       246       not routed  8,176
top-mission-paths           top    placement  +27.5     0           -5.0       42        not routed  8,505
tile-route, margin 6        tile   GDS        +17.1     0           +2.8       0         0           3,258
tile-route, margin 10       tile   GDS        +17.6     0           +7.8       0         0           3,290
top-route, route-1          top    GDS        -55.7     -454        +8.3       425       0           11,153
top-closure, route-13       top    GDS        +3.3      0           +10.6      50        0           9,002
tile-68                     tile   placement  +26.5     0           +0.7       0         not routed  3,125
groups, tile                tile   GDS        +7.5      0           +8.9       not run   0           3,286
groups, top                 top    GDS        +14.7     0           +8.2       not run   0           8,687
route-14, tile              tile   GDS        +19.6     0           +9.5       0         0           3,300
route-14, top               top    GDS        +10.6     0           +8.0       0         0           8,678
route-15, tile              tile   GDS        +12.8     0           +10.0      not run   0           3,272
route-15, top               top    GDS        +3.5      0           +7.5       not run   0           8,528
route-16, tile              tile   GDS        +14.5     0           +9.6       not run   0           3,253
route-16, top               top    GDS        -5.3      -14.2       +9.3       not run   0           8,693
route-17, tile              tile   GDS        +14.5     0           +9.6       not run   0           3,253
route-17, top               top    GDS        +3.9      0           +10.6      not run   0           8,698
route-18, tile              tile   GDS        +10.0     0           +9.0       not run   0           3,257
route-18, top               top    GDS        +10.0     0           +9.7       not run   0           8,738
==========================  =====  =========  ========  ==========  =========  ========  ==========  ==========

Runs tile-68, groups and route-14 are recorded in ``clock-structure.rst``, and
route-15 in ``route-15.rst``, whose top fails sign-off's slew check, and
route-16 in ``route-16.rst``, whose top misses sign-off's setup by 5.3 ps.
The current flow is route-18, release 1.2 (``route-18.rst``); release 1.1 is
route-17 (``route-17.rst``) and release 1.0 is route-14, whose whole sign-off runs are those of its release run
(``release-1.0.rst``). Route-18's
tile figures come from the whole recording run, and its top's slack from
a sign-off run of the checks that hold the record's figures, since the top's
whole run had not ended. Routes 2 to 12 of the top
are in ``top-closure.rst`` and ``top-route.rst`` with their figures. The rows
of run ``groups`` give the flow's own routed slack, because no whole sign-off
run was made on it.

The routed rows give sign-off's slack on extracted parasitics, the worst over
both modes, and the global router's overflow before detailed routing. Their
further figures:

==========================  ========  ========  ===========  =====  ============  ================
Run                         Hold SS   Cells     Utilization  SLVT   Hold buffers  Hold buffer area
                            (ps)                                                  (um2)
==========================  ========  ========  ===========  =====  ============  ================
tile-route, margin 6        +8.2      22,617    64.3%        15.7%  1,327         103.4 (3.2%)
tile-route, margin 10       +21.5     23,009    65.0%        15.0%  1,719         134.7 (4.1%)
top-route, route-1          +26.8     86,501    60.8%        16.9%  11,752        980.8 (8.8%)
top-closure, route-13       +28.7     65,676    59.6%        10.7%  10,669        885.3 (9.8%)
groups, tile                +23.0     22,330    71.8%        13.1%  1,064         91.6 (2.8%)
groups, top                 +6.1      61,734    54.6%        13.2%  6,089         499.4 (5.8%)
route-14, tile              +25.2     22,663    72.1%        12.9%  1,397         106.2 (3.2%)
route-14, top               +20.6     61,769    54.6%        10.0%  6,130         493.1 (5.7%)
route-15, tile              +26.8     22,033    71.5%        6.4%   670           43.7 (1.3%)
route-15, top               +28.7     58,976    54.5%        5.3%   3,513         271.4 (3.2%)
route-16, tile              +26.1     21,972    71.1%        6.7%   598           58.0 (1.8%)
route-16, top               +23.8     59,703    54.6%        5.3%   4,406         373.6 (4.3%)
route-17, tile              +26.1     21,972    71.1%        6.7%   598           58.0 (1.8%)
route-17, top               +27.7     59,799    54.6%        6.0%   4,502         378.6 (4.4%)
route-18, tile              +27.7     22,139    71.2%        6.1%   597           54.1 (1.7%)
route-18, top               +26.5     61,592    54.6%        5.6%   5,503         474.8 (5.4%)
==========================  ========  ========  ===========  =====  ============  ================
