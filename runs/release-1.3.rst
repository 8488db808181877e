Release 1.3
===========

Release 1.3 adds clusters of spare cells to the base layers of both levels, a metal-only ECO stage
rehearsed at both levels, and timing views of the shift mode, with the shift mode timed through the
clock gates in every session of our own. No RTL changed, and the benches and their vectors are
those of release 1.2. Both levels have a new layout, since the spares sit among the logic.

Release 1.3 is commit c8033b3. It was cut by one ``make release`` in a fresh clone of that commit,
placed beside the locked limits so that the lock check ran, with ``build/`` as a plain folder, an
empty environment and an empty HOME, on the 15-core machine with nothing else running; the run
(release-1.3) took 48 minutes. Both levels passed the sign-off command's release bars, with the lock
check, the power goals, the record check against ``runs/signoff.csv`` of run make-signoff-6
(``make signoff`` on the same layout at commit e540e31) and nothing pending, and every check of our
own passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan slack: pass, views and flat timing within 2.84 ps (tolerance 5 ps)

The routed DEFs of the release run are make-signoff-6's byte for byte (tile 85ef454b..., top
066c060e...):

=================  ================================================================
View               SHA-256
=================  ================================================================
mlse_tile.lef      6ce0269a9757b17d8d1121057e09c04419933ff9337a9d2580eb038421e567f0
mlse_tile.v        81d0b21109d62a949aa18f397d296cf8a3a4b8f9ee51f3374e4c3579fc3d743c
mlse_top.lef       c4662954b580d7aa7e48013b1c8998fa037330d54f2211128959b26dc12b4352
mlse_top.v         82200dbbad756523a70fc70900ae344b08bde566b66bd7baddec31a40c753496
=================  ================================================================

The LEF abstracts are release 1.2's, since the outline, the pins and the obstructions did not
change.

Spare cells
-----------

The placement stage (``flow/spare_cells.tcl``) adds the clusters after global placement and before
detailed placement, so legalisation fits them among the logic. A cluster holds 19 LVT cells: two
INVx2, one INVx4, two BUFx2, one BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, XOR2x1,
XNOR2x1, AO22x1, two DFFHQNx1 and one TIELO and one TIEHI, 2.19 um2 in all. Every input is tied
(the NAND2, AND2, AOI21, OAI21 and AO22 to TIEHI, the rest, the flops' D and CLK included, to
TIELO), and every output is left open. Cells are named ``spare_N_*`` and their ties' nets
``spare_N_lo`` and ``spare_N_hi``. The combinational spares, the ties and their nets are
dont_touch; the flops are not, and their tied clock keeps them out of the tree. The flops have no
SI pin, so the scan swap and the stitching leave them alone, and the stitching's sweep of unloaded
tie cells and buffers skips dont_touch and ``spare_*`` cells (review row S1).

The tile's 16 clusters stand on a 4 x 4 grid over the core. The top's 65 stand at mid-row in each
vertical channel (beside the tile clock gates), at every crossing, over the middle of each tile
column in the horizontal channels, in the north and south margins over each column, each vertical
channel and both ends of the array, nine down the west strip and five along the east strip. A
cluster in a pass-through channel joins that channel's region (review row S4). ``make
spare-reach`` (``scripts/spare_reach.py``) reads the placed, scan-stage and final DEF of each level:

=============================  ==========================  ==========================
Figure                         Tile                        Top
=============================  ==========================  ==========================
Clusters, all complete         16                          65
Spare cells, area              304, 35.0 um2               1,235, 142.2 um2
Share of the placed cells      1.62% placed, 1.51% final   3.91% placed, 3.19% final
Share of the cell area         1.05% final                 2.32% final
Worst reach, placed and final  18.8 and 18.9 um (25)       36.9 and 37.1 um (40)
Worst site deviation           0.200 and 0.558 um (2)      0.209 and 0.209 um (2)
Utilization with and without   placed 55.76% and 55.15%,   outside the tiles, placed
spares                         routed 58.84% and 58.23%    14.29% and 13.94%, routed
                                                           16.38% and 16.02%
