Flat timing on sign-off's extraction, release 1.2
=================================================

Flat timing times the routed top with its sixteen tiles in one OpenSTA
session for each mode and corner. It reads the top's and the tile's final
netlists (``6_final.v``), the top's SPEF, and the tile's SPEF once for each
tile instance with ``read_spef -path``, and it is the only check of the paths
between the levels. Up to release 1.1 it read the router's parasitics
(``6_final.spef`` of each level). It now reads by default the extraction of
each level's whole sign-off run of the same build
(``build/signoff/mdet_LEVEL/parasitics/SS.spef``, ``TT.spef`` and
``FF.spef``), which is what sign-off times each level with. The router's
parasitics remain available with ``make flat-timing FLAT_PARASITICS=flow``.
The reports go to ``build/flat/signoff/`` and ``build/flat/flow/``.

This record times route-17 (commit ``ddb2558``, release 1.1) on both.

Inputs and checks
-----------------

Sign-off extracts each level once, with ``rcx_patterns.rules`` and the
platform's via resistances, and writes the same file under the three corner
names. On route-17 the three files of a level are equal byte for byte, and
the router's SPEF is also one file for every corner, so only the libraries
change with the corner.

Sign-off's files are not prerequisites of the flat rule, so make never starts
a sign-off run for them. A session fails, with a line that starts with
``FLAT FAIL``, on any of these:

* a mode other than func and shift, a corner other than SS, TT and FF, or a
  value of ``FLAT_PARASITICS`` other than ``signoff`` and ``flow``;
* a netlist, SPEF or constraints file that is missing or empty;
* a sign-off SPEF older than the netlist that it is read with, as after a
  level is routed again without a new sign-off run;
* a SPEF whose ``*DESIGN`` is not the level that it is read for;
* any warning or error of the SPEF reader, which reports a net, instance or
  pin that the netlist lacks and then times that net without wires;
* a net with a load but no parasitics, or with part of its loads outside its
  parasitic network;
* a figure for which no path is timed;
* as before, a skew over 120 ps at any corner, and at SS a mean arrival of
  the top's registers over 400 ps or a spread with the derates over 120 ps.

Drivers without a load have no wires and pass. Sign-off's extraction leaves
653 of them without parasitics: 28 in each tile (adder sum and carry outputs
that nothing reads, spare tie outputs), 83 unused SRAM data outputs, 117
other unread outputs of the top and five unused input ports. The router's
SPEF holds those five ports, so it leaves 648. Every session on both
extractions read its SPEF files without a warning.

Each check below was seen to fail on route-17's files in the func mode:

===========================================  ==========================================================
Bad input                                    Line
===========================================  ==========================================================
``FF.spef`` of the top removed (make)        ``FLAT FAIL func fast: no parasitics``
                                             ``build/signoff/mdet_top/parasitics/FF.spef``
Top's ``SS.spef`` dated before its netlist   ``FLAT FAIL func slow: build/signoff/mdet_top/parasitics/SS.spef``
(make)                                       ``is older than build/top/results/asap7/mdet_top/base/6_final.v``
``FLAT_PARASITICS=router`` (make)            ``FLAT FAIL func slow: FLAT_PARASITICS is signoff or flow, not router``
Corner ``worst``                             ``FLAT FAIL func worst: no such mode or corner``
Top's SPEF path naming no file               ``FLAT FAIL func slow: no file .../mdet_top/parasitics/XX.spef``
Tile's SPEF given as the top's               ``FLAT FAIL func slow: .../mdet_tile/parasitics/SS.spef holds the``
                                             ``parasitics of mdet_tile, not mdet_top``
Top's SPEF, its ``*DESIGN`` changed to       ``FLAT FAIL func slow: 500264 warnings and errors reading``
``mdet_tile``, given as the tile's           ``.../top_as_tile.spef -path g_tile[0].u_tile``
Tile's SPEF with net ``_00002_`` renamed     ``FLAT FAIL func slow: 9 warnings and errors reading``
                                             ``.../tile_renamed_net.spef -path g_tile[0].u_tile``
Tile's SPEF without the net of               ``FLAT FAIL func slow: 16 driven nets without parasitics``
``u_minima.group[0][2]``
===========================================  ==========================================================

Results
-------

Worst slack and clock arrivals in ps, sign-off's extraction beside the
router's. The router's column equals the flat figures of
``route-17.rst`` to the last digit.

