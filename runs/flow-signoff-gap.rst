Slack gap between the flow and sign-off
=======================================

Route-13 signed off at both levels (``top-closure.rst``), but the flow and
sign-off did not read the same slack. The tile's routed report gave the mission
paths +2.0 ps of setup at the slow corner, and sign-off (run ``tile-whole``)
+17.6 ps. On route-11, the top's enable path from ``llr_ready`` to the clock
gate of LLR output queue entry 2 read -4.2 ps in the routed repair, -5.9 ps in
a plain OpenSTA session on the flow's SPEF and -1.4 ps in sign-off. The worst
setup and hold paths of both levels were timed again from the route-13 build
in OpenROAD and in the router, with one ingredient at a time changed from the
flow's to sign-off's, until the figures equalled sign-off's to 0.01 ps.

Causes
------

The flow's parasitics are the router's own extraction. Sign-off extracts again
with OpenROAD's extractor, from the same rules file and with the via
resistances of the platform. With the same layout, the router's SPEF holds
11.7% more capacitance in the tile and 7.0% more in the top, and 1 to 2%
less resistance. The excess falls mostly on short nets and is nearly a fixed amount
for each net, with most coupling folded into ground capacitance:

=========================  =========  ==============  ==============
Net capacitance in         Nets       Tile, flow /    Top, flow /
sign-off's SPEF (fF)       (top)      sign-off C      sign-off C
=========================  =========  ==============  ==============
under 0.5                  44,186     1.177           1.206
0.5 to 2                   9,517      1.128, 1.107    1.149, 1.132
2 to 10                    10,435     1.100, 1.078    1.115, 1.075
10 to 20                   5,018      1.051           1.040
over 20                    586        none            1.024
=========================  =========  ==============  ==============

The tile's logic is made of short nets, so its flow is pessimistic on every
path near the limit. Some long nets of the top carry less capacitance than in
sign-off (the broadcast net ``_05982_`` 10.98 against 11.38 fF, the clock
root ``clknet_0_clk_core`` 30.06 against 32.13 fF), and the clock branches of a
path then differ in either direction. The port path ``sym_data[8]`` reads
26.2 ps in the flow and 16.8 ps in sign-off.

The router's timer treats the inputs of a gate that are launched together as
switching at once, which OpenSTA does not. It adds up to 23.5 ps to a path and
never removes more than 0.7 ps. With that term turned off the router equals
OpenSTA to 0.06 ps on the paths compared. This is the step from +2.0 to +8.5 ps on
the tile, on ``g_lane[0].g_antenna[0].u_antenna.energy_index[2]``, whose stages
through ``_3414_`` (OR2) and ``_3416_`` (AO222) take 7.8 and 15.0 ps longer.

The flow times both corners in one session. The platform's fast RVT library of
simple cells is a later build than the slow one, and its XOR2, XNOR2 and HAxp5
cells have a non-unate arc that the slow cells lack. With both corners loaded,
OpenSTA drops that arc at the fast corner::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x1_ASAP7_75t_R
    A -> Y timing group combinational not found in cell
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x1_ASAP7_75t_R.

Hold at the fast corner then reads up to 5.1 ps better than sign-off's
single-corner session (``u_llr_form.delta_folded[19][11]``, 35.0 against
29.9 ps, where the last XOR2xp5 takes 8.0 ps instead of 13.0).

The routed repair of the top (``tools/hooks/routed_repair.tcl``) reads the
mode's constraints before the timer has any wires. The port budgets take the
register nearest the mean clock arrival as their reference, so the reference
was chosen from clock arrivals without wires. On route-13 this moved every
port path of the top by 7.9 ps: the repair saw the worst setup at -4.7 ps
where the routed report and sign-off read +3.2 and +3.3 ps, and saw hold on
the ``llr_ready`` inputs up to 7.8 ps better than sign-off.

The derates (5% on cells and nets, 10% on the SRAMs) and CRPR are the same in
both, and the gap stays when either is removed on both sides (tile, rows 3 and 5
below, without CRPR -24.3 against -19.9 ps, without derates +45.0 against
+50.1 ps). The
clock gates' arcs without their ``when`` condition in sign-off's copy of the
sequential libraries, the order of SPEF and SDC, case analysis on
``scan_en``, the drivers and loads on the ports and the single corner per
session together moved setup by under 0.01 ps once the SPEF was sign-off's.
The reference register of the port budgets is chosen across both corners in
the flow, which moved the tile's outputs by up to 0.7 ps.

Slack per ingredient
--------------------

Each row changes one ingredient of the row above (func mode, worst endpoint,
ps). Row 1 is the flow's routed report and row 5 sign-off's session. Row 6
is sign-off's own runs, and row 7 the reading of the top's routed repair.

==  ===============================================  =======  =======  =======  =======  =======  =======
No  Session                                          Tile     Tile     Tile     Top      Top      Top
                                                     setup    hold     hold     setup    hold     hold
                                                     SS       FF       SS       SS       FF       SS
==  ===============================================  =======  =======  =======  =======  =======  =======
1   router, router's SPEF, both corners              +2.01    +8.14    +22.22   +3.21    +10.74   +28.89
2   same, without the joint-input term               +8.50    +8.14    +22.22   not run  not run  not run
3   OpenSTA (OpenROAD), same data                    +8.53    +7.67    +22.18   +3.18    +10.74   +28.91
4   sign-off's SPEF                                  +17.63   +7.52    +21.53   +3.26    +10.61   +28.65
5   one corner a session, sign-off's libraries,      +17.63   +7.81    +21.53   +3.27    +10.61   +28.65
    SPEF read around the SDC, case in the SDC
