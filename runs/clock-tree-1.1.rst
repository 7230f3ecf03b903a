Top clock tree of release 1.1
=============================

Release 1.0 clocked the top's registers at a mean of 545.2 ps at SS, 74% of
the 740.74 ps period, and padded the tile and SRAM clock pins with 26 delay
buffers. Every picosecond of insertion carries the 5% derates into the paths
between the levels, so the spread with the derates was 133.3 ps at SS against
77.9 ps without. This record traces the cause and the runs that led to the
tree of release 1.1. The runs below were taken on the release-1.0 placement of
the top, and the figures are the tree stage's estimates unless a line says
flat timing (``flow/scripts/flat_timing.tcl`` on the routed layout).

Trace
-----

The tree builder balances a tile clock pin with the insertion delay that the
tile's timing view gives for it (179.4 ps at SS in route-14), so each tile pin
is meant to arrive that much before the registers. Its tree reached the tile
pins through seven or eight levels of RVT buffers. A trace of route-14's tree
stage from the clock port::

    g_tile[0].u_tile/clk_core   446.8 ps   port, root at 114.6, levels 1 to 4, leaf, delay buffer
    g_tile[15].u_tile/clk_core  452.1 ps   port, root, levels 1 to 5 (two of them BUFx2), leaf, two delay buffers
    top register (u_llr_form)   662.1 ps   port, root, levels 1 to 7, leaf, gate copy, leaf

The earliest tile pin came at 384 ps, and 384 + 179 ps set the registers'
target, which the tree met at about 630 ps with the derate (545.2 ps routed,
without). The sink that set the target is therefore the tile clock pin, and
the stage is the tree builder's balancing of the registers against it; the
rise from the run with the clock-gate groups (451.5 ps) came with the new tile
outline, whose pins the tree reached later. The delay buffers then had to
bring the tile pins from about 415 to 450 ps.

The flow's routed clock report counted the tile and SRAM pins with the
registers, so its earliest arrival (334.4 ps) was a tile pin. It now counts the
register clock pins alone and lists the tile and SRAM pins in lines of their
own (``flow/scripts/clock_report.tcl``), while flat timing counts the register
and SRAM pins of both levels.

Runs
----

==========================================  ==========  =====================================
Tree stage of the top                       Registers   Note
==========================================  ==========  =====================================
Route-14 (RVT, tiles on the tree)           630 ps      registers balanced to the tile pins
Tiles and SRAMs off the tree                470 ps      tree builder's own buffers (RVT)
As above, LVT buffers, ``BUFx24`` root      344 ps      skew 19.2 ps at the tree stage
Tiles tapping trunk nets by arrival         450 ps      taps crowded onto the root net
Tiles on a tree of their own, sized         415 ps      three stages added, near tiles early
Own tile tree, one stage added              384 ps      kept
==========================================  ==========  =====================================

Tapping the trunk. Each tile pin first took the trunk net whose arrival, with
a buffer beside the pin, came closest to its aim. All sixteen aims lay near the
root's arrival, so fourteen tiles tapped the root net, and the load of their
buffers and long wires slowed the whole tree from 332 to 450 ps. The tiles
were given a tree of their own from the clock port's net instead.

Sizing against estimates. The own tile tree was then sized pin by pin, and the
registers' tree took stages at its root until the latest tile pin could meet
its aim. The estimates before routing priced the wires to the outer tiles as if
they went round the inner ones, at 40 ps more than the inner tiles', so three
stages were added and the inner tiles, at their smallest drivers, still came
34 to 48 ps early. Routed, the same tree reached the pins within 25 ps of each
other (162 to 187 ps at SS). The tile tree is therefore built with fixed
sizes, and the number of stages is a setting chosen from flat timing of the
routed layout:

=============================  ==========  ==========
Flat timing at SS (ps)         One stage   Two stages
=============================  ==========  ==========
Top registers, mean            329.1       351.1
Tile registers, mean           323.3       323.3
Skew                           72.4        85.8
Spread with derates            104.9       118.9
Setup                          +4.5        +21.1
Stall setup                    +107.0      +108.5
Broadcast setup                +93.3       +73.2
=============================  ==========  ==========

One stage puts the tile registers 5.8 ps before the top's and is kept. At FF
the same layout has the top's registers at 207.4 ps and the tiles' at
215.0 ps, with a skew of 56.2 ps and a spread with the derates of 77.8 ps.

A strong buffer at the clock port, meant to speed the 160 um wire from the
north edge to the root, made the registers 22 ps later at the tree stage and
was dropped. With the LVT buffers the east band's registers came 37 ps after
the west band's in one run, because the added stages had been placed beside
their loads rather than the root; they now stand beside the root.

Tile tree and stage count after route-15
----------------------------------------

Route-15 built the tile's tree from the top's list of LVT buffers with a
``BUFx24`` root. Its clock network took 3.73 mW of the tile's 13.17 mW at TT,
against 2.65 of 12.33 mW in release 1.0, which put the block's power over
release 1.0's (294.0 against 277.0 mW). Two trees were tried on the tile in
clones of commit ``b162a29`` with the tile's tree settings changed (tile
routed to GDS, power by ``signoff run ... --only power``):

=================================  ===========  ===========  ==========  =========
Tile tree                          Insertion    Skew (flow,  Power at    Leakage
                                   at SS (ps)   SS, ps)      TT (mW)     at SS
                                                                         (mW)
=================================  ===========  ===========  ==========  =========
builder's own buffers              179.5        46.5         12.13       0.144
LVT ``BUFx4`` to ``BUFx12f``,      146.7        40.1         12.40       0.158
``BUFx12f`` root
=================================  ===========  ===========  ==========  =========

The flow's skew here is that of ``clock_tree_routed.txt``, with the derates.
The builder's own buffers were taken (commit ``036110a``). Their tree is 29 ps
deeper, so the top's registers must hang later by as much. The top was run to
its tree stage with two and with three stages at the registers' root, on the
tile of the first row:

=================================  ===========  ===========  ===========
Tree stage of the top (SS, ps)     Route-15     Two stages   Three stages
=================================  ===========  ===========  ===========
Top registers, mean                333.3        385.3        409.4
Tile pins, mean                    191.1        191.5        191.5
Tile registers (pins + insertion)  342.2        371.0        371.0
Tile registers against the top     8.9 late     14.3 early   38.4 early
=================================  ===========  ===========  ===========

Routing moved route-15's balance by 5.6 ps (8.9 ps late at the tree stage,
14.5 ps late in flat timing), so two stages were taken (commit
``e3f708a``). Flat timing of route-16 gives the tile's registers 4.4 ps
before the top's at SS (``route-16.rst``).

What was not checked
--------------------

The count of stages rests on the two runs above. A change to the tile's tree or
to the spine that moves the routed tile pins needs the count checked again in
flat timing, which fails on a skew over 120 ps and, at SS, on a spread with the
derates over 120 ps or a mean over 400 ps. The check was seen to fail on
route-14's layout (release-1.0 build)::

    FLAT FAIL func slow: top registers' mean arrival 545.2 ps over 400, spread with the derates 133.28 ps over 120
