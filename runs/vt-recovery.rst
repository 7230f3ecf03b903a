Threshold-voltage recovery
==========================

Repair chose the SLVT cells of route-14 while timing was still closing, and
nothing gave back what the routed slack allows. A stage after the routed
repair of each level (``flow/scripts/vt_recovery.tcl``, sourced at the end of
the routed repair hook) now moves cells one flavour up, SLVT to LVT and LVT to
RVT, at the same size and footprint. Run vt-1 tried it on release 1.0's clock
tree, and run vt-2 on the clock tree of release 1.1 (``runs/clock-tree-1.1.rst``),
both with a setup aim of 10 ps (section Setup aim for what followed).

Method
------

A cell is a candidate when its master has a twin of the next flavour with the
same outline, site and pin shapes (the stage stops with an error otherwise),
and when it is not a clock gate, does not drive or sit on the clock network
other than at a register's clock pin, and is not kept from repair. Taps,
fillers and decaps keep the platform's LVT flavour. Each round reads the
worst setup slack through every candidate, prices a swap at the cell's slowest
arc times the flavour's delay growth (0.26 for SLVT, 0.35 for LVT, the 95th
percentile over the slow libraries) and its saving at the cell's own leakage
times 0.843 or 0.854, and swaps in batches of a tenth of the candidates, best
ratio first, where the slack less the price stays at 10 ps or more. After each
batch the timer is updated. A batch swap goes back, and is not tried again,
when it lies on a path, or a net of a path, to an endpoint that went under
10 ps of setup or 7 ps of hold, or has moved further under, or on the net of a
new slew, load or fanout violation. Where that leaves a failure, the swaps in
the fan-in of the failing endpoints go back, and at last the whole batch.
Rounds repeat until none swaps.

Pin slacks are the worst over both corners of the flow, so hold at SS is held
to 7 ps as well. The mission constraints are checked first. The top then
checks the shift constraints, and the tile its flow constraints with
``scan_en`` free, whose hold checks cover the scan paths. A swap that fails
there goes back to its flavour before the stage.

The first try also swapped taps, fillers and decaps, whose masters are the
platform's LVT cells. Their decap leakage filled the first batches, and they
are not counted by the routed check or written to the netlist, so they were
taken out before run vt-1.

Results
-------

Lines of the stage in run vt-1::

    vt recovery: before, SLVT 2930, LVT 7183, RVT 12550, leakage at the slow corner 0.2230 mW
    vt recovery: round 1, 9969 candidates over the setup aim, 9969 save leakage
    vt recovery: round 1, 3913 swapped, 2897 taken back
    vt recovery: after, SLVT 1175, LVT 6398, RVT 15090, leakage at the slow corner 0.1360 mW (39.0% less)
    vt recovery: after, setup 10.00 ps (slow), hold 9.91 ps (fast), 3919 cells changed

    vt recovery: before, SLVT 7886, LVT 10958, RVT 41247, leakage at the slow corner 1.2400 mW
    vt recovery: round 1, 17794 candidates over the setup aim, 17794 save leakage
    vt recovery: round 1, 11900 swapped, 3399 taken back
    vt recovery: 0 swaps taken back under mdet_top_shift.sdc
    vt recovery: after, SLVT 2277, LVT 8605, RVT 49209, leakage at the slow corner 0.9670 mW (22.0% less)
    vt recovery: after, setup 10.05 ps (slow), hold 11.56 ps (fast), 11909 cells changed

The tile's views change with its cells, so the top was rebuilt from its
floorplan on. Its cells before the stage are those of that rebuild (SLVT 7,886),
not route-14's (6,185). The top's leakage holds the five SRAMs, which the stage
cannot change.

Cells per flavour, as the routed check counts them:

===========  ==============  ==============  ==============  ==============
Level        Flavour         Route-14        vt-1, before    vt-1, after
                                             the stage       the stage
