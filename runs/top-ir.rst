Top static drop
===============

The first whole sign-off run of the top (``top-route.rst``) read 6.58% of
static drop on VDD and 3.32% on VSS against the top's share of 2.4%. The run
here starts from the routed top of the same flow, run again so that the drop
could be read where it sits, and ends with both rails within the share.

Run ir-0, the grid as routed
----------------------------

The ``ir`` check alone (``signoff run signoff/mdet_top.toml --only ir``) on
the routed top, with M8 and M9 at a 25 um pitch and the feed points of the
first configuration::

    fail drop/VDD: 5.3944 % (at most 2.4), 37.8 mV at u_sym_buffer.u_sym_ram1.u_macro (9.44, 188.352)
    fail drop/VSS: 2.5491 % (at most 2.4), 17.8 mV at u_sym_buffer.u_sym_ram1.u_macro (9.44, 187.968)

These figures are lower than the whole run's 6.58% and 3.32%, which were not
reproduced here. The workload gave 87.3 mW. The worst drop is at the west
SRAM stack, then at the cells beside the LLR SRAMs (4.3% on VDD), while the
worst tile saw 1.6%.

The per-segment currents of ``ir/VDD.current.csv`` show the cause. Every feed
point stood on an M9 strap halfway between two M8 crossings, since it was
placed 25 um above the strap's lower end, and the VDD point beside
``u_sym_ram1`` sent 6.2 mA along 16 um of its strap before any of it reached
M8::

    M9,18.5800,176.6710,M9,18.5800,177.4710,6.173e-03
    ...
    M9,18.5800,191.8710,M9,18.5800,192.6710,6.173e-03

At 0.25 ohm/um for a 1.6 um strap, this stretch alone dropped 25 mV, two
thirds of the total. The VSS straps happened to lie 5 um from their M8
crossings, which is why VSS read half as much. The VDD points also stopped at
x = 418.58 um, 46 um short of the east edge, which left the LLR SRAMs fed
from one side.

Fix
---

* The feed points are the bumps of a 50 um grid for each rail. The VDD grid
  passes through the die's centre and the VSS grid is offset by 25 um in x and
  y, the usual staggered pattern. ``scripts/power_sources.py`` now puts each
  point on the crossing of its rail's M8 and M9 straps under the bump, fails
  when a bump lies more than 1 um from such a crossing, and rewrites the
  ``[power]`` table itself (``make power-sources``). On the old grid it stops
  with ``error: a VDD bump is 11.38 um from the nearest crossing of its
  straps``.
* M8 and M9 go from a 25 um to a 10 um pitch at the same 1.6 um width, with
  offsets that put the crossings under the bumps. Each rail's straps then act
  as a sheet of 2.5 instead of 6.25 ohm a square on each layer. M8 and M9 carry
  no signal, and M7, which carries the spine's wires over the inner tiles, is
  unchanged.

Run ir-1
--------

The flow from the floorplan to the merged GDS (``make PNR_THREADS=4
final-top``) with the new grid, then ``make power-sources`` and the ``ir``
check again::

    pass drop/VDD: 2.214 % (at most 2.4), 15.5 mV at u_sym_buffer.u_sym_ram1.u_macro (9.44, 188.352)
    pass drop/VSS: 1.4311 % (at most 2.4), 10 mV at u_sym_buffer.u_sym_ram1.u_macro (9.44, 187.968)

=================================  =================  =================
Figure                             Ir-0               Ir-1
=================================  =================  =================
Feed points, VDD and VSS           63, 70             63, 80
Static drop, VDD                   5.39%, 37.8 mV     2.21%, 15.5 mV
Static drop, VSS                   2.55%, 17.8 mV     1.43%, 10.0 mV
Worst tile at the top, VDD         11.3 mV            1.3 mV
Worst cell, VDD                    30 mV              10.8 mV
Router violations                  0                  0
Setup, func, SS, flow (ps)         -46.3, TNS -1,071  -32.1, TNS -76
Hold, SS and FF, flow (ps)         -0.2, +4.6         +10.9, +7.5
Cells as routed                    86,501             84,058
=================================  =================  =================

The timing figures are the flow's own (``routed.txt``), not sign-off's. The
grid below M8 is unchanged, and the lower cell count and better slack of ir-1
were not traced further. The workload gave 86.5 mW. The worst drop is
still at ``u_sym_ram1``, at the die's west edge with bumps on its east side
only, and VDD keeps 0.19% of margin. Denser M7 straps over the west band would
be the next step if the workload's power grows.

Not run: the DRC deck, the ``routing`` check and sign-off's timing on ir-1.
The M8 and M9 straps and their vias have the widths and cut pitches that
passed before, only at a shorter pitch.