6   sign-off (``tile-whole``, ``whole-3``)           +17.6    +7.8     +21.5    +3.3     +10.6    +28.7
7   routed repair as it stands (SDC before wires)    none     none     none     -4.67    +10.74   +28.89
==  ===============================================  =======  =======  =======  =======  =======  =======

Named paths of sign-off's reports, in the same sessions:

=======================================================  ======  ======  ======  ========
Path (setup SS unless named)                             Row 1   Row 3   Row 4   Sign-off
=======================================================  ======  ======  ======  ========
tile ``g_lane[1].g_antenna[1]`` ``energy_index[3]``      +12.55  +13.25  +17.63  +17.63
tile ``g_lane[0].g_antenna[1]`` ``energy_index[1]``      +8.50   +8.53   +18.27  +18.27
tile ``bc_data[263]`` to ``input_word[263]``, hold FF    +8.14   +7.67   +7.52   +8.10
top ``sym_data[12]`` to ``u_sym_buffer.port_data[12]``   +3.21   +3.18   +3.26   +3.27
top ``llr_ready`` to entry 2 clock gate enable           +7.08   +6.98   +6.75   +6.76
top ``u_broadcast.bc_data[993]`` to tile 15              +82.77  +82.66  +75.31  +75.31
top ``g_tile[13]`` ``mo_data[25]`` to the minimum tree,  +35.43  +35.45  +31.20  +31.20
hold FF
=======================================================  ======  ======  ======  ========

Flow minus sign-off over every endpoint near the limit (sign-off slack under
50 ps for setup, 30 ps for hold at FF and 40 ps for hold at SS) gives the
margins. A positive figure is a flow more optimistic than sign-off:

==============================  ===========================  ===========================
Check                           Tile (7,508 endpoints)       Top (25,500 endpoints)
==============================  ===========================  ===========================
Setup, SS                       -28.5 to -1.4 (181 ends)     -18.4 to +9.4 (533 ends),
                                                             ``u_sym_buffer.port_data[8]``
Hold, FF                        -7.3 to +2.6 (3,958 ends)    -6.7 to +6.0 (6,588 ends),
                                                             ``u_llr_form.delta_folded``
Hold, SS                        -0.7 to +3.7 (296 ends)      -0.1 to +3.1 (118 ends)
Setup, SS, routed repair        not applicable               -22.0 to -1.0
Hold, FF, routed repair         not applicable               -6.0 to +7.8
==============================  ===========================  ===========================

The top's setup at FF has over 120 ps in hand and was not compared.

Fix
---

The routed repair hook now extracts the routes before it reads the mode's
constraints, so the port budgets count from the same reference as in sign-off.
Its repair aims at 10 ps of setup and 7 ps of hold, above the largest optimism
of the flow that is left (9.4 ps of setup on the ``sym_data`` ports, 6.0 ps of
hold at FF). The tile has no routed repair, and its flow is never more
optimistic at setup. Its hold repair aims at 10 ps, against 2.6 ps at FF and
3.7 ps at SS, so the tile keeps its settings.

The repair was replayed on route-13's globally routed top, with detailed
routing, the hook and the final extraction, and each result was timed by the
flow and by a sign-off session with sign-off's extraction (the same SPEF as
sign-off's to the last digit on route-13):

===========================================  ========  ==========  ==========  ==========
Figure                                       Route-13  Reference   Margins     Margins
                                                       first       10 and 8    10 and 7
===========================================  ========  ==========  ==========  ==========
First setup reading of the repair (ps)       -6.2      -3.1        -3.1        -3.1
Hold buffers inserted by the repair          496       477         800         700
Flow, setup SS (ps)                          +3.2      not timed   +1.1        +3.3
Sign-off session, setup SS (ps)              +3.3      not timed   +3.9        +2.1
Sign-off session, hold FF and SS (ps)        +10.6,    not timed   +10.6,      +10.6,
                                             +28.7                 +28.7       +28.7
Largest optimism, setup SS and hold FF (ps)  +9.4,     not timed   +9.2,       +9.8,
                                             +6.0                  +6.0        +6.0
===========================================  ========  ==========  ==========  ==========

The last replay also took every clock gate under the setup margin to its
``_SL`` flavour. Three gates changed, and the registers behind gates 0 and 1
were then clocked earlier, so the ``llr_ready`` paths into them lost up to
4 ps (``g_entry[1].value[55]``, +2.1 ps in sign-off). The gates are still taken
to ``_SL`` only when their enable misses. Where repair cannot reach the margin,
as on the ``llr_ready`` paths whose time is set by the port budget, the flow's
own figure can still stand above sign-off's (by 1.3 ps on
``g_entry[1].value[55]``, +3.3 against +2.1 ps), so a routed figure under the
margin is no promise of sign-off's. Margins of 10 and 7 ps without the gate
change were not replayed.

Not checked
-----------

Route-11's database is not kept, so its three figures were not timed again. On
route-13 the same enable path, with its gate now ``_SL``, reads +7.1, +7.0 and
+6.8 ps in rows 1, 3 and sign-off. The replays ran the routed repair alone,
not the flow's later stages or a whole sign-off run, and each one is a single
draw of detailed routing. Shift mode, the typical corner and the placed and
clock-tree stages on estimated wires were not compared. The tile's repair on
global routes was not replayed. The router's extraction was tried with other
coupling, context and version settings, and none came nearer than 6.4% in
total capacitance. The fast library's dropped arc is covered by the hold
margin, not removed.
