Power and leakage of release 1.0 by group
=========================================

Release 1.0 (route-14, commit ``d1347d5``) is broken down here by group of
cells, as the baseline against which release 1.1 recovers clock and repair
cost. The power at TT is the per-instance table of sign-off's power check in
the whole runs of both levels that ``make signoff`` made for the release
(``build/signoff/mdet_LEVEL/power/instances.tsv``, mode func, the sustained
workload of the testbench). The leakage at SS, TT and FF is taken on the same
build's routed netlists, parasitics and Liberty views as the corner reports
take them, one corner a session. ``make power-groups`` makes both for any
build, writes ``build/power/tile.txt`` and ``build/power/top.txt`` and prints
them. The figures below are from that target on the release build.

Groups
------

Every instance of a level is put in exactly one group by
``scripts/power_groups.py``, on the routed DEF that sign-off read and the
LEF views of the cells, SRAMs and tile.

=================================  =====================================================================
Group                              Rule
=================================  =====================================================================
Clock tree buffers and inverters   buffers and inverters on the traced clock network
Clock gates and their copies       ICG cells on the traced clock network
Clock delay buffers                cells of the traced network named ``clock_delay*``, ``sram_clock_*``
                                   or ``cfg_delay*`` by the clock tree repair
Registers                          flip-flops and latches (``DFF*``, ``SDF*``, ``DHL*``, ``DLL*``)
Hold buffers                       instances named ``hold<N>`` by the hold repair, the rule of the hold
                                   report and the routed check
Other logic                        every other combinational cell of the kit
Fill, decap and tap                ``FILLER*``, ``DECAP*``, ``TAPCELL*``
SRAMs, tiles                       the SRAM macros and ``mdet_tile`` instances at the top
=================================  =====================================================================

The clock network is traced on the layout's connectivity, not on names. From
every clock pin of the cells (the ``USE CLOCK`` pins of flip-flops and clock
gates) the trace goes up through buffers, inverters and clock gates to the
clock ports, which are ``clk_core`` in the tile and ``clk_core`` and
``clk_cfg`` at the top. From those ports it goes down again, and every buffer,
inverter and clock gate that it passes is a clock cell. It ends at 3,708
register clock pins and 144 clock gates in the tile, and at 10,161 register
clock pins, 391 clock gates, 5 SRAM clock pins and 16 tile clock pins at the
top. The script fails on a cell that fits no group, on a clock cell by name or
by master that the trace did not reach, on a clock net that reaches a data
pin, and on a hold buffer on the clock network. None was found.

The sums are checked against sign-off's totals. Sign-off counts each tile
with the power of the tile's own run, and each SRAM with its Liberty power
plus the figure that ``[power.macro_mw]`` of the top's configuration assumes
for it (3 mW for a 256x64, 5 mW for the others). The top's total of
277.045 mW is therefore 39.947 mW of the top's own cells, 18.864 mW of SRAM
Liberty power, 21.000 mW assumed for the SRAMs and 16 x 12.327 mW of tiles.
The leakage tables end with the timer's own total, against which their sums
are checked.

Power at TT
-----------

Power at TT on the workload, in mW, with the cell counts of each group:

================================  ========  ==========  =========  ==========  =========  ==========  ======
Group                             Tile      Tile mW     Top        Top mW      Whole      Whole mW    Share
================================  ========  ==========  =========  ==========  =========  ==========  ======
Clock tree buffers and inverters  180       2.391       641        8.909       3,521      47.158      17.0%
Clock gates and their copies      144       0.257       391        0.839       2,695      4.943       1.8%
Clock delay buffers               0         0           46         0.450       46         0.450       0.2%
Registers                         3,708     6.250       10,161     17.926      69,489     117.927     42.6%
Hold buffers                      1,397     0.176       6,130      0.807       28,482     3.625       1.3%
Other logic                       17,234    3.254       44,400     11.016      320,144    63.077      22.8%
Fill, decap and tap               17,549    0           221,970    0           502,754    0           0
SRAMs (estimate)                                        5          39.864      5          39.864      14.4%
Tiles                                                   16         197.234
Total                             40,212    12.327      283,760    277.045     927,136    277.045     100%
================================  ========  ==========  =========  ==========  =========  ==========  ======

