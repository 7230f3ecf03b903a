Slack gap between the flow and sign-off, release 1.2
====================================================

Route-17 (release 1.1) signs off at both levels, but its top read setup
+20.0 ps at SS in the flow's routed report and +3.9 ps in sign-off. The top had
aimed its routed repair, its clock gates' enables and its threshold recovery
at 20 ps (``ROUTED_SETUP_MARGIN``) because route-16 had shown a gap of
15.3 ps. On route-13 the top's flow and sign-off had agreed to 0.1 ps
(``flow-signoff-gap.rst``).

The 20 worst setup and 20 worst hold endpoints of each level at SS, TT and FF
(func mode) in sign-off's route-17 reports, and every endpoint within 50 ps of
its limit, were timed again on route-17's final databases, in sessions that
change one ingredient at a time from the flow's routed report towards
sign-off's session. Each session read the SPEF before and after the mode's
constraints, as both the routed report and sign-off do.

Cause
-----

The whole gap at the top is the router's extraction. Read into the router
itself, with its joint-input term off, sign-off's SPEF gives +3.99 ps, and
OpenROAD's timer on the router's SPEF gives +20.24 ps. The router's SPEF holds
6.7% more capacitance than sign-off's in total (21.6% more on nets under
0.5 fF, 1.4% more on nets over 20 fF), but it reads less on the long
repeater chains that cross the top. On sign-off's worst path, from
``u_front_end.y_q[5][47]`` to ``g_tile[15].u_tile/scan_in[1]``, every
inverter of the chain drives less load and is faster in the flow::

    flow SPEF                                   sign-off SPEF
    10.74   35.19  525.12 v rebuffer23356/Y     11.63   35.64  527.55 v rebuffer23356/Y
     9.64   49.83  574.95 ^ rebuffer23357/Y     10.58   53.21  580.76 ^ rebuffer23357/Y
    10.20   46.25  621.20 v rebuffer23358/Y     11.14   50.62  631.38 v rebuffer23358/Y
    10.15   50.12  671.32 ^ rebuffer23359/Y     10.90   55.07  686.45 ^ rebuffer23359/Y
                   870.88   data arrival time                  890.19   data arrival time
                    20.41   slack (MET)                          3.91   slack (MET)

The threshold recovery, added on route-15, steps cells up one flavour
wherever the flow's own reading keeps the aim, so it spends every path down to
the aim in that reading. The paths on which the router's extraction is most
optimistic then end as sign-off's worst: the chain above, the enable of
``u_llr_buffer.u_count_gate.u_icg`` (+23.1 against +6.5 ps) and the
broadcast registers fed from ``u_chan_store.tw_index``. On route-13 no stage
spent slack after the repair, and the worst paths were port paths, on which
both extractions agree. In the tile the router's extraction is pessimistic on
every path near the limit (by 1.6 to 22.0 ps), so the recovery left the tile
4.5 ps above its aim at sign-off.

The other ingredients are small. The joint-input term adds up to 0.24 ps at
the top's worst endpoint, and 5.8 ps on tile endpoints within 50 ps of the
limit. Both corners in one session move the worst hold at FF by up to
0.84 ps (tile, OpenROAD), in the pessimistic direction this time, and leave
single endpoints up to 6.4 ps off in the router. The router's extraction of
``5_2_route.odb`` and of ``6_final.odb`` gave the same SPEF byte for byte, so
the filler placement and the final stage move no wire, and the clock-gate
step changed no gate on route-17. Constraints read before any wires (as in a
session that extracts but has not read the SPEF back) take the top's worst
setup to +12.80 ps, through the port budgets' reference register, which the
flow avoids already.

Slack per ingredient
--------------------

Each row changes one ingredient of the row above (func mode, worst endpoint,
ps). Row 1 is the flow's routed report of route-17 and row 7 sign-off's
session. The last column is the flow minus sign-off over every endpoint with
sign-off setup slack at SS under 50 ps (1,965 at the top, 1,069 in the tile).

==  ===========================================  =======  =======  =======  =======  =======  ===============
No  Session                                      Setup    Hold     Hold     Setup    Hold     Flow minus
                                                 SS       FF       SS       TT       TT       sign-off, SS
==  ===========================================  =======  =======  =======  =======  =======  ===============
    **Top**
