Runs
====

Each row is a run of the flow that decided something. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) on estimated wires with ideal clocks, after the
setup repair that follows detailed placement. Hold is at the fast corner.
Overflow is the global router's total on the placed top. Figures come from
``build/LEVEL/reports/asap7/*/base/placed.txt`` and the congestion report of
the named commit.

===  =======  =====  =========  ========  ========  =========  ========  ==========  ==========
Run  Commit   Level  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC         Area (um2)
===  =======  =====  =========  ========  ========  =========  ========  ==========  ==========
P0   75a0c86  tile   placement  +4.1      0         not read   not run   not routed  not read
P0   75a0c86  top    placement  -625.2    -128,748  not read   796       not routed  8,541
P1   755878a  tile   placement  +22.3     0         +3.1       not run   not routed  3,107
P1   755878a  top    placement  -339.6    -7,061    -6.2       not run   not routed  8,185
===  =======  =====  =========  ========  ========  =========  ========  ==========  ==========

P0 is the stock placement step with slew and load repair only, and P1 adds a
setup repair after detailed placement. P0 ran the flow scripts of ``755878a``
without that repair on the RTL of ``75a0c86``. The record of the decision is
in ``placement.rst``.