The whole block is the top's own groups plus 16 times the tile's. The clock
network (the first three rows) takes 2.647 mW or 21.5% of the tile, which is
exactly the clock group of the tile's sign-off report, and 52.55 mW or 19.0% of
the whole block.

Leakage by threshold flavour
----------------------------

Leakage in mW. Fill, decap and tap cells have no Liberty view and are left
out of the netlists that the corner sessions read. The tile view carries no
leakage, so the top's own table holds the tiles at zero, and the whole block
adds 16 times the tile's table. The SRAMs have a typical view only, which
stands at every corner, so their figures are estimates.

================  =========  =======  =======  =======
Tile              Cells      SS       TT       FF
================  =========  =======  =======  =======
LVT (``_L``)      7,183      0.0577   0.0060   0.0032
RVT (``_R``)      12,550     0.0211   0.0015   0.0011
SLVT (``_SL``)    2,930      0.1471   0.0242   0.0155
Total             22,663     0.2259   0.0316   0.0198
================  =========  =======  =======  =======

================  =========  =======  =======  =======
Top               Cells      SS       TT       FF
================  =========  =======  =======  =======
LVT (``_L``)      11,487     0.1057   0.0110   0.0060
RVT (``_R``)      44,097     0.0718   0.0051   0.0036
SLVT (``_SL``)    6,185      0.3094   0.0503   0.0321
SRAMs             5          0.6445   0.6445   0.6445
Tiles             16         0        0        0
Total             61,790     1.1314   0.7109   0.6861
================  =========  =======  =======  =======

================  =========  =======  =======  =======
Whole block       Cells      SS       TT       FF
================  =========  =======  =======  =======
LVT (``_L``)      126,415    1.0284   0.1063   0.0578
RVT (``_R``)      244,897    0.4089   0.0294   0.0210
SLVT (``_SL``)    53,065     2.6635   0.4370   0.2799
SRAMs             5          0.6445   0.6445   0.6445
Total             424,382    4.745    1.217    1.003
================  =========  =======  =======  =======

The totals equal the corner reports (``build/corners``) at SS and TT. At FF
the corner reports round the tile to 0.020 mW, so 16 tiles and the top read
1.01 mW there, against 1.003 mW from the tile's exact figure.

Leakage at SS by group, in mW:

================================  ========  =======  =========  =======  =========  =======  ======
Group                             Tile      SS       Top        SS       Whole      SS       Share
================================  ========  =======  =========  =======  =========  =======  ======
Clock tree buffers and inverters  180       0.0010   641        0.0028   3,521      0.0193   0.4%
Clock gates and their copies      144       0.0036   391        0.0096   2,695      0.0675   1.4%
Clock delay buffers               0         0        46         0.0002   46         0.0002   0.0%
Registers                         3,708     0.0955   10,161     0.1082   69,489     1.6362   34.5%
Hold buffers                      1,397     0.0012   6,130      0.0102   28,482     0.0297   0.6%
Other logic                       17,234    0.1245   44,400     0.3560   320,144    2.3478   49.5%
SRAMs (estimate)                                     5          0.6445   5          0.6445   13.6%
Total                             22,663    0.2259   61,790     1.1314   424,382    4.745    100%
================================  ========  =======  =========  =======  =========  =======  ======

Where the cost sits
-------------------

The power at TT is mostly clocked. The registers take 42.6% of the whole
block and the clock network 19.0%, so 61.6% is spent in the registers and
the tree that clocks them, against 22.8% in the other logic. The
sixteen tiles carry 71.2% of the block, and within a tile the clock network
is 21.5%, of which the tree's buffers and inverters are 2.39 mW and the 144
clock gates only 0.26 mW. The hold buffers are 28,482 cells but only 1.3% of
the power and 0.6% of the leakage at SS. Leakage is under 0.5% of the power
at TT.

