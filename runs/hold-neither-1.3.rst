Hold cells needed at neither corner, release 1.3
================================================

The hold reading of release 1.3 (Hold cells of release 1.3) found 474 of the top's 4,499
hold cells needed at neither corner on the routed layout: without the hold cells on its path, each
path meets the flow's 8 ps margin at SS and at FF. This record reads where they came from.

What was run
------------

Run hold-stage-reading-1: ``make hold-reading hold-stage-reading`` on the layout of run
make-signoff-7 (release 1.3's DEFs, byte for byte). ``scripts/hold_stage_reading.py neither``
takes the 474 cells from the reading's cell files. ``scripts/hold_stage_reading.tcl`` then reads,
on the database of each stage (clock tree, global routing, detailed routing, final), the worst FF
hold path through each cell that the database holds: on estimated wires for the first two, as
their repairs were timed (global routing is run again for the estimate), and on the stage's SPEF
for the routed ones. A fifth session reads the routed layout with the output registers' clock
buffers put back to the master they had during the repairs. The report places each cell at the
stage that added it. Its first rows (FF, ps; changes are routed less stage, on paths with the same
end point on both):

.. code-block:: text

   path group                     stage  cells  slack   without cells  without cells  launch  capture  data
                                                 there   there          routed         change  change   change
   collector to collector         cts      52    27.0   -1.6           18.0            0.6    -13.5    -2.8
   input stage to input stage     route    50    26.3   14.3           14.3            0.0      0.0     0.0
   tiles to collector             grt      47    65.5   25.4           23.7            0.8      0.9    -0.1
   input stage to input stage     grt      41    22.6   11.7           11.9            1.1      0.8    -0.0
   collector to collector         grt      35    38.8    4.9           14.2            1.4    -10.5    -0.0
   collector to collector         route    35    24.1   11.7           11.7            0.0      0.0     0.0
   window buffer to window buffer grt      24    24.8   10.7           12.3            1.5      0.6     0.0
   scan_in (port) to tiles        grt      22    39.8   23.8           27.1            2.7      0.7    -0.5

   474 cells; 109 of them had less than the 8 ps margin without the listed cells on the stage
   that added them.

   With the output registers' clock buffers as they stood during the repairs, the 77 cells on
   paths into out_dec lose 16.4 ps of FF slack (median; 0.2 to 16.7 ps).

Findings
--------

**77 cells sit on paths into out_dec, and the output registers' clock made them unneeded.** The
three buffers that delay the output registers' clock are BUFx2 through every repair and are sized
to BUFx8 on the routed layout, after the last repair (flow/top/route.tcl). The capture clock of out_dec then arrives
13.5 ps earlier at FF (median), and these paths gain 16.4 ps of hold slack. Most of them were short
of the margin when they were repaired (collector to collector at the clock tree: -1.6 ps without
the cells).

**Most of the others never missed the margin.** 365 of the 474 cells had 8 ps or more of FF slack
without the hold cells on their path, on the database of the stage that added them: the repair
pads end points that meet the margin narrowly, as well as those that miss it. The paths then
changed little: in every other group of 20 cells or more, launch, capture and data move by 0 to
3 ps from the stage to the routed layout. The effect was measured on global routing. Repeating the top's
global-routing stage from release 1.3's clock tree database found 24 end points under the 8 ps
margin; the repair as the flow runs it added 1,249 hold cells there, and the repair told to pad
only the end points that miss the margin added 34. The repair's option and messages are in
Tools, section Hold repair.

Padding is not waste everywhere: of the 1,249 cells that global routing added in release 1.3, 234
are needed at neither corner on the routed layout, and the rest are needed there at one corner or
both.

Trial without padding
---------------------

Run hold-padding-trial: the top's layout again from the clock tree stage on, from release 1.3's
placed and scanned database, in a scratch checkout, with the hold repair told to pad only misses at the clock tree, at global routing and in
the repair on extracted wires, and nothing else changed. It was not signed off and is not used by
the flow; the flow's own final report:

========================================  =============  ===================
Figure (the flow's final report)          Release 1.3    Padding misses only
========================================  =============  ===================
Cells of the top                          38,690         37,251
Cell area, um2                            6,140.0        6,015.9
Hold cells, um2 (of the cell area)        382.7 (6.23%)  258.8 (4.30%)
Hold cells added at the clock tree, um2   255.7          251.3
Hold cells added at global routing, um2   109.2          5.9
Setup slack at SS, ps                     +68.1          +26.2
Hold slack at FF, ps                      +8.4           +5.6
========================================  =============  ===================

Without padding the top needs about a third fewer hold cells, but its FF hold ends at +5.6 ps,
under the flow's 8 ps margin, and its setup slack fell by 42 ps on other paths of the new route;
neither was read further. Padding only misses is a candidate for a later
release, with the routed repair's margin raised to hold the final FF slack.
