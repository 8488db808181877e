First layout of both levels
===========================

Run ``layout-1``: scan stitching, clock tree, repair, global and detailed routing, fill and GDS of
the tile and then of the top, on the first synthesized netlists. Each stage restarts from the
database of the one before, and the whole pass takes about six minutes on four threads.

Tile overflow
-------------

The tile closed timing after the tree at once, but global routing left one gcell edge over its
adjusted capacity::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The 3.5 um square around it held 93% cells: survivor-loop logic that the repair after the tree had
upsized where the placer had packed it to its target density of 0.7. We set the tile's placement
density to 0.62, just above its utilization, so that the repair has room. Overflow went to zero and
detailed routing closed in 7 s with no violation.

Top repair on the global routes
-------------------------------

The first top run met timing after the tree, but the repair on the global routes inserted 21,257
buffers in 16,170 nets as crosstalk cures on nets over the tiles, which no limit of ours asks for,
and the next route overflowed by 449 tracks. A hook of the place-and-route tool turns those cures
off (see the tool notes), after which the same repair inserted 554 buffers.

Top density at the west strip
-----------------------------

=====================  ==============  =====================  ===============================
Top placement density  Placed WNS, SS  Overflow after repair  Hot spot
=====================  ==============  =====================  ===============================
0.7                    -68 ps          201 tracks             middle of the west strip
0.5 (kept)             -1.4 ps         20 tracks              single tracks in the strip
0.42                   -120 ps         128 tracks             strip ends empty, middle packed
=====================  ==============  =====================  ===============================

The west strip holds about 4,000 um2 of the top's cells. At the default density the placer packed
its middle, where the input beat meets the row buses, to 75%. At 0.5 every remaining edge still has
free tracks and none is over its full capacity, and detailed routing closed in 25 s with no
violation. The 20 tracks over the layers' 25% reserve stay open.

Top clock tree
--------------

The stock tree left 83 ps among the top's registers and 73 ps between tiles. A single tree on the
clock port made every sink as late as the farthest clock gate. The kept tree has two roots beside
the port: one for the top's registers and one for a balanced trunk to the sixteen gates (23 ps of
skew), with 15.7 ps buffers behind the register root until the top's registers match gate plus tile
insertion.

========================================  ==============  ===============  ==============
Tree                                      Top registers   Their spread     Tile registers
========================================  ==============  ===============  ==============
Stock                                     420 ps          83 ps            393 to 466 ps
One tree from the port                    525 to 583 ps   47 to 59 ps      434 to 492 ps
Two roots, matched (kept)                 428 ps          411 to 451 ps    411 to 429 ps
========================================  ==============  ===============  ==============

Extraction put the top's registers 24.5 ps later than the estimate, so the route stage checks the
balance again and took one buffer out: the tiles' registers end 8.6 ps earlier than the top's at
SS and 0.6 ps later at FF.

Result
------

=====================================  ======================  ==========================
Figure                                 Tile                    Top
=====================================  ======================  ==========================
Setup slack SS, FF (extracted)         +54.9, +183.2 ps        +96.8, +284.3 ps
Hold slack SS, FF (extracted)          +25.3, +9.5 ps          +26.3, +5.9 ps
Overflow before detailed routing       0                       20 tracks over the reserve
Router violations                      0                       0
Cells, cell area                       22,858, 3,519 um2       42,316, 6,370 um2
Utilization, cells, taps and macros    58.8%                   76.7%
Hold buffers                           1.18% of cell area      5.0% of cell area
=====================================  ======================  ==========================

The worst clock-pin slew at TT is 58.4 ps on a pass-through flop at the end of an 86 um leaf,
against the sign-off limit of 60 ps. A 40 um limit on the leaf span took the worst slew at SS from
68.0 to 59.1 ps but raised the register skew from 50 to 60 ps, so it was not kept. The top was
built from the netlist of before the derotator change (``place-top-derotator``) and is rebuilt in
the next run.