=============================  ==========================  ==========================

Reach is the Manhattan distance from a cell's centre to the centre of the nearest complete cluster,
and site deviation the distance of a cluster's centre from its planned site. Every cluster is
complete at every stage, with every spare input on its own cluster's ties. The first top layout had
two port buffers between the west strip and tile column 0 at 40.03 and 40.19 um on the scan-stage
and final DEF, so clusters were added at both ends of the array in both margins (61 clusters became
65). The spares' leakage at TT is 0.410 uW for the tile's 304 spares and 1.664 uW for the top's 1,235, 8.2 uW over the block (make power-by-unit).

The cell-mix check counts the spares as a class of their own, outside the hold share, and the hold
reading and the power by unit list them apart. The floorplan check reports the utilization with and
without them, and it, the placed-design check and the hand-off read-back accept a flop without a
scan input only if its D and CLK come from its own cluster's TIELO; their self-tests fail on a plain
flop that is not a spare and on a spare clocked from another cluster's tie (review row S2).

Layout changes around the spares
--------------------------------

The spares moved the logic by a few um at legalisation, and the routes, repairs and trees
downstream came out otherwise. Each change below was judged on the full layout, since the whole
flow takes about six minutes, and the table lists every trial that decided something.

**Tile setup.** The tile's worst paths stay the survivor loop's (``u_acs.survivor_point`` to
``u_branch_metric.candidate_phase``). At the clock tree the flow read +33.9 ps against +34.4 ps in
release 1.2; the loss appears at global routing (+13.2 against +22.4 ps) and stays to the end
(+19.9 against +31.2 ps; sign-off +28.1 against +42.0 ps). Placing each cluster on the emptiest spot
within 4 um of its grid point gave +21.1 ps, no gain, and was dropped. Repairing the tile 20 ps past
zero gave +65.7 ps in sign-off with fewer cells, but the tile then drew 7.78 mW against 7.63 mW on the
bench workload, 2.4 mW more over the block than the 139.0 mW bound allows, so the tile repairs to
zero as before and keeps the spares' cost of 13.9 ps.

**Port pairs across the levels.** On the first top layout with spares the builder's register tree
came out with 39.9 ps of skew (31.1 ps in release 1.2). The top's registers on the east tiles' port
paths arrived up to 30 ps after those tiles at SS and those on the west tiles' paths up to 28 ps
before theirs, so no one offset of the top's registers kept every pair within 30 ps (29.9 ps in the
flow). The clock tree and routed stages now choose the offset of the top's registers together with
a count of BUFx2 delay cells ahead of each tile gate (``flow/top/clock_pairs.tcl``), from one
measured step of each, and take them back where the worst pair is no better. Two faults turned up
on the way. The flow took the top's registers on the tiles' outputs by their fan-out end points,
which are data pins, so the registers that capture ``win_open``, ``ctl_busy`` and the decision
return never entered the matching, and flat timing found its worst pairs there (28.7 ps at SS,
tile to top); each end point now counts by its register's clock pin. And a choice by the pairs
alone added up to 170 ps of latency, whose derate cost the port paths: ``out_ready`` into the
collector fell to +34.4 ps and ``pt_in`` took 570 more hold cells. The choice now charges 5% of
every ps that the top's registers come later.

**Output hold in flat timing.** Flat timing counts the output budgets from the whole partition's
mean arrival, which the tiles' registers set. At FF it lay about 13 ps after the top's own
registers, and ``out_dec`` kept +1.8 ps of flat hold against the +5 ps target. The 41 registers
behind ``out_valid`` and ``out_dec`` now take one clock buffer of delay on each of their leaves,
inserted as a BUFx2 at the tree. That BUFx2 drove about twenty registers at 80 ps of slew at TT
(``make clock-slew``, against the 54 ps target and sign-off's 60 ps), and built as a BUFx8 from the
tree on, the tree and repairs came out otherwise and 20 pairs passed 30 ps at FF, so the routed
stage sizes it up in place and routes its nets again.

**Hold cells.** The top's hold cells came to 6.87% of its cell area without the spares (goal
6.5%), 2,999 of them on ``pt_in``'s paths, whose budget counts the derate over the whole insertion
(see the hold reading below). The top's hold repair margin went from 10 to 8 ps. Sign-off read the
top's hold at FF within 4 ps under the flow's margin, so 8 ps keeps it positive.

