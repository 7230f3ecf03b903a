Tile outline
============

The first outline, 66.96 x 74.52 um with a core of 64.80 x 72.36 um, was drawn
for the first tile synthesis: 18,246 cells, 3,580 flip-flops and 2,658 um2.
That tile placed at 64.1% and met the clock.

The RTL then grew to 20,187 cells, 3,708 flip-flops and 2,904 um2 (the image
stage of the stream-1 candidate and the weight tables), and the same outline
placed at 69.8%, over the 68% of the requirements::

    cells 21113
    cell_area_um2 3247.2
    utilization_pct 69.8

The outline was derived again from the new synthesis with the same rule (the
synthesized area, 0.073 um2 more for each scan flip-flop and a 10% repair
margin, at 68%), which gives a core of 5,096 um2. It is drawn as 67.50 x
75.60 um (1,250 sites by 280 rows) in a die of 69.66 x 77.76 um, and the top was
redrawn around it (464.40 x 371.52 um).

=================  ==============  ==============  ==============
Figure             First RTL       Grown RTL       Redrawn
=================  ==============  ==============  ==============
Die (um)           66.96 x 74.52   66.96 x 74.52   69.66 x 77.76
Placed cells       19,133          21,113          21,051
Utilization        64.1%           69.8%           64.0%
WNS (ps)           +4.3            +8.7            +4.0
=================  ==============  ==============  ==============

The floorplan check fails a tile over 68%. The outline must be derived again
if the synthesized area moves by more than a few percent before RTL freeze.
