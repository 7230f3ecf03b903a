Top closure after the first routing
===================================

The first routed top (``top-route.rst``, route-1) missed setup on the stall
to the far tiles, carried 22,217 buffers that repair had put on the nets over
the tiles, clocked the SRAMs last and left the ``clk_cfg`` tree 400 ps ahead of
the ``clk_core`` registers that it exchanges data with. Each run below adds
one fix to the one before and was taken to GDS. Slack and hold are the flow's
own figures from ``routed.txt`` (extracted, slow and fast corners), and
sign-off's where a line says so.

Route-3: stall register per tile column
---------------------------------------

Sign-off of route-1 read::

    fail setup/func/SS: -0.055748 ns (at least 0), u_llr_buffer.stall_full$_DFF_P_/QN
    to g_tile[15].u_tile/stall

The tiles' stall pins took the OR of the two stall registers, one of which
stands at the LLR buffer by the east edge. Each tile column now takes
``stall_column``, a register loaded with the OR of both causes' next values,
so it equals the stall in every cycle (RTL commit ``e193b6a``). The worst tile
stall pin then met by +68.1 ps at the slow corner, and the broadcast pins by
+27.2 ps. The worst path moved to the register file's reads of the core
counters across the unbalanced ``clk_cfg`` tree (-45.3 ps).

Route-4: no crosstalk repair, SRAM clocks on the register tree
--------------------------------------------------------------

Repair on the global routes reported::

    [INFO RSZ-9972] Found 23490 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 21170 buffers in 19329 nets.

These buffers guard the slew that switching neighbours could add on nets into
and over the tiles, which no limit of the specification asks for. The layout
tool's own setting that ends them is set before each repair (``tools/README.rst``),
and repair on the global routes then inserted 87 buffers. The SRAMs' clock pins
are taken off the tree before it is built and joined to the nearest register
leaf without a clock gate above it, 5 to 48 um from its driver.

Route-5: ``clk_cfg`` balanced to ``clk_core``
---------------------------------------------

The tree builder gave ``clk_cfg`` a latency of 121 ps against about 600 ps for
the 102 ``clk_core`` registers that exchange data with the register file,
which cost -45 ps of setup on its reads. Buffers at the ``clk_cfg`` root now
delay its tree until its registers are clocked with those registers on average
(14 buffers, 608.6 ps against 597.5 ps on estimated wires). The flow's slack
rose to -6.9 ps. Sign-off (``--only slack,electrical``) read::

    fail setup/func/SS: -0.009548 ns (at least 0), llr_ready to
    u_llr_buffer.g_entry[1].u_entry_gate.u_icg/ENA; 3 of 25328 endpoints miss
    fail hold/func/SS: -0.003873 ns, u_llr_buffer.word_count[31]$_DFF_P_/QN to u_regfile.r_data[31]
    fail hold/shift/SS: -0.037396 ns, scan_in[32] to u_regfile.held_address[4]$_DFFE_PP_/SI
    fail port_buffers: 66 ports meet logic with no buffer or pad between: scan_in[0], ...

The slew and load misses of route-1 were gone. The first whole sign-off run of
this flow, ``whole-1``, was made on route-5 (commit ``5706779``).

Route-6: buffers at the scan ports, shift-mode hold repair
----------------------------------------------------------

The scan ports' AND gates are added with the chains, after the flow has put
its buffers on the ports, so each scan port now gets a buffer of its own
between the port and its gate. The top is placed and repaired with ``scan_en``
at its mission value, so the paths from the scan ports were never repaired for
hold. After the tree, hold is now also repaired under the shift mode's
constraints, which found one endpoint. Sign-off read setup -3.2 ps (5
endpoints) and hold -17.7 ps at SS on the counters that the register file
reads (8 endpoints), and the port buffers passed.

Route-7: repair on the extracted routes, supply grid
----------------------------------------------------

The remaining misses were a few picoseconds after extraction. After detailed
routing the top is now extracted and repaired for setup and hold, first under
the mission constraints and then for hold under the shift mode's, and routed
again where cells changed. On route-6's routed database this took 22 s, found
89 setup and 27 hold endpoints, inserted 341 hold buffers and routed again with
no marker. The supply grid of ``top-ir.rst`` (M8 and M9 at 10 um, feed points
on strap crossings under the bumps) joined this run. Sign-off
(``--only slack,electrical,clocks,ir``) passed slack in both modes (setup
+0.4 ps, hold +8.6 ps) and IR drop, and read::

    fail slew/func/SS: 12 pins over; worst rebuffer1638/A 0.3234 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: llr_ready
    fail slew/func/TT: 78.339 ps (at most 60), u_llr_buffer.head_valid$_DFF_P_/CLK; 28 of 10161 pins over

