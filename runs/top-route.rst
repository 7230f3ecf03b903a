Top clock tree, routing and first sign-off run
==============================================

The top was taken from its placement (``top-mission-paths.rst``) through the
clock tree, global and detailed routing, fill and extraction to a GDS merged
with the routed tile's, with the same hooks as the tile (``tile-route.rst``).
The routed tile's views carry its insertion delay, so the tree builder drives
each tile's clock pin early by it. The flow from the floorplan to the merged
GDS takes about seven minutes on eight threads.

Run route-1
-----------

The tree came out deep: 553 ps of mean insertion at the slow corner on
estimated wires, 515 ps routed, with the tile pins at 281 ps and the SRAM
clock pins last at 604 ps. Global routing ended with 425 tracks of overflow
before its own repair and the detailed router left no marker. The repair on
the global routes reported 23,577 nets "into or over blocks that need sharper
edges" and inserted 22,217 buffers, and hold repair another 11,752 buffers, so
the top grew from 57,826 cells as placed to 86,501.

The routed figures, from ``routed.txt`` of the flow (extracted, both corners):

=====================================  ==============================
Figure                                 Route-1
=====================================  ==============================
Setup, func, SS (ps)                   -46.3, TNS -1,071
Hold, func, SS and FF (ps)             -0.2, +4.6
Router markers                         0
Hold buffers                           11,752, 980.8 um2 (8.8%)
SLVT share                             16.9%
Clock skew, SS (ps)                    323 (tile pins early by design)
=====================================  ==============================

The worst setup paths::

    g_tile[15].u_tile/stall (mdet_tile)    953.38  999.65  -46.26 (VIOLATED)
    llr_data[105] (output)                 793.94  827.54  -33.61 (VIOLATED)
    u_regfile.r_data[30]$_DFFE_PP_/D      1517.82 1531.28  -13.46 (VIOLATED)

The stall reaches the far tile's clock-gate enables late, the LLR data ports
miss their budget by up to 34 ps against the mean clock arrival, and the
counters that the register file reads cross from ``clk_core`` into a
``clk_cfg`` tree that is not yet balanced to it.

The first whole sign-off run of the top found a fault of the scan stitching.
The RTL ties each tile's ``scan_out`` pin to the top's port, so after the
stitching script put the scan-enable gate between them, the net on the tile
side still had the port's name, and the written netlist read it as the port::

    fail drivers: 32 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    fail loops: only in the final netlist: the loop through scan_out[0], ... and 265 more

The script now renames the two nets. Run route-2 is route-1 with that fix
alone. Its timing is the same, and the structure check passes.

Sign-off
--------

The whole run of ``signoff/mdet_top.toml`` on route-1 passed lock, size,
placement, design, grid, parasitics, corners, crossings, coverage, macros,
bench, power, gatesim, constrained, exceptions, clocks and sdc. Routing and
LVS passed too, and only failed on their rows in ``signoff/pending``, which are
now removed. The DRC deck splits the top into 358 windows, and after 78 of
them in about half an hour the run was stopped, so DRC, levels, goals and the
record were not judged::

    OPEN  slack        35 of 36 items passed, 819 s
            fail setup/func/SS: -0.055748 ns (at least 0), u_llr_buffer.stall_full$_DFF_P_/QN
            to g_tile[15].u_tile/stall; 38 of 25320 endpoints miss, by 0.4541 ns in all
    FAIL  electrical   0 of 13 items passed, 812 s
            fail slew/func/SS: 58 pins over; worst u_chan_store.beat[62]$_DFFE_PP_/SI 0.7504 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst g_tile[4].u_tile/mo_data[50] 23.96 fF (at most 23.04)

Hold passed in both modes at every corner in sign-off's own timing of the
top, with the tiles by their views. The static drop, fed at the points of
``power.sources`` (written by ``scripts/power_sources.py`` from the placed
DEF), was 6.58% on VDD and 3.32% on VSS against the 2.4% of the top.

The structure, equivalence and RTL checks were run again on route-2 alone
(``--only structure,equiv,rtl``). Structure passes with the two unused
address bits and the reserved channel bit listed as unread inputs. The RTL
check passes its registers with ``u_llr_form`` listed under ``[[retimed]]``,
since synthesis names its two-dimensional register by element, and the proof
of the synthesized netlist against the RTL covers it.

Open after route-2
------------------

* Setup -55.7 ps in sign-off (-46.3 ps in the flow's report) on the stall,
  the LLR data ports and the register-file reads.
* Static IR drop of 6.58% against 2.4%.
* Hold buffers take 8.8% of the top's cell area against 7%. The tree spreads
  its arrivals over 323 ps, with the tile pins early on purpose and the SRAMs
  late, and hold repair pays for the difference.
* The repair of nets over the tiles inserted 22,217 buffers, which the
  requirements do not ask for. The next run should find the setting that
  leaves them out.
* Slew on 58 scan inputs at the slow corner (up to 750 ps against 320) and
  the load on one tile output pin (24.0 fF against 23.0).
* Equivalence of the final netlist with the synthesized one differs at the
  32 tiles' ``scan_in`` pins, which the chains now drive. They are not read
  with ``scan_en`` at 0, but the sign-off command's ``[[inserted]]`` names
  ports alone (``g_tile*/scan_in*`` matches no port), so the item stays open.

Flat timing (``make flat-timing``, the top with the sixteen tiles' netlists
and SPEF files in OpenSTA, one mode and corner a session) on route-1:

===============  ========  =======  ==========  =========  ==========  =========
Mode, corner     Setup     Hold     Stall       Broadcast  Clock skew  Earliest,
                 (ps)      (ps)     setup (ps)  setup (ps) (ps)        latest (ps)
===============  ========  =======  ==========  =========  ==========  =========
func, SS         -46.9     +4.1     -46.9       -6.4       164.4       440, 604
func, FF         +150.7    -18.3    +266.5      +326.5     97.8        245, 343
shift, SS        +4,166.9  +6.6     +9,212.4    untimed    157.1       447, 604
shift, FF        +4,309.3  +0.2     +9,525.7    untimed    91.6        251, 342
===============  ========  =======  ==========  =========  ==========  =========

Flat hold at the fast corner misses by 18.3 ps at the LLR buffer's output
queue, where the flow's own report read +4.4 ps. The skew across both levels
is 164 ps against the 120 ps of the architecture. The shift rows come from
route-2. In the shift mode the broadcast word reaches only the tiles' data
inputs, which the scan enable leaves untimed. The script fails when a netlist,
SPEF or constraint file is missing, when it finds other than sixteen tiles, or
when the clock's latency report can't be read, and was seen to fail on a
missing SPEF.
