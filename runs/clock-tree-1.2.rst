Top clock tree buffers for release 1.2
======================================

Release 1.1 (route-17) missed the power aim at TT on the workload, 278.8 mW
against release 1.0's 277.0 mW, and its top's clock tree buffers and inverters
took 13.25 mW. This record finds where that power went and the change of the
tree builder's settings that takes it out.

Cause
-----

The route-17 top holds 661 clock buffers. Sign-off's power table of that run
(``build/signoff/mdet_top/power/instances.tsv``), summed by master over the
buffers that the tree builder named, gives:

====================  =======  ===============
Master (LVT)          Buffers  Power at TT (mW)
====================  =======  ===============
``BUFx24``            396      9.5
``BUFx12f``           61       1.4
``BUFx6f``            128      1.2
``BUFx16f``           14       0.3
``BUFx4``             32       0.2
``BUFx8``             2        0.0
====================  =======  ===============

Of the 396 ``BUFx24`` buffers, 376 are named after a gate copy's net
(``clkbuf_N_u_front_end__N__groupN`` and the like). The tree builder builds a
tree for each gated net and heads each with the root buffer of
``-root_buf``, which was ``BUFx24`` so that the clock port's net would have a
strong root. Each gate copy drives at most 32 registers (``CLOCK_GATE_GROUP``),
so a ``BUFx24`` there drives a load that a ``BUFx6f`` can, at about four times
the internal power. The port's net is already driven by the two ``BUFx24``
trunk stages of ``flow/scripts/cts_repair.tcl``, which do not depend on the
setting.

Trials
------

Each trial rebuilt the tree of route-17's placed top (commit ``ddb2558``) with
only the tree builder's settings changed. The clock power is the timer's
estimate at SS on the placed wires, with the default activity, and is only
compared between trials. The arrival is the mean of the top's registers at SS
from the flow's clock report.

=======================================  ==========  ========  ==========  =======
Settings (``CTS_ARGS`` at the top)       Clock       Mean      Skew at SS  BUFx24
                                         power (mW)  arrival   (ps)
                                                     (ps)
=======================================  ==========  ========  ==========  =======
Route-17: list to ``BUFx24``, root       10.7        385.3     84.4        403
``BUFx24``
List to ``BUFx12f``, root ``BUFx24``     10.7        364.0     79.8        397
Same, one trunk stage                    10.7        340.1     77.0        396
List to ``BUFx12f``, no root buffer      7.7         380.5     82.4        7
named
List to ``BUFx12f``, root ``BUFx6f``     7.6         366.9     87.8        7
=======================================  ==========  ========  ==========  =======

A shorter list alone changed no power, because the ``BUFx24`` roots stayed.
Without a root buffer named, the builder took ``BUFx8`` and ``BUFx12f`` for
the roots. The ``BUFx6f`` root gave the least power and an arrival 18 ps
earlier than route-17's, so it was taken, with two trunk stages as before.

Routed trial
------------

The last trial was taken on through global and detailed routing and the final
stage, with the flow of ``ddb2558`` otherwise (setup aim of 20 ps at the top),
and timed and powered by sign-off (``signoff run signoff/mdet_top.toml --only
power,slack``, with the tile's release 1.1 run beside it) and
``make power-groups``:

================================  ===========  ===========
Figure (top)                      Route-17     Trial
================================  ===========  ===========
Power at TT on the workload (mW)  278.80       274.58
Clock tree buffers and inverters  661,         873,
(cells, mW)                       13.246       9.466
Clock network (mW)                14.465       10.374
Registers (mW)                    18.251       18.138
Hold buffers (cells, mW)          4,502,       4,226,
                                  1.005        0.874
Other logic (mW)                  11.120       11.245
Mean register arrival, SS (ps)    359.4        341.0
Skew within the top, SS (ps)      79.1         85.0
Tile pins, mean arrival SS (ps)   176.3        172.4
SLVT cells                        3,604        3,172
Sign-off setup and hold (ps)      +3.9, +8.5   +16.4, +8.5
Whole-block leakage at SS (mW)    3.39         3.35
================================  ===========  ===========

``BUFx6f`` roots bring 212 more buffers, since the builder adds a level
under the smaller root in some groups, and still save 3.8 mW. The tile
registers, whose pins lead by the tile's tree, now come about 10 ps after the
top's registers at SS (route-17: 5 ps before). The release build
(``runs/route-18.rst``) checks the result in flat timing.

Not checked
-----------

The trials are single draws of the tree builder, routing and repair. Flat
timing, the shift mode and the other sign-off checks were not run on the
trial. The trunk stage count was not tried again on routed layouts.
