Hold reading of releases 1.0 and 1.1
====================================

The top's hold cells grew from 4,702 (6.07% of its cell area) in release 1.0 to 7,728 (10.11%) in
release 1.1. This record reads them on both routed layouts before any change, to find where they
sit and why the flow put them there.

What was run
------------

Both layouts were rebuilt from their commits by ``make layout-top views-top``: release 1.0 from
c8658fa and release 1.1 from 08f15bb (the layout of this commit, whose top DEF holds the same 7,728
hold cells as the release record). On each, ``make hold-reading READING_BUILD=...`` ran the
top-alone timing of the routed top (its extracted parasitics, the tiles' timing views, the
functional mode) in one session for SS and one for FF:

- each hold cell's worst hold path through its input, the delay that the hold cells on that path
  add, and how many end points the cell reaches;
- the cell's stage, from the stage databases (clock tree, global route, detailed route), and the
  corner that needs it: a corner needs a cell where its path's slack less the hold cells' delay
  falls below the flow's hold margin of 10 ps. "neither" marks a cell that the routed layout does
  not need at either corner;
- for each path group over 100 cells, the path of median FF slack, clock-expanded at both corners,
  with every launch leg into its end point, and a window buffer D pin chosen by hand for the
  writes;
- the totals against the cell-mix check's count of the same DEF.

The shift mode has the same hold checks, on the D and SI pins alike, and the same budgets but for
the scan ports, whose minimum delays count from the same reference, so the functional mode is read
alone; release 1.1's flat hold at FF was +0.5 ps in both modes, on the same path. ``make
estimate-check`` then read, on the release 1.1 database, how far the flow's estimates of clock
arrival and of hold slack lie from extraction. ``make clock-slew`` read the slew at the register
clock pins at each corner. The budgets' reference and the port slacks came from the hold reading
(the top alone), from the flat sessions of ``make port-reference`` and from sign-off's own
``--only slack`` runs.

The tables that the reading generated are in *Hold cells of release 1.0* and *Hold cells of
release 1.1* (this folder, under hold-reading). Totals equal the cell-mix check's count on both:

=======  =====  =========  ============  =======================================
Release  cells  area, um2  of cell area  not needed at either corner when routed
=======  =====  =========  ============  =======================================
1.0      4,702  391.9      6.07%         2,266 cells, 179.9 um2 (2.79%)
1.1      7,728  632.2      10.11%        2,390 cells, 179.4 um2 (2.87%)
=======  =====  =========  ============  =======================================

Findings
--------

**The window buffer's hold cells sit on shift hops, not on the writes.** Release 1.1's record put
2,920 hold cells on the input stage's writes into the window buffer. The reading finds 2,921 cells
whose end point is a window buffer flop: 2,911 on its scan-in pin and 10 on its D pin (release 1.0:
276, all on scan-in). The writes have hold to spare: into ``g_chunk[31].g_half[0].half_q[14]``'s D
pin the write data leg has 196.7 ps of data delay at FF and 162.3 ps of slack, ``write_position``
(seven bits, through ``write_odd`` and ``slot_hit``) 249.4 ps and 214.8 ps, and ``write_valid``
269.3 ps and 227.6 ps, with no hold cell. So the case to check, that the derate over the part of
the insertion that launch and capture do not share exceeds the lag, holds on these paths (11.6 ps
of derate after the common point ``clkbuf_3_0_0``, 7.8 ps of lag, at FF), but the write logic's own
delay covers it many times over.

The chains are stitched by location. The window buffer's 3,072 flops hang on 128 gates, and
release 1.1's chains stepped from a flop of one gate to a flop of another at 2,614 hops, against
349 hops inside one gate. Each such hop parts from its neighbour in the register tree above both
gates. The path group *window buffer to window buffer* holds 2,668 cells, all on SI pins (release
1.0: 209). Its median path at FF, from ``g_chunk[29].g_half[1]`` to ``g_chunk[31].g_half[0]``:

==  ==========  ======  =======  ====  ======  ===  ====  ==========  =========  ===========  =====
at  common      launch  capture  CRPR  derate  lag  data  hold cells  hold time  uncertainty  slack
==  ==========  ======  =======  ====  ======  ===  ====  ==========  =========  ===========  =====
SS  clkbuf_5_1  417.8   484.9    43.8  13.6    9.7  76.8  28.9        12.1       8.0          62.3
FF  clkbuf_5_1  253.4   289.1    25.0  8.1     2.6  39.6  14.6        7.4        8.0          28.1
==  ==========  ======  =======  ====  ======  ===  ====  ==========  =========  ===========  =====

(ps; launch and capture are the clock arrivals at the two flops, derated; the common point is the
register tree's buffer ``clkbuf_5_1_0_register_clock``; data is clock to QN; slack = launch -
capture + CRPR + data + hold cells - hold time - uncertainty.) Without its cells this path had 13.5
ps at FF, above the 10 ps margin: of the group's 2,668 cells, 1,406 are needed at FF on the routed
layout and 1,232 at neither corner.

