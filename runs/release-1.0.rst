Release 1.0
===========

Release 1.0 is route-14 at commit ``d1347d5``. It was made by one
``make signoff`` in a fresh clone of that commit with ``build/`` empty. Both
levels were built to GDS with their views and hand-off files, the whole
sign-off runs of the tile and the top were made with ``--record``, and then
flat timing, the corner reports and the project's own checks. The figures of
the README come from this run.

A first try ran ``make signoff SIGNOFF_RELEASE=1``, which then passed
``--record`` and ``--release`` together. The command refused it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its main figures with ``runs/signoff.csv`` within 2%,
so the record must come from an earlier run. ``SIGNOFF_RELEASE=1`` now makes
the whole runs release runs that write no record, and the release run above
is the recording one.

Steps
-----

The summary of ``make signoff`` (``build/signoff/steps/summary.txt``):

::

    PASS final-tile (95 s)
    PASS views-tile (9 s)
    PASS final-top (225 s)
    PASS views-top (21 s)
    PASS handoff (1404 s)
    PASS signoff-tile (1264 s), SIGNOFF PASS mdet_tile
    PASS signoff-top (5519 s), SIGNOFF PASS mdet_top
    PASS flat-timing (1 s)
    PASS corner-reports (0 s)
    PASS check-floorplan (7 s)
    PASS check-routed (1 s)
    PASS scan (84 s)
    PASS latency (43 s)
    PASS fourstate (1 s)
    PASS resets (8 s)
    PASS formal (7 s)

The steps ``flat-timing`` and ``corner-reports`` read as done at once,
because a second ``make`` in the same clone and build had already made them
while the top's whole run went on (``make -j2 flat-timing corner-reports
check-floorplan check-routed scan latency fourstate resets formal``, all
passing). The checks after them ran again. The DRC deck at the top took most
of the run of 2 h 25 min (1 h 32 min on 358 windows).

Sign-off verdicts::

    SIGNOFF PASS mdet_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mdet_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against the README
------------------

Every figure of the README's table was taken from this run, or from flat
timing, the corner reports and the routed check made in it. The layouts of
both levels are the same, byte for byte, as those of the working build in
which route-14 was first made and of the CI clone of commit ``6e52298``, and
flat timing and the corner reports gave the same files in both builds. The
tile's whole run gave the same figures as its earlier run ``tile-whole-2``,
so ``runs/signoff.csv`` kept its tile rows, and the top's rows are this run's.

===========================  ==============================  ==============
Figure                       Release run                     README
===========================  ==============================  ==============
Top setup, func SS / FF      +10.6 / +144.9 ps               same
Top hold, SS / FF            +20.6 / +8.0 ps                 same
Tile setup, func SS / FF     +19.6 / +173.4 ps               same
Tile hold, SS / FF           +25.2 / +9.5 ps                 same
Top static drop, VDD         2.22%                           same
Power at TT                  277.0 mW                        same
Mutants, top                 100%, 95%                       same
Skew across both levels, SS  77.9 ps                         same
===========================  ==============================  ==============

Release bars
------------

``signoff run signoff/mdet_tile.toml --release`` ran on the working build,
whose tile GDS equals the release's, once the tile's record was committed, and
ended in ``SIGNOFF PASS`` with 28 checks passed, the record check among them.
The top's release-bar run was not made: it needs the top's record, which only
this run wrote, and a second whole run of the top takes over 90 minutes on
this machine.