1   router, router's SPEF, both corners          +20.01   +10.71   +28.19   not run  not run  -25.7 to +16.8
2   same, without the joint-input term           +20.24   +10.81   +28.19   not run  not run  -17.0 to +16.8
3   OpenROAD, router's SPEF, both corners        +20.24   +10.02   +28.18   not run  not run  -17.0 to +16.7
4   OpenROAD, router's SPEF, one corner          +20.24   +10.80   +28.18   +96.29   +17.04   -17.0 to +16.7
5   router without the term, sign-off's SPEF     +3.99    +10.65   +27.68   not run  not run  -0.4 to +0.2
6   OpenROAD, sign-off's SPEF, both corners      +3.91    +10.02   +27.68   not run  not run  -0.1 to 0.0
7   OpenROAD, sign-off's SPEF, one corner        +3.91    +10.60   +27.68   +95.37   +16.73   0.0
8   sign-off, route-17                           +3.9     +10.6    +27.7    +95.4    +16.7
    **Tile**
1   router, router's SPEF, both corners          +10.01   +9.97    +26.18   not run  not run  -22.0 to -1.6
2   same, without the joint-input term           +10.06   +9.97    +26.18   not run  not run  -16.2 to -1.6
3   OpenROAD, router's SPEF, both corners        +10.13   +9.12    +26.19   not run  not run  -16.2 to -1.9
4   OpenROAD, router's SPEF, one corner          +10.13   +9.96    +26.19   +113.59  +15.55   -16.2 to -2.5
5   router without the term, sign-off's SPEF     +14.50   +9.60    +26.10   not run  not run  -0.2 to +0.1
6   OpenROAD, sign-off's SPEF, both corners      +14.45   +8.76    +26.11   not run  not run  -1.0 to 0.0
7   OpenROAD, sign-off's SPEF, one corner        +14.52   +9.60    +26.11   +114.97  +15.36   0.0
8   sign-off, route-17                           +14.5    +9.6     +26.1    +115.0   +15.4
==  ===========================================  =======  =======  =======  =======  =======  ===============

OpenROAD's extractor, run on the final DEF of either level with the
platform's rules file and the via resistances of its ``setRC.tcl``, wrote
sign-off's SPEF to the last byte after the header. The OpenROAD sessions read
the platform's Liberty files, not sign-off's copies of the sequential ones,
and still equal sign-off's slack at every endpoint.

Fix
---

The routed stages now time on sign-off's extraction. ``extract_routes.tcl``
writes the layout as DEF, runs OpenROAD's extractor on it with the rules
file and via resistances of the platform, and reads the SPEF back into the
router at each corner. The routed repair hook turns the joint-input term off
for all its steps, and judges the clock gates' enables on that SPEF. The
router's ``repair_routed_timing`` still extracts by itself between its
rounds, so the threshold recovery first takes every endpoint that is under the
setup aim on sign-off's extraction and gives the cells on its worst path the
next faster flavour (R to L, L to SL), round by round, taking back any swap
that puts another endpoint under an aim. Its SLVT share is held to a fifth of
the cells. Neither kind of swap moves a wire, so the recovery times the
final parasitics to its end. The top's ``ROUTED_SETUP_MARGIN`` is back to the
tile's 10 ps.

The routed report times the final database in OpenROAD, one corner a session
(SS, TT and FF, side by side on one thread each), on the same extraction. It
adds ``func_setup_typical_ps``, ``func_hold_typical_ps`` and
``func_setup_fast_ps`` to ``routed.txt``, and lists every endpoint within
50 ps of its limit with its slack in ``routed_slack_CORNER.txt`` beside it.

The first replay of the tile found a fault of the recovery that the new
extraction brought out. A read SDC adds to what the session holds, so the
mission mode's case on ``scan_en`` stayed on when the recovery checked the
tile's mode with ``scan_en`` free, and recovery slowed the scan enable's tree
to -21.2 ps at ``u_minima.u_gate_output.u_icg_group13/SE``. The recovery now
takes the case off before it reads a mode, and on the second replay it took
66 swaps back under that mode.

Replay
------

