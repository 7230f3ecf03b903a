Route-18, release 1.2
=====================

Route-18 is the layout of commit ``cbe3148``, the first candidate for
release 1.2; it is not released (below). Against
route-17 (``route-17.rst``, release 1.1) the RTL, the outlines, the pins and
the keep-out are unchanged, and the flow has:

* the steps after the routed repair (the clock gates' enables, the threshold
  recovery), the routed report and ``6_final.spef`` on OpenROAD's extraction
  of the routes, which equals sign-off's, with endpoints under the aims sped
  up before the recovery, and the top's setup aim back at 10 ps
  (``flow-signoff-gap-1.2.rst``);
* the views written with the router's joint-input term off, and each clock
  pin's minimum period taken from the level's own least period;
* spare cells at both levels (``spare-cells.rst``);
* the top's tree from ``BUFx12f`` and smaller LVT buffers with ``BUFx6f`` at
  each gated net's root (``clock-tree-1.2.rst``);
* flat timing on sign-off's extraction (``flat-timing-1.2.rst``).

It was built by the one target ``make signoff`` in a fresh clone of that
commit with ``build/`` empty. The target ran its steps side by side in 4
slots of make, each once the steps whose files it reads had ended, with the
router at 8 threads, each sign-off run at 4 checks at once and the flat
sessions two at a time.

