Route-16, the second try at release 1.1
=======================================

Route-16 is the layout of commit ``e3f708a``, built in a fresh clone of that
commit with ``build/`` empty, the steps of ``make signoff`` run there as make
targets in parallel sessions as for route-15 (``route-15.rst``). Against
route-15 it has:

* the kit's delay cells barred from hold repair again (commit ``6c55d67``),
  the cause of route-15's slew failure at the top;
* the tile's clock tree from the tree builder's own buffers, and two stages at
  the root of the top's registers' tree (commits ``036110a``, ``e3f708a``,
  ``clock-tree-1.1.rst``);
* at the top, the cells on the port paths kept out of the threshold recovery
  (commit ``5582ae7``, ``vt-recovery.rst``).

The tile signs off, also under the release bars. The top fails sign-off's
``slack`` check by 5.3 ps of setup at SS on four endpoints, so route-16 is not
release 1.1.

Steps
-----

::

    PASS final-tile (337 s)
    PASS views-tile (8 s)
    PASS final-top (1137 s)
    PASS views-top (19 s)
    PASS signoff-tile (1286 s), SIGNOFF PASS mdet_tile
    PASS handoff (1194 s)
    PASS flat-timing (1982 s)
    PASS corner-reports (329 s)
    PASS check-floorplan, check-routed, scan, latency, fourstate, resets,
         formal, hold-report
    FAIL signoff-top (5,089 s), SIGNOFF FAIL mdet_top: 27 passed; failed: slack

The tile's release-bar run (``signoff run ... --release`` on the clone's
record) passed: 27 checks, record 18 of 18.

The top's failure
-----------------

::

    FAIL  slack        35 of 36 items passed, 856 s
            fail setup/func/SS: -0.005251 ns (at least 0), u_llr_buffer.stall_full$_DFF_P_/QN to u_llr_buffer.u_count_gate.u_icg/ENA; 4 of 25708 endpoints miss, by 0.01417 ns in all

The four endpoints are the enable of the LLR buffer's count gate (-5.3 ps),
the tile input of ``g_tile[15]`` from ``u_front_end.y_q[5][47]`` (-3.6 ps) and
two broadcast registers (-2.7 ps). The flow had read 10 ps or more on each
(its worst setup after the threshold recovery was +10.08 ps), so sign-off read
up to 15.3 ps worse than the flow, against 9.4 ps on route-13
(``flow-signoff-gap.rst``). On the count gate's path the launching register
hangs on the deepest branch of the top's tree and the gate on one of the
earliest, and one of its gates is an RVT cell. Flat timing, which
reads the flow's parasitics, gave the paths between registers +10.0 ps.

The next commit (``ddb2558``) gives the top a setup aim of 20 ps for the
routed repair, for the clock gates' enables (which take the ``_SL`` flavour
below it) and for the threshold recovery; the tile keeps 10 ps.

Figures
-------

Tile, sign-off (``SIGNOFF PASS``, 26 checks passed), in ps:

==========  ======  =====================  =====================
Mode        Check   SS / TT / FF           Route-15
==========  ======  =====================  =====================
func        setup   +14.5 / +115.0 /       +12.8 / +108.9 /
                    +169.6                 +162.3
func        hold    +26.1 / +15.4 / +9.6   +26.8 / +16.0 / +10.0
shift       setup   +3,762.1 / +3,836.4 /  +3,751.4 / +3,827.8 /
                    +3,876.7               +3,869.3
==========  ======  =====================  =====================

The tile's insertion delay is 178.3 / 127.2 / 98.7 ps at SS / TT / FF
(route-15: 150.8 / 113.0 / 92.2), its skew 12.8 ps, its static drop 0.38%, and
its power at TT on the workload 12.13 mW (route-15: 13.17), of which the clock
network takes 2.63 mW (3.73). It has 21,972 cells, 6.7% of them SLVT, and 598
hold buffers (1.78% of its cell area), 30 of them on scan inputs.

Flat timing of the top and the sixteen tiles, func mode:

==================================  ========  ========  ========
Figure (ps)                         SS        TT        FF
==================================  ========  ========  ========
Top registers, mean                 358.9     276.3     230.0
Tile registers, mean                354.5     271.5     224.1
SRAM clock pins, mean               367.9     284.2     237.0
Skew                                69.3      57.9      50.3
Spread with the derates             104.8     85.0      72.7
Setup, paths between registers      +10.0     +208.8    +283.2
Setup, from input ports             +8.5      +80.6     +128.6
Setup, to output ports              +87.7     +157.8    +190.2
Hold                                +19.8     +15.6     +10.0
Stall setup / hold                  +63.7 /   +243.6 /  +342.6 /
                                    +253.0    +176.8    +133.9
Broadcast setup / hold              +70.7 /   +275.8 /  +381.4 /
                                    +135.2    +87.5     +59.3
==================================  ========  ========  ========

The shift mode gives setup +4,193.5 / +4,265.5 / +4,306.1 ps and the same hold.
The tiles' registers now come 4.4 ps before the top's at SS (route-15: 14.5 ps
after), and the input-port paths that read -16.2 ps on route-15 read +8.5 ps.
The stall and broadcast paths, from top registers into the tiles, lost 47 and
37 ps of setup margin at SS as the tiles moved earlier against the top.

Every other check of the top's whole run passed: setup +95.2 / +136.0 ps at
TT / FF, hold +23.8 / +16.8 / +9.3 ps at SS / TT / FF (both modes), skew
within the top 26.8 ps, static drop 2.25%, mutants 100% and 95%, coverage
99.6% and 98.4%, and the power at TT on the workload 278.7 mW (estimate):
the sixteen tiles 194.1, the SRAMs 39.9 and the top's own cells 44.8 mW
(sign-off's clock power figure of the top: 14.5 mW).

Over the whole block the routed check counts 411,255 cells, 6.5% SLVT, and
hold buffers on 2.14% of the cell area (top 4.30%, 4,406 buffers, 39 of them
on scan inputs). The corner reports give the top's own leakage (with the
SRAMs) as 1.030 / 0.692 / 0.674 mW and the tile's as 0.146 / 0.018 /
0.011 mW at SS / TT / FF, so the whole block leaks 3.37 mW at SS (release
1.0: 4.75 mW, 29% less).
