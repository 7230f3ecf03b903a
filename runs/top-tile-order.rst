Tile order and the row channels
===============================

The first top placements put tile i in column i mod 4 and row i div 4. The
global route of the placed top then overflowed by 15,680 tracks, and 15,350 of
them lay on the horizontal layers of the two 10 um channels between rows 0 and
1 and between rows 2 and 3::

    M2   2075202   268876   12.96%   4 / 0 / 5665
    M4   1946376   324740   16.68%   3 / 0 / 5147
    M6   1349900   202372   14.99%   3 / 0 / 4845

The nets in these channels were two-pin nets some 270 um long, such as
``mo_data`` of an outer tile to a buffer of the minimum tree. The minimum
tree's first stage takes tiles 4k to 4k + 3, which with that order are the
four tiles of one row, so each stage gathered its inputs from the whole width
of the array, and the outer rows' wires ran along their channels.

Withholding 80% of the horizontal capacity of the row channels from the global
router, to push these wires into the spine, made it worse (49,688), because the
pins of the outer rows lie in those channels. That setting was dropped.

Placing tile i in column i div 4 and row i mod 4 puts each group of four in one
column above its stage in the spine. The channels between the rows also got a
placement blockage and lost their rows, so they stay plain.

===========================  ==============  ================  ===============
Figure                       Rows of four    Channels held     Columns of four
===========================  ==============  ================  ===============
Overflow (tracks)            15,680          49,688            796
In the row channels          15,350          48,434            not counted
WNS (ps)                     -388.5          -625.2            -780.4
===========================  ==============  ================  ===============

Slack got worse in the column run because it was placed without setup repair,
and its worst path was the broadcast valid to tile 15 through a BUFx2 driving
56 fF (409 ps). ``placement.rst`` records the repair that followed. With it
the placed top overflows by 246 tracks: 228 in the spine, 11 in the channel
between rows 2 and 3 and 7 elsewhere.
The RTL of the top also changed between the runs.