The leakage at SS is set by the threshold mix. SLVT cells are 12.5% of the
standard cells and carry 2.66 mW, 56.1% of the whole block's leakage at SS
(65.1% in the tile), while the RVT cells, 57.7% of the cells, carry 8.6%. The
SRAMs' 0.64 mW is an estimate from their typical view. Moving SLVT cells to
RVT or LVT where slack allows is therefore the main lever on leakage. On
power, the largest part that the layout can change is the tiles' clock trees
(16 x 2.39 mW, 38.3 mW in all).

What was run and what was not
-----------------------------

``make -j2 power-groups`` was run on the release build, with ``power_dir``
set to a folder outside it because that build is kept read-only. It took
4 min 34 s, most of it in the six leakage sessions, which run again at every
call. Both levels passed their sum checks::

    PASS tile power sum: 12.3271 mW against 12.3271 mW from build/signoff/mdet_tile/report.json
    PASS top power sum: 277.0447 mW against 277.0450 mW from runs/signoff.csv
    PASS top leakage sum SS: 1.1315 mW against 1.1314 mW

The release build holds no ``report.json`` of the top's whole run, so the
top's total was checked against the figure that run wrote to
``runs/signoff.csv`` (277.045 mW, to three decimals), and the internal,
switching and leakage columns were compared with sign-off's figures for the
tile alone. The timer adds power in single precision, so a leakage table's
sum may differ from its total by a few parts in 1e5. The script was seen to fail (exit 1) on bad inputs: a copy of the
tile's power table cut inside a line, a missing table, a copy cut after 20,000
lines, a leakage table without its total and the top without the SRAMs' LEF
views::

    FAIL tile power table: unparsed line 25457 of .../instances_truncated.tsv: 'g_lane[0].g_an'
    FAIL tile power table: cannot read .../absent.tsv (No such file or directory)
    FAIL tile power sum: 0.1170 mW against 12.3271 mW from build/signoff/mdet_tile/report.json
    FAIL tile leakage table SS: no total line in .../leakage_short.tsv
    FAIL top classes: 5 instances fit no group, first u_chan_store.u_chan_ram.u_macro (fakeram7_64x256), ...

No test of the clock trace on a changed netlist was made. Sign-off's power leaves out
glitch power, because its activity comes from a simulation without cell
delays. No power was computed at SS or FF, and the clock group of the top's
sign-off report could not be compared, for want of that report.

Release 1.1 against the baseline
--------------------------------

``make power-groups`` on release 1.1 (route-17, ``route-17.rst``), power at
TT on the workload in mW, release 1.0 / release 1.1:

================================  ===============  ===================
Group                             Tile             Top
================================  ===============  ===================
Clock tree buffers and inverters  2.391 / 2.373    8.909 / 13.246
Clock gates and their copies      0.257 / 0.256    0.839 / 1.203
Clock delay buffers               0 / 0            0.450 / 0.016
Registers                         6.250 / 6.181    17.926 / 18.251
Hold buffers                      0.176 / 0.127    0.807 / 1.005
Other logic                       3.254 / 3.193    11.016 / 11.120
SRAMs (estimate)                                   39.864 / 39.863
Tiles                                              197.234 / 194.092
Total                             12.327 / 12.131  277.045 / 278.796
================================  ===============  ===================

The tile gives back 0.20 mW, most of it in its registers and hold buffers,
with its tree from the tree builder's own buffers as in release 1.0. The top's
own clock tree takes 4.3 mW more: its LVT buffers with a ``BUFx24`` root and
two trunk stages bring its registers from 545.2 to 358.9 ps at SS, and the
tiles' own tree adds a root, a driver per column and one per tile pin. The ten
clock delay buffers left are the root stages of ``clk_cfg``. The block's
power is 1.75 mW over release 1.0's.
