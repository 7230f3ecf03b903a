Run table
=========

Runs are named by their record. A level that is not routed has no DRC count.
The RTL changed between some runs, so the cell counts of a level differ.

=======================  =====  =========  ========  ==========  =========  ========  ==========  ==========
Run                      Level  Stage      WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC         Area (um2)
=======================  =====  =========  ========  ==========  =========  ========  ==========  ==========
tile-outline, first      tile   placement  +4.3      0           +2.2       0         not routed  2,984
tile-outline, grown RTL  tile   placement  +8.7      0           +0.6       not run   not routed  3,247
tile-outline, redrawn    tile   placement  +4.0      0           +0.7       0         not routed  3,244
top-scan-mode, before    top    placement  -484.1    -459,439    -7.6       not run   not routed  7,694
top-scan-mode, after     top    placement  -360.5    -57,648     -7.7       not run   not routed  7,671
top-tile-order, rows     top    placement  -388.5    -26,956     -6.5       15,680    not routed  7,516
top-tile-order, held     top    placement  -625.2    -128,748    -5.1       49,688    not routed  8,628
top-tile-order, columns  top    placement  -780.4    -57,784     -7.5       796       not routed  8,541
placement, repaired      tile   placement  +22.3     0           +3.1       0         not routed  3,107
placement, repaired      top    placement  -355.0    -7,155      -5.9       246       not routed  8,176
top-mission-paths        top    placement  +27.5     0           -5.0       42        not routed  8,505
=======================  =====  =========  ========  ==========  =========  ========  ==========  ==========

The tile's ``placement, repaired`` row and the ``top-mission-paths`` row are
the current flow. Their placed utilization is 61.4% in the tile and 59.3% in
the top (cells, taps and macros over the core), with 20.0% and 8.4% of the
cells in SLVT.
