Top placement with fenced strips
================================

Runs ``place-top-1`` to ``place-top-4``, global placement of the top with the sixteen tiles as
placed abstracts, ideal clocks, 5% derate and 35 ps uncertainty at SS.

The plan puts the input stage, window buffer, scheduler and ring in a west strip and the collector
in an east strip. We first fenced those units into their strips with exclusive regions. Every
fenced run broke placement:

====================================  ===================  ==========================
Run                                   Worst slack (ps)     Congestion, worst 1% bins
====================================  ===================  ==========================
West units fenced                     -982 to -1,584       11 to 22 times the target
Collector fenced in the east strip    -518                 3.0
No fences                             met                  1.16
====================================  ===================  ==========================

The west strip is 30 um wide, and the window buffer alone needs about 8,000 um2 at a usable
density, so the fence packed the buffer's read multiplexers into a column that the row buses then
had to leave through. The collector's sixteen 80-bit returns arrive from the tiles' east edges of
all four rows, and a fence in the 15 um east strip stretched them along the whole edge.

Without fences the west units settle in the west strip around the input pins, as planned, and the
collector settles in the horizontal channel between rows 1 and 2, where the four rows' returns
meet. We kept the placement without fences and record the collector's place as a departure from
the plan. The east strip then holds only the output registers and buffers.

The placer's own repair also added about 22,000 buffers on the nets that cross the array. The top
now leaves buffering to the repair step after placement, which added 7,621.