**Most cells came from stages whose estimates missed extraction.** Release 1.1's cells came 4,215
from the clock tree stage, 2,286 from global routing and 1,227 from detailed routing; release
1.0's 1,772, 2,345 and 585. The top's stages priced clock wires on M5 and every other net on M6
and M7. In the place-and-route tool that replaces its extraction rules for every net, clocks
included. On the release 1.1 database the estimates stood against extraction so (clock error:
mean of estimated less extracted late arrival at the top's registers, its spread, and the largest
departure from the mean, which is false skew; hold error: estimated less extracted hold slack over
every end point):

==============================  ===========  ====  ==========  ==========  ====
Estimate, pricing               clock error  sd    false skew  hold error  sd
==============================  ===========  ====  ==========  ==========  ====
placement, M5 and M6-M7, SS     43.0         11.4  29.8        -3.1        13.3
placement, rules, SS            0.2          2.8   8.6         -0.1        6.6
global route, M5 and M6-M7, SS  57.6         6.8   21.2        1.5         11.5
global route, rules, SS         0.0          2.4   6.9         0.0         5.5
placement, M5 and M6-M7, FF     34.7         9.2   27.3        -3.6        12.3
placement, rules, FF            0.2          2.0   6.2         0.2         5.4
global route, M5 and M6-M7, FF  45.6         6.2   18.6        0.6         8.6
global route, rules, FF         0.4          1.5   4.9         0.1         4.3
==============================  ===========  ====  ==========  ==========  ====

With the layer pricing the tree read 35 to 58 ps late and up to 30 ps of skew that extraction did
not show, and an end point's hold slack was off by 9 to 13 ps (one sigma); hold repair buffered
the misses that the estimate invented, and no later stage takes a hold cell out. The tree builder
balanced on the same estimates: the median hop above takes its capture clock 35.7 ps after its
launch clock at FF, derates included, though both flops sit on the same tree's gates. Every cell of *tiles to collector* (336) and *tiles to scan_out* (252)
came from global routing and is needed at neither corner; their paths have 105 and 89 ps of slack
at FF.

**The input ports pay the derate over the whole insertion.** *pt_in to pass-through* holds 2,533
cells (release 1.0: 1,696), *in_i* and *in_q to input stage* 621; every one is needed at both
corners. The budgets count from the reference pin that ``at_mean_arrival`` picks, and no CRPR
credit joins that pin's clock path to the capture flop's, so the 5% derates count over the whole
insertion: on the median pt_in path at FF, 16.3 ps after the common point and 14.3 ps on the
common part, against 7.8 ps of lag of the pass-through leaf and 17.4 ps of data (82.3 ps of hold
cells, 46.5 ps of slack). This is the budget's own cost and no change of the tree removes it.

**References.** Each view picks its own reference pin, the register nearest the mean arrival of
the registers it loads:

==============  ======  =====================================================  =====  =======  =====
View            corner  reference pin                                          mean   out_dec  pt_in
==============  ======  =====================================================  =====  =======  =====
1.0, top alone  FF      ``u_window_buffer.chunk_store[50][9]``                 264.5  43.6     2.0
1.1, top alone  FF      ``u_window_buffer.g_chunk[37].g_half[0].half_q[0]``    267.0  27.2     18.3
1.1, sign-off   FF      ``u_window_buffer.g_chunk[37].g_half[0].half_q[0]``    272.7  52.4     19.9
1.1, flat       FF      ``u_tile_r0_c3/u_ctrl.buffer[107]``                    276.5  0.5      25.1
1.1, top alone  SS      ``u_input_stage.gen_derotator[5]...sum_quadrature_q``  441.5  62.1     52.6
1.1, sign-off   SS      ``u_input_stage.beat_samples[4]``                      448.4  101.8    54.5
1.1, flat       SS      ``u_tile_r3_c3/u_decision_rf...entry_q[0]``            432.7  42.7     41.3
==============  ======  =====================================================  =====  =======  =====

(ps; mean arrival of clk_dsp and the worst hold slack of out_dec and of pt_in.) The flat mean at
FF lies 3.8 ps after sign-off's, since the tiles' 65,456 registers arrive later than the top's.
out_dec reads +0.5 ps flat against +52.4 ps in sign-off's output-hold check and +27.2 ps in the
top-alone session, so the three views differ by more than the reference alone: the flat reference
pin's late arrival stands 12.4 ps after the top-alone one (298.0 against 285.6 ps), and sign-off
extracts and times the output check with its own parasitics. Each is read as it stands.

**Clock slew** at the top's register clock pins on the release 1.1 layout: 56.0 ps at SS, 47.7 ps
at TT and 44.5 ps at FF, each on ``u_window_buffer.g_chunk[61].g_half[1].half_q[17]``. Sign-off
reads 48.1 ps at TT against the limit of 54 ps; the SS figure lies above it.

What the reading justifies
--------------------------

- Chains that keep each clock gate's flops together, so that a shift hop leaves a gate's tree once
  per gate.
- Wires priced by the extraction rules alone at the top's clock tree, global route and detailed
  route stages, so that the tree builder and the hold repairs see the skew that extraction sees.
- No change for the input ports: their cells are the budget's cost, needed at both corners.
- Nothing at the window buffer's writes, which hold no hold cell.