========================  ===========  ===========  ===========  ===========  ===========  ===========
func mode (ps)            SS sign-off  SS router    TT sign-off  TT router    FF sign-off  FF router
========================  ===========  ===========  ===========  ===========  ===========  ===========
Setup, worst              +3.6         +8.5         +79.2        +80.6        +127.1       +128.6
Setup, between registers  +3.6         +10.1        +206.7       +215.1       +283.1       +283.2
Setup, from input ports   +7.8         +8.5         +79.2        +80.6        +127.1       +128.6
Setup, to output ports    +90.4        +87.7        +159.9       +157.8       +191.4       +190.2
Hold, worst               +26.1        +26.2        +15.4        +15.6        +9.6         +10.0
Stall setup               +60.6        +63.7        +237.0       +243.6       +335.3       +342.6
Stall hold                +248.8       +253.0       +173.3       +176.8       +131.3       +133.9
Broadcast setup           +72.3        +70.7        +276.2       +275.8       +383.7       +381.4
Broadcast hold            +132.9       +135.2       +86.3        +87.5        +59.2        +59.3
Top registers, mean       361.6        358.9        279.1        276.4        232.6        230.0
Tile registers, mean      356.2        354.5        273.4        271.5        225.9        224.1
SRAM clock pins, mean     371.8        367.9        287.9        284.2        240.4        237.0
Skew                      70.7         69.3         58.3         57.9         50.8         50.3
Spread with the derates   106.3        104.8        85.6         85.0         73.3         72.7
========================  ===========  ===========  ===========  ===========  ===========  ===========

========================  ===========  ===========  ===========  ===========  ===========  ===========
shift mode (ps)           SS sign-off  SS router    TT sign-off  TT router    FF sign-off  FF router
========================  ===========  ===========  ===========  ===========  ===========  ===========
Setup, worst              +4,190.6     +4,193.5     +4,262.6     +4,265.5     +4,303.5     +4,306.1
Setup, between registers  +9,262.8     +9,269.4     +9,466.0     +9,474.4     +9,542.4     +9,542.4
Setup, from input ports   +4,190.6     +4,193.5     +4,262.6     +4,265.5     +4,303.5     +4,306.1
Setup, to output ports    +4,242.1     +4,237.2     +4,311.0     +4,307.4     +4,349.6     +4,347.3
Hold, worst               +26.1        +26.2        +15.4        +15.6        +9.6         +10.0
Stall setup               +9,319.9     +9,322.9     +9,496.2     +9,502.9     +9,594.6     +9,601.9
Stall hold                +248.8       +253.0       +173.3       +176.8       +131.3       +133.9
Broadcast setup           +9,331.6     +9,330.0     +9,535.4     +9,535.1     +9,643.0     +9,640.6
Broadcast hold            +132.9       +135.2       +86.3        +87.5        +59.2        +59.3
Top registers, mean       361.6        358.9        279.1        276.4        232.6        230.0
Tile registers, mean      356.2        354.5        273.4        271.5        225.9        224.1
SRAM clock pins, mean     371.8        367.9        287.9        284.2        240.4        237.0
Skew                      70.7         69.3         58.3         57.9         50.8         50.3
Spread with the derates   106.3        104.8        85.6         85.0         73.3         72.7
========================  ===========  ===========  ===========  ===========  ===========  ===========

Nothing is negative. On sign-off's extraction the worst setup at SS falls
from +8.5 to +3.6 ps, the stall's setup by 3.1 to 7.3 ps and the paths
between registers at TT by 8.4 ps, and the mean clock arrivals of the
registers and SRAMs come 1.7 to 3.9 ps later, because sign-off's SPEF holds
more capacitance on the top's long nets than the router's
(``flow-signoff-gap.rst``). The broadcast word gains up to 2.3 ps of setup,
hold moves by at most 4.2 ps and the skew by 1.4 ps.

Paths near the limit
--------------------

The figures under 10 ps are these three:

* Setup at SS, func, +3.6 ps: the scan chain's link from the top's
  ``u_front_end.y_q[5][47]`` into tile 15 (``scan_in[1]``, through the tile's
  hold buffers ``hold3505`` and ``hold3506`` and ``input307``) to
  ``g_tile[15].u_tile/input_word[170]`` at ``SI``. The mission mode times it
  with ``scan_en`` at 0, because the library's setup check at ``SI`` has a
  form without a condition. With the derates, the launching register is
  clocked at 385.1 ps, behind clock gate
  ``u_front_end.u_span_gate.u_icg_group54`` and its ``BUFx24``, and the
  capturing register of tile 15 at 340.2 ps. The data path takes 644 ps:
  107 ps from the clock to ``QN``, 393 ps in eight inverters of the repair
  across the top and 145 ps in the tile's three buffers and their wires. The
  top's sign-off reads the same path at +3.9 ps at the tile pin, its worst.
  On the router's SPEF the worst path between registers is +10.1 ps (tile 4,
  ``input_word[111]`` to ``s1_center_image_im[0][16]``), so this link reads
  at least 6.5 ps better there.