===========  ==============  ==============  ==============  ==============
Tile         SLVT            2,930 (12.9%)   2,930           1,175 (5.2%)
Tile         LVT             7,183           7,183           6,398
Tile         RVT             12,550          12,550          15,090
Top          SLVT            6,185 (10.0%)   7,886           2,277 (3.8%)
Top          LVT             not counted     10,958          8,605
Top          RVT             not counted     41,247          49,209
Whole block  SLVT            12.5%           not counted     5.0%
===========  ==============  ==============  ==============  ==============

Leakage from the corner reports (``make corner-reports``), in mW. The whole
block is sixteen tiles and the top:

===========  ======  ========  ======  ========  ======  ========
Level        SS      SS        TT      TT        FF      FF
             before  vt-1      before  vt-1      before  vt-1
===========  ======  ========  ======  ========  ======  ========
Tile         0.226   0.136     0.032   0.017     0.020   0.011
Top          1.130   0.969     0.711   0.685     0.686   0.670
Whole block  4.746   3.145     1.223   0.957     1.006   0.846
Change               -33.7%            -21.7%            -15.9%
===========  ======  ========  ======  ========  ======  ========

Slack in ps. The level rows are the flow's routed report of each level
(``make check-routed``), the flat rows ``make flat-timing``:

==========================  ======  ===========  ===========  =========
Check                       Mode    Route-14     vt-1         Target
==========================  ======  ===========  ===========  =========
Tile setup, SS              func    +11.5        +10.0        >= 0
Tile hold, SS / FF          func    +26.1 /      +26.0 /      >= 0
                                    +9.8         +9.9
Top setup, SS               func    +10.6        +10.1        >= 0
Top hold, SS / FF           func    +16.7 /      +29.3 /      >= 0
                                    +7.0         +11.6
Flat setup, SS / TT / FF    func    +7.6 /       -18.1 /      >= 0
                                    +81.3 /      +100.6 /
                                    +140.7       +132.4
Flat hold, SS / TT / FF     func    +23.6 /      +26.0 /      >= 0
                                    +16.0 /      +16.4 /
                                    +9.8         +9.9
Flat setup, SS / TT / FF    shift   +4,176.0 /   +4,179.8 /   >= 0
                                    +4,265.3 /   +4,260.2 /
                                    +4,311.5     +4,299.4
Flat hold, SS / TT / FF     shift   +26.0 /      +26.0 /      >= 0
                                    +16.0 /      +16.4 /
                                    +9.8         +9.9
Stall setup, SS             func    +91.9        +18.3        >= 0
Broadcast setup, SS         func    +55.8        +10.1        >= 0
Clock skew, SS / TT / FF    both    77.9 /       58.7 /       120
                                    55.2 /       49.0 /
                                    46.6         51.4
==========================  ======  ===========  ===========  =========

The routed check passed at both levels (SLVT 5.2% in the tile, 3.8% at the
top, 5.0% over the block, hold buffers 3.34% of the cell area).

What limited the swaps
----------------------

Most swaps that went back lay on paths that share cells. Each candidate is
priced against its own worst path, so a batch can spend the same slack twice,
and about four in ten of the first round's swaps went back. The top's swaps
stopped at about 18,000 candidates once the paths through the rest had no
more than 10 ps in hand. The clock network, the clock gates and the cells kept
from repair were never candidates.

Setup aim
---------

Run vt-2 took both levels of the release-1.1 tree through the stage with the
routed repair's aim of 10 ps. The whole block's leakage at SS fell from 4.746
to 3.516 mW (corner reports: tile 0.161 mW, top 0.940 mW), 25.9% less. Flat
timing at SS passed (setup +5.2 ps, hold +27.1 ps), but the stall and
broadcast paths fell from +107.0 and +93.3 ps before the stage to +11.4 and
+17.4 ps, since each level spends its own share down to the aim. Sign-off of
the top (``--only slack,electrical``) read +0.6 ps of setup at SS on the stall
path into ``g_tile[7]`` and +4.7 ps on a broadcast path, where the flow read
10 ps: the gap of ``runs/flow-signoff-gap.rst``.