The trials, each a full layout (ps; setup as the flow reads it at SS; pairs are the worst port
pair of ``make clock-levels`` at SS, TT and FF; flat hold from ``make flat-timing`` at FF; hold
share of the top's cell area, by the flow's count up to the fourth row and by the cell-mix check,
spares apart, after it; slew at the top's register clock pins at TT):

=======================================================  =====  =====  ==============  ======  =====  =====
Layout                                                   Tile   Top    Pairs           Flat    Hold   Slew
                                                         setup  setup  SS/TT/FF        hold    share
=======================================================  =====  =====  ==============  ======  =====  =====
Spares, one offset of the top's registers for all tiles  +19.9  +42.8  29.9 in flow            5.92%
... and tile delays chosen by the pairs alone            +19.9  +66.1  25.5/-/20.2 in          5.95%  42.5
                                                                       flow
Tile at a 20 ps margin, latency weighed, capture         +54.8  +74.7  27.5/24.7/28.7  +1.8    6.39%
registers counted
... and a BUFx2 on the output registers' clock           +54.8  +35.6  26.8/25.4/29.0  +6.2    6.87%
... and the top's hold margin at 8 ps                    +54.8  +39.9  28.5/24.8/28.5  +6.2    6.34%  79.8
... and that BUFx2 sized to a BUFx8 at routing           +54.8  +15.7  within 30       +5.2    6.34%  41.0
The same with the tile at zero margin (released)         +19.9  +68.1  20.3/22.2/25.3  +7.4    6.38%  41.0
=======================================================  =====  =====  ==============  ======  =====  =====

The second row's slew is sign-off's, from a partial run on that layout, whose timing and clock
checks passed (setup +60.5 ps, hold +10.7 ps).

Two trials were not kept: port pairs from each tile port's own register arrival, written beside
the tile's views (flow 28.2 ps at FF, flat over 30 ps at FF), and the output registers' hold asked
of the flow's repair instead of their clock (flat hold +4.8 ps). The clock builder's skew bound did
not narrow the top's register tree: at 20 ps it built the same tree as at 30 ps.

Shift mode
----------

The kit's clock gate gives its falling-edge arc the condition ``ENA + !ENA * SE``, and OpenSTA turns
the gate's other arc off while that condition is held true, so with ``scan_en`` held at 1 at the
port no rising edge passes an open gate. Of our sessions only the hand-off read-back runs in
OpenSTA; the place-and-route tool, which runs flat timing and writes the views, passes the edge.
On the tile alone OpenSTA clocked 1,531 of 4,091 register pins with ``scan_en`` held at the port,
and every one with the scan flops' SE held instead. ``constraints/scan_enable.tcl`` moves the
constant from the port to every pin that ``scan_en`` reaches but the clock gates' SE pins, and flat
timing, the views, the hand-off SDC writer and the read-back call it after reading the constraints.
The constraints themselves are unchanged, so sign-off reads what it read before (review row S3).

Flat timing in shift mode (``make flat-timing``, make-signoff-6) clocks 71,712 register pins, as
the functional mode does (the 642 spare flops, whose clocks are tied, make up the 72,354 in all),
and its report prints both counts. Worst slack by class, ps:

==============  ========  =======  ========================================================
Paths           Setup SS  Hold FF  Worst scan hop at FF
==============  ========  =======  ========================================================
inside tiles    8,843.9   7.4      ``u_sample_rf.g_entry[18]``, bit 5 to bit 8 (every tile)
top to tile     9,349.4   32.5     no scan hop crosses the tile pins
tile to top     9,279.6   43.3     no scan hop crosses the tile pins
port to tile    4,509.7   44.9     ``scan_in[208]`` into tile r3_c1
tile to port    4,560.5   41.6     tile r3_c3 to ``scan_out[254]``
across gates    9,067.9   15.0     window buffer chunk 53 to chunk 52
inside top      1,021.5   8.4      pass-through stage 1, bit 286 to bit 285
==============  ========  =======  ========================================================

The cross-gate hops that the review asked for hold at FF: between the window buffer's gates
+15.0 ps at worst, and none runs between the top and a tile, since each tile chain begins and ends
at the top's scan ports. Nothing failed, so nothing was fixed.

The shift views of both levels at SS, TT and FF (``mlse_tile_shift_CORNER.lib``,
``mlse_top_shift_CORNER.lib``, one corner a session) sit in the hand-off beside the shift SDC. The
read-back (make handoff) passed all 16 of its sessions, with setup and hold arcs on every
``scan_in`` bit and a clock arc on every ``scan_out`` bit, from clk_ring on bit 279. ``make
shift-view-timing`` times the top with the tile's shift views against flat timing:

==================  =====  =========  ==========  ===============
Ports               Check  Flat (ps)  Views (ps)  Most apart (ps)
==================  =====  =========  ==========  ===============
tile chains in      setup  4,513.91   4,514.02    0.14
tile chains in      hold   38.56      38.39       0.20
tile chains out     setup  4,611.78   4,610.73    2.84
tile chains out     hold   78.95      78.96       1.24
top chains in       hold   24.59      24.59       0.00
top chains out      hold   79.48      79.48       0.00
clk_ring chain in   hold   44.67      44.67       0.00
clk_ring chain out  hold   203.70     203.70      0.00
==================  =====  =========  ==========  ===============

No port bit differs by more than 2.84 ps, against a tolerance of 5 ps. Sign-off timed the shift
mode at the top at +1,022.9 ps of setup at SS and +8.1 ps of hold at FF, and the tile at
+2,781.9 and +4.3 ps.

Metal-only ECO rehearsal
------------------------

``make eco-rehearsal`` spliced spare inverters 0 and 1 of a cluster into one short net of each
level (the tile's ``_06016_`` to traceback 1's ``fetch_symbol[4]``, beside cluster 7; the top's
``_20328_`` to window buffer chunk 27's ``half_q[4]``, beside cluster 53). Each stage added,
removed, moved and resized no cell and rerouted 4 nets, and the worst slack of each level stayed as
released. Through the changed pin setup fell from +662.1 to +637.7 ps in the tile and from +478.4
to +455.6 ps at the top. The ECO configurations judged both against the released DEF; the run
record *Metal-only change rehearsal* has the figures, step times and report lines.

Hold reading
------------

``make hold-reading`` on the new layout (runs/hold-reading/release-1.3.rst, generated) counts
4,499 hold cells at the top, 382.7 um2, 6.38% of its cell area without the spares, equal to the
cell-mix check's count. Release 1.2 had 3,854 cells and 5.61%.

==========================================  ===========  ===========
Path group                                  Release 1.2  Release 1.3
==========================================  ===========  ===========
``pt_in`` (port) to pass-through            2,425        2,952
``in_i`` and ``in_q`` (ports) to the input  544          512
stage
collector to collector                      125          234
``scan_in`` (port) to tiles                 60           172
all others                                  700          629
total                                       3,854        4,499
==========================================  ===========  ===========

The growth sits where the derate counts over the whole insertion. ``pt_in``'s budget counts from
the reference register's early arrival against the pass-through flop's late one, with no CRPR
between them, and the matching to the tiles now puts 8 buffers behind the register root and 8
ahead of tile gates (top registers at 441 ps at SS in sign-off against 431 ps in release 1.2).
``scan_in`` into the tiles meets the tile delays, and the collector's paths meet the output
registers' delayed clock. Of the 4,499 cells, 3,638 are needed at both corners on the routed
layout, 372 at FF alone, 15 at SS alone and 474 at neither (458 in release 1.2): 122 of them in the
collector, 94 in the input stage, 53 on the tiles' outputs into the collector and 45 in the window
buffer. Their cause was not read this time.

Before and after
----------------

========================================  ===========  ===========
Figure                                    Release 1.2  Release 1.3
========================================  ===========  ===========
Setup at SS, tile (sign-off)              +42.0 ps     +28.1 ps
Setup at SS, top (sign-off)               +62.9 ps     +64.2 ps
Setup at SS, flat                         +31.2 ps     +19.9 ps
Hold at FF, tile and top (sign-off)       +6.4, +9.9   +4.3, +8.1
Hold at FF, flat, func and shift          +6.4, +6.4   +7.4, +7.4
Worst port pair, flat, SS/TT/FF           22.9/20.3/   20.3/22.2/
                                          19.2         25.3
Clock slew at TT, tile and top            35.5, 41.2   36.0, 40.9
Power, block and tile                     138.39,      138.77,
                                          7.62 mW      7.63 mW
Cells placed, tile and top                19,529,      20,139,
                                          37,000       38,690
Hold share, tile and top                  1.71%,       2.43%,
                                          5.61%        6.38%
SLVT, tile and top                        6.1%, 2.1%   2.9%, 4.9%
Tile utilization, routed                  57.8%        58.8%
IR drop, tile and top                     0.353%,      0.342%,
                                          1.360%       1.360%
Global route into the reserve, top        15 tracks    2 tracks
Clock tree buffers at the top             526          530
========================================  ===========  ===========

The tile's setup fell 13.9 ps and flat setup, whose worst path is the tile's, 11.3 ps, for the cause
read above (section Layout changes around the spares). The top's hold share counts the cell area
without the spares (6.38%); with them in the area it would read 6.24%. The flow's own figures of the
same layout are tile +19.9 and top +68.1 ps of setup at SS and +6.7 and +8.4 ps of hold at FF.

DRC draws
---------

The tile's layout is new, so its 72 windows were read again. Window clips of seeds 1 to 130 were
read with ``scripts/drc_coverage.py`` (each run stopped once sign-off had written its clips), and
the five seeds that together with the default draw hold every window ran in full as ``--only drc
--seed N`` with their own ``--out`` (run drc-draws-7, 1,310 to 1,437 s each at one core). None
found a marker beyond the rules that stock blocks break too:

.. code-block:: text

   build/signoff/mlse_tile: 36 windows, 36 distinct so far
   build/signoff/drc13_tile_seed101: 36 windows, 58 distinct so far
   build/signoff/drc13_tile_seed42: 36 windows, 66 distinct so far
   build/signoff/drc13_tile_seed15: 36 windows, 69 distinct so far
   build/signoff/drc13_tile_seed55: 36 windows, 71 distinct so far
   build/signoff/drc13_tile_seed79: 36 windows, 72 distinct so far
   windows read: 72 of 72

At the top only the default draw ran in full (294 of 1,470 windows, 237 of the 664 that lie outside
the tiles or across their edges). The clips of seeds 1 to 11 were read on an earlier layout of this
release, and seeds 8, 7, 2, 3 and 9 would have added 99, 67, 50, 39 and 30 windows outside the
tiles. Two of them were started on the final layout beside other runs, read 35 of 294 windows each
in nine minutes, and were stopped before the release run, which needed the machine to itself. The
five further draws that this release asked for at the top were therefore not run before the
release.

They ran after it (run drc-draws-8), on the layout of run make-signoff-7, whose DEFs and GDS are
release 1.3's byte for byte: seeds 8, 7, 2, 3 and 9, then seeds 4, 5 and 6, each as ``--only drc
--seed N -j 5`` with its own ``--out``, three at a time with nothing else running, 2,169 to 2,466 s
each, and last seeds 10, 11 and 12. None found a marker beyond the rules that stock blocks break
too (136,548 to 140,773 markers in 14 such rules, which sign-off does not judge):

.. code-block:: text

   build/signoff/mlse_top: 294 windows, 294 distinct so far
   build/signoff/drc14_top_seed8: 294 windows, 446 distinct so far
   build/signoff/drc14_top_seed7: 294 windows, 575 distinct so far
   build/signoff/drc14_top_seed2: 294 windows, 668 distinct so far
   build/signoff/drc14_top_seed3: 294 windows, 739 distinct so far
   build/signoff/drc14_top_seed9: 294 windows, 818 distinct so far
   build/signoff/drc14_top_seed4: 294 windows, 858 distinct so far
   build/signoff/drc14_top_seed5: 294 windows, 908 distinct so far
   build/signoff/drc14_top_seed6: 294 windows, 955 distinct so far
   build/signoff/drc14_top_seed10: 294 windows, 999 distinct so far
   build/signoff/drc14_top_seed11: 294 windows, 1029 distinct so far
   build/signoff/drc14_top_seed12: 294 windows, 1065 distinct so far
   windows read: 1065 of 1470
   not read, wholly inside 16 mlse_tile: 331 of 806 such windows
   not read, elsewhere: 74

The five asked-for draws brought the top to 818 windows, 522 of the 664 outside the tiles or
across their edges; the six more to 1,065 and 590. Of the 74 windows outside the tiles that no
draw has read, 62 lie across a tile's edge, partly over the tile, 8 more along the die's edge, and
4 in the west strip and a channel: (2,30), (2,31), (2,32) and (16,17) by column and line. The
windows wholly inside a tile hold the tile's own layout, whose every window the tile's draws
read, under the top's M6 and M7.

Sign-off
--------

Run make-signoff-6, ``make signoff`` at commit e540e31 with the working files of this record,
rebuilt nothing (every stage's stamp held) and passed at both levels and in every check of our own,
in 59 minutes with other runs beside it::

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=7.6267 period_ns=1.176 setup_slack_ns=0.028065 hold_slack_ns=0.004271
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=138.77 period_ns=1.176 setup_slack_ns=0.064229 hold_slack_ns=0.008097
   flat timing: pass in both modes
   clock levels: pass at every corner
   spare reach: pass on every DEF
   handoff read-back: 16 passed, 0 failed
   scan slack: pass, views and flat timing within 2.84 ps (tolerance 5 ps)

The power goal passes at 138.77 mW against 139.0 mW. A first make-signoff-6, on the tile repaired
to a 20 ps margin, gave the tile +65.7 ps and 7.78 mW and was stopped for the block's power; a
second stopped when the disk filled during the tile's gate-level runs.

Not run, and open
-----------------

- The top's DRC draws have read 1,065 of its 1,470 windows and 590 of the 664 outside the tiles
  (section DRC draws); the rest are unread. The five further draws and the top's DRC of the ECO
  rehearsal ran after the release.
- 474 of the top's hold cells are needed at neither corner on the routed layout (458 in release
  1.2); their cause was read later (run record Hold cells needed at neither corner, release 1.3).
- The tile's setup is 13.9 ps below release 1.2's, the spare cells' cost on the survivor loop,
  kept because repairing it cost 2.4 mW over the block's 139.0 mW.
- The top's register tree carries 8 matching buffers behind its root and 8 delay cells ahead of
  tile gates, which the port pairs need; sign-off reads the top's port registers within 45.5 ps
  of their mean (16.2 ps in release 1.2, limit 58.8).
- The worst flat port pair is 25.3 ps at FF against 30 ps.
- The power is 138.77 mW against the bound of 139.0 mW.
- The shift views keep setup and hold arcs from ``scan_en`` to the clock gates' test enables, which
  do not bind while the chip holds it at 1.
- Flat timing's self-test of the old case analysis (make flat-timing-selftest, about 10 minutes in
  OpenSTA) is outside ``make signoff`` and was not run on this layout.