The first run of the target built both levels from the RTL to GDS with their
views and hand-off files, and every step passed but three: its whole top run
was ended by the kernel's out-of-memory killer at 16 GB, in its DRC check,
while two further sign-off runs of the same build (the tile's release-bar
run and the top's record run, below) ran beside it. Flat timing and the power
by group, which read that run's files, then failed and were stopped. The
target was run a second time on the same clone and build. Beside it ran the
top's release-bar run, started once the target's tile run had ended, and for
ten minutes flat timing on the router's parasitics, which was stopped to
leave memory to the two top runs and run again after them. The second run's
build steps found every stage up to date, and its sign-off runs, flat timing
and checks ran again in full. The
figures below come from that second run.

A first build of commit ``d0d573d`` (the same flow but for the views) had the
same tile and top layouts, GDS for GDS. Its top failed sign-off's slack on
the minimum period of the tile's clock pins, by 9.0 ps at SS: the tile's
view gave 749.71 ps, where the tile's own timing gives 730.72 ps. The
router's joint-input term, still on when the views were written, accounted
for 9.6 ps, and the timing model's count of the derates on the clock path
that launch and capture share for the other 9.4 ps. That build was stopped,
and commits ``dd7290e`` and ``c3b0c84`` fixed the views.

Steps
-----

First run of the target (``build/signoff/steps/summary.txt``). The three
failed steps are the whole top run, ended by the out-of-memory killer, and
the two steps after it, which failed on its missing files and were then
stopped::

    PASS fourstate (1 s, from +0 s)
    PASS resets (11 s, from +0 s)
    PASS formal (17 s, from +1 s)
    PASS latency (55 s, from +0 s)
    PASS final-tile (668 s, from +0 s)
    PASS views-tile (9 s, from +668 s)
    PASS final-top (1769 s, from +677 s)
    PASS check-routed (0 s, from +2446 s)
    PASS check-floorplan (9 s, from +2446 s)
    PASS views-top (16 s, from +2446 s)
    PASS signoff-tile (1799 s, from +677 s), SIGNOFF PASS mdet_tile
    FAIL signoff-top (955 s, from +2476 s)
    FAIL flat-timing (215 s, from +3431 s)
    FAIL power-groups (215 s, from +3431 s)
    PASS handoff (2129 s, from +2462 s)
    PASS scan (103 s, from +4591 s)
    PASS corner-reports (223 s, from +4591 s)
    all steps in 4814 s, 4 slots

Second run of the target, on the same build, until it was stopped in the
whole top run's DRC check::

    PASS final-tile (0 s, from +0 s)
    PASS fourstate (1 s, from +0 s)
    PASS views-tile (1 s, from +1 s)
    PASS final-top (1 s, from +2 s)
    PASS resets (12 s, from +0 s)
    PASS check-floorplan (11 s, from +12 s)
    PASS check-routed (1 s, from +23 s)
    PASS views-top (1 s, from +24 s)
    PASS formal (26 s, from +0 s)
    PASS handoff (1 s, from +26 s)
    PASS corner-reports (1 s, from +27 s)
    PASS latency (106 s, from +0 s)
    PASS scan (107 s, from +28 s)
    PASS signoff-tile (2684 s, from +3 s), SIGNOFF PASS mdet_tile

The whole top run passed 25 checks in its first 3,944 s (lock, size, design,
placement, structure, crossings, grid, equiv, rtl, lvs, parasitics,
electrical, slack, corners, bench, power, coverage, exceptions, clocks,
constrained, sdc, macros, ir, routing, gatesim) and failed none. Its DRC
check had judged 94 of its 358 windows after about 80 minutes, four at a
time, and mutants had not ended, when the run was stopped: at that rate the
deck alone takes about five hours on this machine.

Release-bar runs
----------------

The release-bar runs (``signoff run signoff/mdet_LEVEL.toml --release``,
each with its own ``--out``) compare their figures with the record in
``runs/signoff.csv``. The tile's release-bar run started after the first
target run's tile run had ended and read its record; the second target
run's tile run wrote the same 16 figures::

    SIGNOFF PASS mdet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's record was renewed by a run of the checks whose figures it holds
(``--only bench,design,size,routing,slack,constrained,exceptions,power
--record``, 8 checks passed, ``SIGNOFF PARTIAL``) on the same build. A
release-bar run of the top, started on that record beside the second target
run's whole top run, was ended by the out-of-memory killer at 17 GB after its
rtl check; its out-of-memory score had been raised so that it, not the
recording run, would be the one ended. No release-bar run of the top was
made after that, since flat timing showed route-18 unfit for release.

Flow against sign-off
---------------------

The routed report of each level equals sign-off's worst slack at every
corner (sign-off: the tile's whole recording run; the top's run of the
record's checks):

=====  =====================  =========================  =========================
Level  Figure                 Flow (``routed.txt``)      Sign-off
=====  =====================  =========================  =========================
tile   setup SS / TT / FF     +10.0 / +111.8 / +166.9    +10.0 / +111.8 / +166.9
tile   hold SS / FF           +27.7 / +9.0               +27.7 / +9.0
top    setup SS / TT / FF     +10.0 / +95.1 / +138.6     +10.0 / +95.1 / +138.6
top    hold SS / FF           +26.5 / +10.1              +26.5 / +10.1 (func);
                                                         shift FF +9.7
=====  =====================  =========================  =========================

The flow's report times the mission mode; sign-off's shift mode at FF gives
0.3 ps less hold at the top. The endpoints within 50 ps of their limits were
not compared one by one on route-18 (they were on route-17 with the fix in
place, ``flow-signoff-gap-1.2.rst``).

The threshold recovery took the tile from 21.8 to 10.0 ps of setup at SS
(leakage at SS 0.248 to 0.139 mW, SLVT cells 3,634 to 1,357) and the top
from 14.7 to 10.0 ps (1.18 to 1.01 mW with the SRAMs, SLVT 6,852 to 3,437).

Flat timing
-----------

``make flat-timing`` on sign-off's extraction of the second target run's
whole runs (the top's parasitics were written before that run was stopped),
worst slack and clock arrivals in ps:

=====================================  ==========  ==========  ==========
Figure (ps)                            SS          TT          FF
=====================================  ==========  ==========  ==========
func setup, worst                      +3.7        +93.8       +131.8
func setup between registers           +3.7        +198.8      +260.5
func setup from inputs / to outputs    +25.4 /     +93.8 /     +131.8 /
                                       +70.1       +147.9      +191.0
func hold, worst                       +26.5       +16.2       +10.0
stall setup / hold (func)              +84.0 /     +257.5 /    +354.2 /
                                       +278.6      +183.7      +132.8
broadcast setup / hold (func)          +76.6 /     +281.4 /    +381.5 /
                                       +177.2      +106.4      +62.7
shift setup, worst                     +4,191.1    +4,266.0    +4,307.3
shift hold, worst                      +26.5       +16.2       +9.7
stall setup / hold (shift)             +9,343.3 /  +9,516.8 /  +9,613.5 /
                                       +278.6      +183.7      +132.8
broadcast setup / hold (shift)         +9,335.8 /  +9,540.7 /  +9,640.8 /
                                       +177.2      +106.4      +62.7
top registers, mean arrival            374.6       283.7       232.7
tile registers, earliest to latest     298.5 to    229.4 to    190.5 to
                                       378.5       296.5       249.2
tile registers, mean arrival           339.8       263.8       220.2
SRAM clock pins, mean arrival          387.5       295.3       243.2
``clk_cfg`` registers                  396.7 to    277.9 to    209.6 to
                                       408.7       286.0       216.0
skew over all, trees' own arrivals     99.3        72.5        58.8
spread with the derates                **134.1**   99.1        80.8
=====================================  ==========  ==========  ==========

Both modes give the same arrivals. The SS sessions of both modes end in
``FLAT FAIL`` on the spread, after writing every other figure to their logs;
the TT and FF sessions pass. Every session read its SPEF files without a
warning, and 3,808 drivers without a load (the spare cells' outputs among
them) have no wires.

The spread with the derates at SS, 134.1 ps, is over the 120 ps allowed, and
the session fails on it (``FLAT FAIL func slow: spread with the derates
134.08 ps over 120``). The skew of the trees' own arrivals, 99.3 ps, is within
it. Against release 1.1 the tiles' registers moved from 4.4 ps before the
top's to 34.8 ps before them at SS: the tile's insertion delay fell by
17.8 ps with the spare cells (``spare-cells.rst``), and the top's smaller
register tree (``clock-tree-1.2.rst``) took the top's registers from 358.9
to 374.6 ps, while the tiles' clock pins hang on the same tree of their own
(root and column ``BUFx24``, a ``BUFx16f`` under each tile) and the two
trunk stages at the registers' root, which set the lead of the tiles, were
chosen on route-17. ``flow/scripts/cts_repair.tcl`` computes the tile pins'
aim from the tile's insertion delay but only prints it; nothing in the flow
balances the tile pins against it.

Trial with one trunk stage
--------------------------

On route-18's build, the top was taken again from its tree stage with one
trunk stage at the registers' root instead of two (``CLOCK_TRUNK_STAGES=1``
on make's command line, nothing committed), to the final database, and timed
flat at SS in the func mode on the flow's parasitics, which are OpenROAD's
extraction with sign-off's rules (``make flat-timing
FLAT_PARASITICS=flow``). No sign-off run was made on it.

===================================  ==========  ==========
Figure, func, SS                     Route-18    One stage
===================================  ==========  ==========
top registers, mean arrival (ps)     374.6       349.9
tile registers, mean arrival (ps)    339.8       338.7
SRAM clock pins, mean arrival (ps)   387.5       362.5
skew over all (ps)                   99.3        79.7
spread with the derates (ps)         134.1       113.5
setup between registers (ps)         +3.7        +4.2
setup from inputs (ps)               +25.4       **-3.5**
stall / broadcast setup (ps)         +84.0 /     +82.4 /
                                     +76.6       +97.1
hold, worst (ps)                     +26.5       +27.7
top's routed report: setup, hold     +10.0,      +9.9,
SS / FF (ps)                         +26.5 /     +33.4 /
                                     +10.1       +10.3
top's hold buffers                   5,503       4,802
                                     (5.43%)     (4.62%)
top's SLVT cells                     3,437       2,960
===================================  ==========  ==========

One stage brings the spread under 120 ps with 6.5 ps to spare and takes 701
hold buffers off the top, but flat timing then misses setup by 3.5 ps
(TNS -7.0 ps) from the input ``llr_ready`` to the LLR buffer's entry
registers, a path that the top alone meets, since its port budgets count
from its registers' mean arrival. That path and the tile pins' balance are
the next build's work; the stage count is not yet changed in the flow.

Power
-----

``make power-groups`` on the top's run of the record's checks, with the
tile's whole run, at TT on the workload: 274.82 mW in all, the 16 tiles
193.44 mW (12.09 each), the five SRAMs 39.86 mW (estimate), the top's own
cells 41.52 mW, of which its clock tree buffers and inverters 10.24 mW
(13.2 mW in release 1.1), its clock gates 0.91 mW and its registers
18.02 mW. Leakage of the whole block at SS 3.249 mW (release 1.1: 3.39),
of which the spare cells 0.0042 mW. The first run of the power report on
route-18 failed: it took the spare flip-flops' clock pins, tied low by their
sets' tie cells, for clock pins on a net that no clock port drives. The
report now counts them apart, in a group of their own.

Not checked
-----------

* The top's whole run (DRC, mutants and the record) and the top's
  release-bar run did not end on route-18.
* No functional ECO was made with the spare cells.
* The hold buffers at the top rose from 4,502 (route-17) to 5,503; the cause
  was not traced.
* The DRC deck ran on the sampled windows that sign-off draws, not on the
  whole die.
* The SRAM figures rest on their typical-only views.