* Setup at SS, func, +7.8 ps from an input port: ``llr_ready`` to the enable
  of the clock gate of LLR output queue entry 1
  (``u_llr_buffer.g_entry[1].u_entry_gate.u_icg``). Its 408 ps input delay
  counts from the register nearest the session's mean arrival, here the tile
  register ``g_tile[0].u_tile/pipe_label[2][10]`` at 402.6 ps with the late
  derate, while the gate, which is clocked ahead of its registers, sees its
  clock at 274.5 ps with the early derate, and its setup takes 47.8 ps. The
  top's sign-off counts the budget from a register of the top and reads the
  same path at +20.9 ps at SS and +95.4 ps at TT, where it is its worst.
  The 13 ps at SS and 16 ps at TT that flat timing takes off come from that
  reference register (the script's comment on port paths), not from the
  parasitics, since the router's SPEF gives +8.5 ps at SS. The path is set by
  the port budget, as noted for the ``llr_ready`` paths in
  ``flow-signoff-gap.rst``.
* Hold at FF, both modes, +9.6 ps: the tile's own scan link from
  ``g_tile[15].u_tile/s1_center_image_re[0][11]`` to ``[0][12]`` at ``SI``, a
  direct ``QN`` to ``SI`` connection between two registers on one leaf of one
  gated clock, so the 25.9 ps from clock to output is the whole data path.
  The tile's sign-off gives +9.6 ps at FF on the same path, under the repair's
  aim of 10 ps (``flow/tile/config.mk``).

None of them is new. The first and the last are the worst paths of the
top's and the tile's sign-off, within 0.4 ps, and the second is the top's
worst at TT and FF, read lower here by the choice of reference register.

Commands
--------

The twelve sessions were run one at a time on the read-only route-17 build,
with the script and constraints of this checkout, as the flat rule runs them.
For each mode (``func``, ``shift``) and corner (``slow``, ``typical``,
``fast``, with ``NAME`` the SPEF's corner name SS, TT or FF)::

    B=/var/cache/mdet/release11d/build
    PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLAT_MODE=MODE FLAT_CORNER=CORNER \
    FLAT_PARASITICS=signoff FLAT_REPORT=build/flat/signoff/MODE_CORNER.txt \
    MODE_SDC_FILE=flow/constraints/mdet_top_MODE.sdc \
    TOP_NETLIST=$B/top/results/asap7/mdet_top/base/6_final.v \
    TOP_SPEF=$B/signoff/mdet_top/parasitics/NAME.spef \
    TILE_NETLIST=$B/tile/results/asap7/mdet_tile/base/6_final.v \
    TILE_SPEF=$B/signoff/mdet_tile/parasitics/NAME.spef \
    sta -no_init -no_splash -exit -threads 3 flow/scripts/flat_timing.tcl \
        > build/flat/signoff/MODE_CORNER.log 2>&1

and the same with ``FLAT_PARASITICS=flow``, ``build/flat/flow/`` and the
``6_final.spef`` of each level. In a build of this checkout the same sessions
are ``make flat-timing`` and ``make flat-timing FLAT_PARASITICS=flow``
(``FLAT_THREADS`` sets the thread count, 4 by default). The make lines of
the table above ran in this checkout with the route-17 files linked into its
``build/``, the final databases held by ``make -o``.

A session took 5.7 to 7.7 minutes on three threads (the first on two), with
a peak of 8.4 to 8.5 GB on the router's parasitics and 9.0 to 9.1 GB on
sign-off's, reached at the end, where the skew is measured with the derates
set to 1. Two sessions side by side reached 14.9 GB, so they were run one at
a time.

Not checked
-----------

Sign-off's runs were not made again. The extraction is the one that the
route-17 whole runs wrote, and the check of its age only compares file dates.
Flat timing reads the platform's sequential libraries, not sign-off's copy
without the clock gates' ``when`` conditions, which moved setup by under 0.01
ps on route-13 (``flow-signoff-gap.rst``). The endpoint summary at the end of
each log is printed after the derates are set to 1 and does not give the
derated slack. The figures and the full worst paths above it do. The flat rule
itself ran only on the failing inputs, since the twelve sessions ran the
script directly. The checks for a figure without a timed path and for a net
with part of its loads outside its parasitics were not seen to fail, because
no input was made for them. The path of the setup figure at SS on the router's
extraction was not timed on sign-off's, and the scan link was not timed on the
router's.