Route-17's tile and top were copied and replayed from ``5_1_grt.odb`` with
the fix (the routed repair hook, filler placement and the final stage), with
route-17's tile views at the top. Each final database was timed by
``signoff run signoff/mdet_LEVEL.toml --only slack`` (runs ``so-tile1`` and
``so-top1``), and again with ``--only slack,electrical`` (``so-tile2`` and
``so-top2``). Both checks passed at both levels. The top's figures on paths
that touch the SRAMs are estimates, because their views are typical only.

=====  ======  ======================  ======================  ======================
Level  Corner  Route-17, flow /        Replay, flow /          Replay, flow /
               sign-off setup          sign-off setup          sign-off hold
=====  ======  ======================  ======================  ======================
tile   SS      +10.0 / +14.5           +10.06 / +10.06         +27.83 / +27.83
tile   TT      not timed / +115.0      +112.66 / +112.66       +16.92 / +16.92
tile   FF      not timed / +169.6      +168.31 / +168.31       +10.08 / +10.08
top    SS      +20.0 / +3.9            +9.90 / +9.90           +23.78 / +23.78
top    TT      not timed / +95.4       +95.19 / +95.19         +16.92 / +16.92
top    FF      not timed / +135.7      +136.00 / +136.00       +9.29 / +9.29
=====  ======  ======================  ======================  ======================

Route-17's hold figures, flow against sign-off, were +26.2 / +26.1 (SS) and
+10.0 / +9.6 ps (FF) at the tile, and +28.2 / +27.7 and +10.7 / +10.6 ps at
the top. After the fix, every endpoint within 50 ps of its limit agrees with
sign-off to 0.001 ps at every corner (2,328 setup and 12,814 hold endpoints
at the top, 1,270 and 5,727 in the tile), and the SPEF that the recovery timed
differs from sign-off's only in the masters that the recovery itself swapped.
The top's worst setup ends 0.1 ps under its 10 ps aim, because the recovery
decides in the router, which reads that endpoint 0.12 ps better than OpenROAD
(+10.02 ps). Shift mode
passed too, with setup over 3,700 ps and the same hold as func mode. From the
hook's log at the top::

    vt recovery: before, setup 14.98 ps (slow), hold 9.35 ps (fast)
    vt recovery: after, SLVT 2879, LVT 12057, RVT 44767, leakage at the slow corner 1.0200 mW (19.0% less)

==========================  ==========  ==========  ==========  ==========
Figure                      Tile,       Tile,       Top,        Top,
                            route-17    replay      route-17    replay
==========================  ==========  ==========  ==========  ==========
Cells                       21,972      21,972      59,799      59,703
SLVT cells                  1,478       1,167       3,604       2,879
Hold buffers                598         598         4,502       4,406
Leakage at SS (mW)          0.144       0.131       1.05        1.02
Routed stage (min)          3.7         4.3         11.6        16.9
Final stage (min)           0.1         1.0         0.1         2.7
Threads                     8           4           8           3
==========================  ==========  ==========  ==========  ==========

Each extraction by OpenROAD takes about a minute at the top, and the final
stage's three timing sessions run side by side on one thread each.
With the margin at 10 ps the repair found nothing to repair at the top
(``Routed: setup slack 11.778``), so the speed-up of the recovery had nothing
to do in the replay. It was run once on route-17's final top, where sign-off's
extraction reads four endpoints under 10 ps::

    vt recovery: speed-up round 1, 4 endpoints under 10.0 ps, 36 cells faster, 0 taken back, setup 10.67 ps
    vt recovery: after, setup 10.01 ps (slow), hold 10.65 ps (fast), 2436 cells changed

Not checked
-----------

The replays are one draw of detailed routing each, from route-17's global
routes, and ran the routed and final stages only. No whole sign-off run was
made, and of sign-off's checks only ``slack`` and ``electrical`` were run on
the replays. The tile's views were not written again,
so the top's replay and its sign-off used route-17's tile views, and flat
timing was not run. The SPEF of the final stage (``6_final.spef``), which the
views, flat timing and the hand-off take, is still the router's own. The
router's repair rounds still time its own extraction, so a repair that adds or
moves cells is corrected only by the recovery's flavour swaps, and the
speed-up ran only on route-17's top, not on a replay. Hold is repaired on the
router's extraction with both corners in one session, which read single FF
endpoints up to 6.4 ps off; the 7 ps hold aim covers that, and the replays
ended 2.3 ps over it.