A setup aim of 15 ps for every cell was tried next. The tile's paths mostly
end between 10 and 20 ps after its repair, so the tile's leakage fell by 6.8%
only, and the block would have missed its aim of 20%. The aim is therefore
10 ps again, and at the top the cells on the paths into and out of the tiles
keep their flavour (11,172 cells on route-15, the registers at either end and
the clock network among them): the top's own share of those paths then stays
as the repair left it. On route-15 the stage took the tile's leakage at SS
from 0.235 to 0.168 mW (28.5% less) and the top's from 1.140 to 0.989 mW
(13.2%, with the SRAMs), and the whole block's to 3.68 mW, 22.5% under
release 1.0. Flat stall and broadcast setup at SS stayed at +110.6 and
+107.2 ps (``runs/route-15.rst``).

Port paths at the top
---------------------

Flat timing of route-15 read -16.2 ps of setup at SS on the paths from
``llr_ready`` into the LLR buffer's clock gates, where the top's sign-off read
+10.2 ps: the stage had spent them to its aim, and flat timing counts the port
budgets from the register nearest the mean arrival over both levels'
registers, which the tiles' registers set, rather than from the top's own. At
the top the cells after the data inputs and before the outputs (clocks and
scan ports aside) now keep their flavour as well (commit ``5582ae7``): 2,529
more cells on route-16, beside the 11,736 on the paths into and out of the
tiles. On route-16 the stage took the tile's leakage at SS from 0.245 to
0.144 mW (41.2% less, with the tile's tree from the builder's own buffers)
and the top's from 1.260 to 1.030 mW (18.3%, with the SRAMs), as the flow's log gives
them (``route-16.rst``). Route-16's top then missed sign-off's setup by
5.3 ps, so the top's aim is now 20 ps, the routed repair's aim there
(``ROUTED_SETUP_MARGIN``, commit ``ddb2558``). On route-17 the stage took the
top's leakage at SS from 1.26 to 1.05 mW (16.7% less, with the SRAMs), and
the whole block's to 3.39 mW, 28.7% under release 1.0 (``route-17.rst``).

Flat timing of vt-1
-------------------

Flat timing of the mission mode at SS reads -18.1 ps of setup and a TNS of
-1,349.7 ps, where each level holds 10 ps on its own. The failing paths are
not traced. A second session of the same script, on the same files, listed no
path under 0 ps with ``find_timing_paths`` and gave +34.2 ps as the worst
``clk_core`` endpoint (``u_llr_buffer.head_valid``), against the -18.1 ps of
``worst_slack``. Route-14 showed the same kind of gap (+7.6 ps from
``worst_slack``, +49.98 ps as the worst listed endpoint, inside a tile). The
stall and broadcast paths kept +18.3 and +10.1 ps. Until the failing
endpoints are found, the likely fix is to keep the cells on the tile's port
paths out of the stage, or to give them a larger aim.

Not checked
-----------

No sign-off run was made on vt-1. Flat timing already fails, and the time set
for the work had run out, so setup and hold of sign-off per corner and mode
are not known for vt-1. The flat figures above are the flow's. The
tile's shift mode was not timed by the stage itself, only its hold through the
flow constraints with ``scan_en`` free, and by flat timing. Setup and hold at
TT were not checked by the stage, only by flat timing. Slew, load and fanout
were held to the library limits, not to the 5% margins of the repair. The
footprint check was seen to fail on a copy of the LVT cell library with one
pin rectangle of ``INVx1_ASAP7_75t_L`` moved by 9 nm, and to pass on the
platform's own, in a session outside the flow. The stage is not a
prerequisite of the routed stage in the make include, so a change to it alone
did not redo the routed stage. It is one now.