The last one is a clock check. Each SRAM's clock pin hung on a register leaf
up to 65 um away, and that wire slowed the edges at the leaf's registers.

Route-8 to route-11
-------------------

* Route-8: each SRAM gets a leaf buffer of its own beside its pin, driven by
  the net that drives the nearest register leaf. The clock check passed from
  route-9 on. Its SLVT share rose to 23.0% with no change that bears on it
  and fell back to 11.5% in route-9, so the share follows the path of the
  repairs, as the hold buffers do.
* Route-9: the repairs keep a buffer on every port (the routed repair had taken
  out ``llr_ready``'s), and slew and load are repaired with 5% in hand.
  Sign-off's slack passed with setup +4.6 ps and hold +10.5 ps, and the clock
  check passed, while the flow's own extraction read -16.1 ps on one port
  path. Ten pins of the scan enable's tree still read up to 0.358 ns
  of slew against 0.32. Both modes hold ``scan_en`` constant, so the layout
  tool reads no edges on its nets (20 ps at ``rebuffer18724/A``, where
  sign-off reads 358 ps) and never repairs them.
* Route-10: after the tree, the scan enable's nets are repaired once for slew
  and load with ``scan_en`` free and a fifth in hand (15 buffers in 12 nets).
* Route-11: route-10 with the SRAM leaf buffers named apart from their nets.
  Sign-off's IR check stopped on route-10's written netlist with ``Cannot add
  cell \sram_clock_u_chan_store.u_chan_ram.u_macro because a signal with the
  same name was already created``. The layout is the same as route-10's.

The whole sign-off run of route-11 is ``whole-2`` (see the README). It read
setup -1.44 ps on one endpoint (``llr_ready`` to the clock gate of an LLR
output queue entry) and slew of up to 0.3496 ns on ten pins of the scan
enable's tree::

    fail setup/func/SS: -0.00144 ns (at least 0), llr_ready to
    u_llr_buffer.g_entry[2].u_entry_gate.u_icg/ENA; 1 of 25328 endpoints miss
    fail slew/func/SS: 10 pins over; worst rebuffer18724/A 0.3496 ns (at most 0.32)

Route-12, not kept
------------------

Route-12 made every buffer and inverter of the scan enable's tree at least an
x4 after the tree (421 cells). Sign-off read two pins over the slew limit
instead of ten (0.3436 ns at ``load_slew32480/A``) and the same setup miss
(-1.6 ps), while the hold buffers rose to 11,349 (10.4%). The run was not
kept, and route-11 stands with both misses listed.

Route-13: clock gates at port-driven enables, scan enable on the routed nets
----------------------------------------------------------------------------

The setup miss of route-11, traced in a timing session on its final netlist
and SPEF (slow corner, mission constraints)::

    llr_ready (in), input external delay 408.0 at the reference arrival 522.9
      hold32292 BUFx6f_SL 17.5, input415 BUFx12f_SL 17.2, OA21x2_SL 25.7,
      NOR2x2_SL 11.6
    u_llr_buffer.g_entry[2].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
      clock at 333.2 ps, library setup time 45.3 ps, slack -5.9 ps

The clock gate stands at the root of its entry's subtree, about 190 ps ahead
of the registers that the port budget takes as its reference, and repair
leaves clock-tree cells as they are (three rounds on the routed top ended at
-4.2 ps in the flow's extraction, ``Round 3 undone: too little gain``). In the
same session the gate in its ``_SL`` flavour read +2.3 ps, and the worst
paths into and out of the entry's 128 registers moved by under 6 ps with 37
to 400 ps in hand. The flow now takes each clock gate whose enable misses
setup on the extracted routes to the ``_SL`` flavour of the same size and
footprint (``flow/scripts/clock_gate_setup.tcl``): two gates of the LLR
output queue, at -4.2 and -2.2 ps. The flow's setup rose from -1.1 to
+3.2 ps.

The scan enable's nets are repaired once more after the routed repairs, on the
extracted routes with ``scan_en`` free and no setup target, which brought the
ten pins over the slew limit to none. The same step with a setup target first
resized cells on shift paths timed at the mission period; the target is now
set far below any slack so that only slew and load are repaired.

Sign-off ``--only slack,electrical`` on route-13 passed both: setup +3.3 ps,
hold +10.6 ps.

Whole sign-off runs of route-13
-------------------------------

The tile's run ``tile-whole`` and then the top's run ``whole-3`` were made in
one build from the commit of route-13, with ``--record`` (``runs/signoff.csv``),
the tile with ``-j 4`` (17 minutes) and the top with ``-j 6`` (56 minutes, the
DRC deck ending last). The checks' summary lines of each, as printed
(signoff 1.6d)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   13 of 13 items passed, 293 s
    PASS  slack        36 of 36 items passed, 300 s
    PASS  corners      11 of 11 items passed, 304 s
    PASS  crossings    4 of 4 items passed, 329 s
    PASS  rtl          6 of 6 items passed, 405 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  bench        16 of 16 items passed, 460 s
    PASS  macros       19 of 19 items passed, 500 s
    PASS  power        4 of 4 items passed, 510 s
    PASS  lvs          7 of 7 items passed, 582 s
    PASS  clocks       16 of 16 items passed, 717 s
    PASS  exceptions   3 of 3 items passed, 718 s
    PASS  constrained  19 of 19 items passed, 718 s
    PASS  sdc          21 of 21 items passed, 719 s
    PASS  routing      6 of 6 items passed, 850 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  gatesim      24 of 24 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 2031 s
    PASS  drc          3 of 3 items passed, 3356 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdet_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  lvs          7 of 7 items passed, 57 s
    PASS  equiv        5 of 5 items passed, 112 s
    PASS  routing      6 of 6 items passed, 135 s
    PASS  crossings    2 of 2 items passed, 151 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  parasitics   3 of 3 items passed, 292 s
    PASS  slack        30 of 30 items passed, 293 s
    PASS  electrical   13 of 13 items passed, 293 s
    PASS  corners      11 of 11 items passed, 293 s
    PASS  bench        15 of 15 items passed, 368 s
    PASS  exceptions   3 of 3 items passed, 568 s
    PASS  clocks       10 of 10 items passed, 568 s
    PASS  constrained  19 of 19 items passed, 568 s
    PASS  sdc          20 of 20 items passed, 568 s
    PASS  power        3 of 3 items passed, 710 s
    PASS  rtl          6 of 6 items passed, 804 s
    PASS  coverage     3 of 3 items passed, 808 s
    PASS  ir           2 of 2 items passed, 817 s
    PASS  drc          3 of 3 items passed, 860 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1022 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdet_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's notes that bear on the figures: the DRC deck ran on 358 of the
die's 1,786 windows (``--seed`` draws others) and left 252,355 markers in 15
rules that stock blocks break too unjudged; power and IR count the SRAMs only
as their Liberty views state; each tile counts with the 12.1 mW of its own
run; LVS traces the GDS's metal and vias to the cells' pins, since the kit has
no LVS deck. The mutants that survived are in the top's report
(``u_llr_buffer.read_en``'s compare constant, ``~lower[2]`` of the minimum
tree, and the broadcast reset in the symbol buffer's port push).

Figures
-------

========  ======  ========  ============  ===========  =====  ==============  ========
Run       Cells   Setup SS  Hold SS, FF   Sign-off     SLVT   Hold buffers    Overflow
                  (ps)      (ps)          setup, hold                         before
                                          (ps)                                repair
========  ======  ========  ============  ===========  =====  ==============  ========
route-1   86,501  -46.3     -0.2, +4.6    -55.7, +8.3  16.9%  11,752 (8.8%)   425
route-3   84,203  -45.3     +8.5, -2.1    not run      16.4%  10,068 (7.7%)   212
route-4   65,096  -39.1     +9.8, +5.4    not run      14.4%  9,600 (9.0%)    not kept
route-5   64,911  -6.9      -12.7, +6.5   -9.5, -37.4  11.5%  9,823 (9.2%)    53
route-6   67,639  -11.6     -25.7, -6.1   -3.2, -17.7  10.1%  12,866 (11.8%)  75
route-7   66,151  -0.1      +13.0, +10.3  +0.4, +8.6   10.6%  10,928 (10.0%)  67
route-8   65,454  -1.8      +23.8, +11.1  not run      23.0%  10,027 (9.2%)   not kept
route-9   65,243  -16.1     +26.4, +10.6  +4.6, +10.5  11.5%  10,210 (9.5%)   not kept
route-11  65,671  -1.1      +28.9, +10.7  whole-2      10.7%  10,664 (9.8%)   50
route-13  65,676  +3.2      +28.9, +10.7  +3.3, +10.6  10.7%  10,669 (9.8%)   50
========  ======  ========  ============  ===========  =====  ==============  ========

Hold buffers moved by up to 3,000 between runs whose only difference lay far
from most of them (route-5 to route-6), so the count follows the placement
more than any one fix. About 40% of them sit on scan inputs and a quarter on
the capture registers of the tiles' outputs in the minimum tree. Both lie
below a clock gate per unit that drives up to 3,168 registers, so the tree
under each gate is five levels deep and the launching and capturing registers
share little of their clock paths, which the 5% derate turns into hold
pessimism. Cloning the gates in the tree builder changed nothing. The share
stays open in ``signoff/pending``.
