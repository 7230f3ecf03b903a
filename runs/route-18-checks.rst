Route-18 under the stricter checks
==================================

Route-18 is still the layout that main builds: the flow has not changed since
commit ``cbe3148`` (``route-18.rst``). Two checks that its record relied on
were weaker than the README said, and both were made stricter at commit
``45ab614``:

* flat timing judged only the skew, the top's mean arrival and the spread
  with the derates, so a negative setup or hold figure passed (the trial with
  one trunk stage in ``route-18.rst`` missed setup from ``llr_ready`` by
  3.5 ps and its session ended in success). The sessions now write their
  figures, and ``scripts/check_flat.py`` judges every setup and hold figure
  of the six sessions, with a miss passing only under its row in
  ``signoff/pending`` (``doc/verification.rst``, section Flat timing);
* the top's sign-off configuration listed all of LLR formation
  (``u_llr_form.*``, about 763 register bits) under ``[[retimed]]``, where its
  reason named only the magnitude register, so sign-off's RTL check proved
  none of its subtraction, rounding, saturation and packing, nor the LLR
  buffer's write enable.

Both levels were built again from an empty ``build/`` on this machine from
the flow of that commit (``make views-top``, then ``make signoff-tile``,
``make signoff-top`` and ``make flat-timing``), and the figures below come
from those runs.

Build
-----

The build took 19 minutes to the tile's views (synthesis of both levels
included) and 49 more to the top's, with the router at 8 threads. It gave
route-18's layout figure for figure: the tile 22,139 cells, 3,256.7 um2,
setup +10.0 ps at SS, hold +27.7 / +9.0 ps at SS / FF; the top 61,592 cells,
setup +10.0 ps, hold +26.5 / +10.1 ps, 5,503 hold buffers (5.43% of its cell
area), SLVT 5.6%, spare cells as in ``spare-cells.rst`` (``make
check-floorplan check-routed``, both passed with nothing open).

RTL check of LLR formation
--------------------------

With ``[[retimed]]`` narrowed to ``u_llr_form.magnitude*``, a run of sign-off's
RTL check alone (``--only rtl``, own ``--out``) failed::

    FAIL  rtl          5 of 6 items passed, 1156 s
            fail registers: 144 of 10445 registers' next states differ from the RTL: u_llr_form.delta_negative[0], ...
            note: 96 registers of the RTL have no partner: u_llr_form.magnitude[94], ...
            note: 96 registers of the final netlist have no partner: u_llr_form.magnitude[0][0], ...

The 144 are the 24 bits of ``delta_negative`` and the 120 LLR bits of the
packed word, which the magnitudes feed. ``delta_negative`` and
``round_negative`` are one-bit arrays of 24 entries. The check reads the RTL
through its own front end, which turns such an array into a 24-bit vector;
reading ``mdet_llr_form`` with the same reading steps and following each bit's
input cone showed that bit k of ``delta_negative`` is computed from the
metrics of entry 23 - k, while synthesis names entry n ``delta_negative[n]``.
The check therefore pairs entry n with entry 23 - n. Two further runs of the
check alone, each with its own copy of the configuration:

=====================================================  =====================================
``[[retimed]]``                                        RTL check
=====================================================  =====================================
``magnitude``                                          FAIL, 144 registers (1,156 s)
``magnitude``, ``delta_negative``                      FAIL, 120 registers: the 24 of
                                                       ``round_negative``, whose next states
                                                       are the crossed ``delta_negative``,
                                                       and 96 word bits (1,500 s)
``magnitude``, ``delta_negative``, ``round_negative``  PASS (203 s)
=====================================================  =====================================

The configuration now lists the three, each with its own reason. With them
the check reports 10,541 of 10,541 registers' next states, 172 of 172 outputs
and 5,285 of 5,285 macro inputs proved equal to the RTL, with no point left
unproved (its ``points.txt`` is empty), so LLR formation's arithmetic and the
LLR buffer's write enable are now in the check. The equivalence proof of the
synthesized netlist against the RTL (``make equiv-top``), which pairs
registers by function, covers the three listed arrays as well.

Sign-off runs
-------------

The tile's whole run (``make signoff-tile``, 4 checks at once, 2,600 s beside
the top's build)::

    SIGNOFF PASS mdet_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with figures equal to route-18's: setup +10.0 ps, hold +9.0 ps, power
12.09 mW, cell area 3,256.7 um2.

A first whole run of the top, still with ``magnitude`` alone listed, was
stopped once the RTL check alone had failed. The whole run of the committed
configuration (``make signoff-top SIGNOFF_CHECKS=10``)::

    PASS  rtl          6 of 6 items passed, 737 s
    PASS  lvs          7 of 7 items passed, 1471 s
    PASS  drc          3 of 3 items passed, 4612 s
    ...
    figures: ... power_mw=274.82 period_ns=0.74074 setup_slack_ns=0.010006 hold_slack_ns=0.009742 timed_endpoints=51826 exceptions=10 excepted_endpoints=16 ...
    SIGNOFF PASS mdet_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its slack equals route-18's: setup +10.0 / +95.1 / +138.6 ps and hold
+26.5 / +17.4 / +10.1 ps at SS / TT / FF in the func mode, shift setup
+4,181.0 / +4,262.4 / +4,305.8 ps and hold +9.7 ps at FF; power at TT on the
workload 274.82 mW. The RTL check reports 10,541 of 10,541 registers' next
states proved. The DRC check, the last to end, passed at 4,612 s, on 358 of the
die's 1,786 windows, with ten checks at once. Both whole runs wrote their
figures to ``runs/signoff.csv``; that file was set back to release 1.1's
record, which it keeps, since route-18 is not released.

Flat timing
-----------

``make flat-timing`` on the extraction of these whole runs, one session at a
time at 4 threads, about 14 minutes a session beside the top's run. The
figures equal route-18's at every corner and mode; the verdict::

    PASS flat func slow setup, worst: +3.7 ps, limit >= 0
    PASS flat func slow setup from inputs: +25.4 ps, limit >= 0
    PASS flat func slow stall setup: +84.0 ps, limit >= 0
    PASS flat func slow broadcast setup: +76.6 ps, limit >= 0
    PASS flat func slow hold, worst: +26.5 ps, limit >= 0
    PASS flat func slow top registers' mean arrival: 374.6 ps, limit <= 400
    OPEN flat func slow spread with the derates: 134.1 ps, limit <= 120 (listed in signoff/pending as flat/*/slow/derated_spread_ps)
    ...
    PASS flat shift fast hold, worst: +9.7 ps, limit >= 0
    OPEN flat shift slow spread with the derates: 134.1 ps, limit <= 120 (listed in signoff/pending as flat/*/slow/derated_spread_ps)
    ...
    flat timing: 0 failed

Of its 76 figures, 74 pass and 2 are open. The worst are setup +3.7 ps
(func, SS, between registers), hold +9.7 ps (shift, FF), stall setup
+84.0 ps and broadcast setup +76.6 ps (func, SS), stall hold +132.8 ps and
broadcast hold +62.7 ps (FF); the skew of the trees' own arrivals is 99.3 /
72.5 / 58.8 ps at SS / TT / FF, and the top's registers' mean arrival at SS
374.6 ps.

The spread with the derates at SS, 134.08 ps in both modes, is the one miss,
and it passes as ``OPEN`` under the row ``flat/*/slow/derated_spread_ps`` of
``signoff/pending``. Every setup and hold figure, overall, between registers,
at the ports, and of the stall and broadcast paths, is met in both modes at
SS, TT and FF, with TNS 0.
