Release 1.2
===========

Release 1.2 removes the top's hold cells at their causes. Release 1.1 had 7,728 of them at the
top, 10.11% of its cell area against 6.07% in release 1.0, and +0.5 ps of flat hold at FF on the
collector's paths to ``out_dec``. The reading of both releases (run record *Hold reading of
releases 1.0 and 1.1*) found three causes, and the fix takes each at its root. The tile is not
changed: its GDS, LEF, netlist and timing views are byte for byte those of release 1.1, and its
DRC draws and module proofs carry over. No RTL changed.

Release 1.2 is commit c15c4c2. It was cut by one ``make release`` in a fresh clone of that commit,
with ``build/`` as a plain folder, an empty environment and an empty HOME, on the 15-core machine
with nothing else running; the run took 42 minutes. Both levels passed the sign-off command's
release bars, with the power goals, the record check against ``runs/signoff.csv`` of run
make-signoff-5 (``make signoff`` on the same layout at commit c2015f7) and nothing pending, and
every check of our own passed (section Release run). The routed top DEF of the release run is
byte for byte make-signoff-5's (SHA-256 8f60569b...), and the tile's views are release 1.1's:

=================  ================================================================
View               SHA-256
=================  ================================================================
mlse_tile.lef      6ce0269a9757b17d8d1121057e09c04419933ff9337a9d2580eb038421e567f0
mlse_tile.v        efdff3e091bb17847792267d29ecdd9cd7b820e83e485c0d84401a80ef219495
mlse_top.lef       c4662954b580d7aa7e48013b1c8998fa037330d54f2211128959b26dc12b4352
mlse_top.v         119daa850e748e6704daf7b71bf708912525a07cdc3c7203979070980b2dcd1f
=================  ================================================================

Causes and fixes
----------------

**Shift hops between clock gates.** The window buffer's 3,072 flops hang on 128 clock gates. The
chains were stitched by location, and in release 1.1 a chain stepped from a flop of one gate to a
flop of another at 2,614 hops (349 hops stayed inside one gate). Such a hop parts from its
neighbour high in the register tree, where the 5% derates on the unshared part and the skew
between gates exceed a flop's clock-to-QN, and 2,911 hold cells sat on those hops. The scan stage
now keeps each gate's flops together in one chain (the stage's ``scan_gate_groups``): the top's
chains hop between gates at 101 places and inside a gate at 2,944.

**Estimates that missed extraction.** The top's stages priced clock wires on M5 and every other net
on M6 and M7, which in the place-and-route tool replaces its extraction rules for every net. On
the release 1.1 layout that put the estimated tree 35 to 58 ps late with up to 30 ps of skew that
extraction did not show, and an end point's estimated hold slack 9 to 13 ps off (one sigma). The
tree was balanced, and hold was repaired at the tree and at global routing, on those estimates,
and 2,390 cells ended where the routed layout needs them at neither corner. The clock tree, global
route and detailed route stages of the top now price wires by the extraction rules alone (clock
arrival within 0.4 ps on average, hold slack 4 to 7 ps off). The placement and scan stages keep
the M6 and M7 pricing, which decides the placement.

**Matching by the means.** With the new estimates the matching of the top's registers to the tiles,
one buffer of 15.7 ps at SS at a time until the means lay within 8 ps, left the top 7.4 ps late at
SS and one port-register pair 35.3 ps apart in flat timing (trial 1 below). The top now steps its
registers to either side while the worst port pair over SS and FF falls, at the tree on estimated
wires and, past 24 ps, again on extracted ones.

**Kept as they are.** The input ports' cells are the budgets' own cost: the reference pin that
``at_mean_arrival`` picks earns no CRPR credit against the capture flop's clock, so the derates
count over the whole insertion, and every one of those cells is needed at both corners. The window
buffer's writes hold no hold cell in either release. The flow's hold margin stays 10 ps on every
path (see References below).

Each idea was judged at the clock tree and global route stages by the hold end points below zero
before repair and the cells that repair then added, then routed:

==============================  ===============  ===============  =====  ===============  ==============
Layout                          Tree: misses,    Global route:    Route  Hold cells,      Worst pair
                                cells            misses, cells    cells  share of area    across levels
==============================  ===============  ===============  =====  ===============  ==============
Release 1.1                     1,776, 4,194     278, 2,246       1,227  7,728, 10.11%    27.8 (FF)
Chains by gate alone            826, 3,886       47, 758          264    6.68%            not read
Extraction rules alone          1,761, 4,033     140, 1,573       1,325  9.28%            not read
Both (trial 1)                  791, 2,901       12, 830          295    4,033, 5.84%     35.3 (SS), fail
Both, pair matching (1.2)       791, 2,868       15, 658          324    3,854, 5.61%     22.9 (SS)
==============================  ===============  ===============  =====  ===============  ==============

(Trial layouts were built in folders of their own and are not kept; the figures are from their
stage logs. Worst pair: the largest port-register clock skew across the levels in make
clock-levels, at the corner named.)

Hold cells
----------

``make hold-reading`` on the three layouts; each total equals the cell-mix check's count. The
release 1.2 tables are in *Hold cells of release 1.2* (this folder, under hold-reading).

============================================  ============  ============  ============
                                              Release 1.0   Release 1.1   Release 1.2
============================================  ============  ============  ============
Hold cells                                    4,702         7,728         3,854
Area, um2                                     391.9         632.2         333.1
Share of the top's cell area                  6.07%         10.11%        5.61%
pt_in to pass-through                         1,696         2,533         2,425
in_i, in_q, in_phase to input stage           263           671           586
window buffer to window buffer (SI pins)      209           2,668         100
tiles to collector and to scan_out            1,206         588           187
every other group                             1,328         1,268         556
Inserted at the tree                          1,772         4,215         2,870
Inserted at global route                      2,345         2,286         660
Inserted at detailed route                    585           1,227         324
Needed at neither corner when routed          2,266         2,390         458
Top cell area, um2                            6,457.5       6,254.9       5,938.6
============================================  ============  ============  ============

Of the 458 cells that release 1.2 does not need when routed, 187 sit on the tiles' outputs (146 to
``scan_out``, 41 to the collector). Global and detailed routing put them there, and their paths
have a median of 59 ps of slack at FF when routed; this change did not find why (listed below as
open). The top's clock tree grew from 424 buffers (92.3 um2) to 526 (128.0 um2): priced by the
extraction rules, the tree builder meets its slew limits with more leaf buffers.

Clock arrival and references
----------------------------

Clock arrival at the top's registers, flat, in ps (make clock-levels; release 1.0 and 1.1 from their
records):

======  ========  ===========  =========  =======  ===========  ==============
Corner  1.0, all  1.1 ungated  1.1 gated  1.1 all  1.2 ungated  1.2 gated, all
======  ========  ===========  =========  =======  ===========  ==============
SS      424.5     432.0        451.1      441.5    419.8        430.0, 424.9
TT      322.7     324.1        336.5      330.3    323.6        330.4, 327.0
FF      264.5     262.6        271.3      267.0    268.6        273.8, 271.2
======  ========  ===========  =========  =======  ===========  ==============

The gated flops now lag the others by 10.2, 6.8 and 5.2 ps at SS, TT and FF (19.1, 12.4 and 8.7 ps
in release 1.1). The tiles' registers arrive at 428.5, 329.7 and 272.9 ps (u_tile_r0_c0; 430.4 and
279.0 ps at SS and FF in release 1.1). Every port-register pair across the tile pins lies within
22.9 ps at SS, 20.3 ps at TT and 19.2 ps at FF (27.8 ps at FF in release 1.1), against 30 ps. There
is no target on the mean, and it does not return to release 1.0's.

Each view counts the budgets from its own reference, the register nearest the mean arrival of the
registers it loads (ps; worst hold slack at that corner):

==============  ======  =====  ============================================  =======  =====
View            Corner  Mean   Reference pin                                 out_dec  pt_in
==============  ======  =====  ============================================  =======  =====
1.1, sign-off   FF      272.7  ``u_window_buffer.g_chunk[37].g_half[0]...``  +52.4    +19.9
1.1, top alone  FF      267.0  ``u_window_buffer.g_chunk[37].g_half[0]...``  +27.2    +18.3
1.1, flat       FF      276.5  ``u_tile_r0_c3/u_ctrl.buffer[107]``           +0.5     +25.1
1.2, sign-off   SS      430.6  ``u_window_buffer.g_chunk[18].g_half[0]...``  +109.2   +59.6
1.2, sign-off   TT      332.5  ``u_window_buffer.g_chunk[49].g_half[1]...``  +72.5    +32.5
1.2, sign-off   FF      276.6  ``u_pass_stage1.data_out[76]``                +50.2    +18.1
1.2, top alone  SS      424.9  ``u_pass_stage2.data_out[37]``                +83.6    +62.5
1.2, top alone  FF      271.2  ``u_window_buffer.g_chunk[22].g_half[1]...``  +29.1    +16.7
1.2, flat       SS      422.9  ``u_tile_r0_c0/g_rotator[0]...sine_q[2]``     +44.9    +58.7
1.2, flat       TT      326.9  ``u_tile_r3_c3/u_sample_rf...entry_q[3]``     +22.6    +31.0
1.2, flat       FF      271.7  ``u_tile_r3_c2/u_decision_rf...entry_q[15]``  +9.5     +16.5
==============  ======  =====  ============================================  =======  =====

(Sign-off: its own slack run's reference and output-hold and hold items; top alone: make
hold-reading, the flow's extraction; flat: make port-reference, the whole partition.) With the
top matched to the tiles by the worst pair, the partition's mean at FF lies 0.4 ps from the top's
own in the same timing (271.7 against 271.2 ps; 9.5 ps apart in release 1.1), so the flow's hold
margin of 10 ps, which the top-alone repair keeps, covers both references in both directions:
``out_dec`` and ``pt_in`` stay at +9.5 ps and +16.5 ps or more in every view at FF. Sign-off
extracts with its own parasitics and reads the top's mean about 5 ps later than the flow does.


Flat timing
-----------

``make flat-timing`` across the sixteen tiles (both final netlists, every tile's parasitics):

==================  ===========  ===========
Check               Release 1.1  Release 1.2
==================  ===========  ===========
Setup at SS, func   +31.2 ps     +31.2 ps
Hold at FF, func    +0.5 ps      +6.4 ps
Setup at SS, shift  +1,002.1 ps  +1,012.1 ps
Hold at FF, shift   +0.5 ps      +6.4 ps
==================  ===========  ===========

Both worst paths of release 1.2 lie inside the tiles, which are unchanged (release 1.1's tile reads
the same +6.4 ps); the worst path inside the top is +9.5 ps, and ``out_dec`` is +9.5 ps at FF.
Clock slew at the top's register clock pins (make clock-slew): 51.1 ps at SS, 40.4 ps at TT and
37.8 ps at FF (release 1.1: 56.0, 47.7 and 44.5 ps). Sign-off reads the limit at TT: 41.2 ps
(48.1 ps in release 1.1).


Power and area
--------------

Sign-off's power on the bench workload at TT: the block 138.39 mW (release 1.1: 138.89 mW), the
tile 7.62 mW (unchanged). ``make power-by-unit``, top units in mW:

========================  =========  =========  ======  ======
Unit                      1.1 cells  1.2 cells  1.1 mW  1.2 mW
========================  =========  =========  ======  ======
input stage               6,978      6,793      3.10    3.07
window buffer             10,237     7,641      1.93    1.98
scheduler and row buses   8,663      8,563      1.64    1.64
collector                 4,911      4,566      1.48    1.44
pass-through              5,132      4,966      4.54    4.50
repeaters                 1,038      977        0.64    0.44
configuration and resets  492        467        0.09    0.09
clock tree                626        730        2.65    2.43
tiles                     16         16         121.96  121.96
ports                     2,434      2,297      0.87    0.85
------------------------  ---------  ---------  ------  ------
total                     40,527     37,016     138.89  138.39
========================  =========  =========  ======  ======

The top's own cells draw 16.43 mW (16.93 mW). Its cell area is 5,938.6
um2 (6,254.9), with 37,000 cells (40,511), of which 3,854 hold cells (7,728) and 526 clock
buffers (424).


Sign-off
--------

``make-signoff-5``, on the machine with nothing else running (76 minutes)::

   PASS  power        3 of 3 items passed, 428 s
   PASS  clocks       10 of 10 items passed, 462 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  drc          3 of 3 items passed, 630 s
         note: the deck ran on 36 of the die's 72 windows; --seed draws others
         note: 10202 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 607 s
   PASS  power        4 of 4 items passed, 990 s
   PASS  clocks       16 of 16 items passed, 1291 s
   PASS  ir           2 of 2 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 1874 s
         note: the deck ran on 294 of the die's 1470 windows; --seed draws others
         note: 138898 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks of the same run::

   check_floorplan: tile passed
   check_floorplan: top passed
   reset-x rtl top: pass
   reset-x rtl tile: pass
   reset-x netlist top: pass
   reset-x netlist tile: pass
   CELL MIX PASS  (tile 1.71%, top 5.61% of cell area in hold cells, both below 8%)
   scan shift tile: pass
   scan shift top: pass
   flat timing setup SS func: pass, worst slack 31.2 ps
   flat timing hold FF func: pass, worst slack 6.4 ps
   flat timing setup SS shift: pass, worst slack 1012.1 ps
   flat timing hold FF shift: pass, worst slack 6.4 ps
   clock levels: pass at every corner
   IR SPLIT PASS  (tile 0.353%, top 1.360%, together 1.712%)
   module equivalence: tile_sample_rf, tile_decision_rf, mlse_window_buffer proved and compared: pass
   hold reading: 3854 hold cells, equal to the cell-mix check's count; the self-test found both faults
   handoff read-back: 16 passed, 0 failed

=============================  ====================  ====================
Figure                         Release 1.1           Release 1.2
=============================  ====================  ====================
Tile setup at SS               +42.0 ps              +42.0 ps
Tile hold at FF                +6.4 ps               +6.4 ps
Top setup at SS                +70.0 ps              +62.9 ps
Top hold at FF                 +9.7 ps               +9.9 ps
Flat setup at SS               +31.2 ps              +31.2 ps
Flat hold at FF                +0.5 ps               +6.4 ps
Top cells, routed              40,511                37,000
Top cell area                  6,254.9 um2           5,938.6 um2
Top hold cells                 10.11%                5.61%
Block power, TT, bench         138.89 mW             138.39 mW
Top IR drop, M8 every 40 um    1.360%                1.360%
Cross-level pair, worst        27.8 ps (FF)          22.9 ps (SS)
Top clock slew at TT           48.1 ps               41.2 ps
Top global-route overflow      1 track into the      15 tracks into the
                               reserve, none over    reserve, none over
                               full capacity         full capacity
SLVT share, top                2.2%                  2.1%
Scan chains                    24 top, at most 269   24 top, at most 275
=============================  ====================  ====================

Setup at the top fell by 7.1 ps: the tree no longer carries the margin that the layer pricing had
put in, and matching by pairs ended one buffer earlier. The top's global routes use 15 tracks of
the 25% reserve on 15 gcell edges (release 1.1: 1), with no edge over its full capacity, and
detailed routing ended with no violation.


DRC draws
---------

The tile's layout is byte for byte release 1.1's, so its 72 windows, all read by sixteen draws on
that layout, carry over. The top's new layout is read by the default draw of each sign-off run
(294 of 1,470 windows) and by further draws with seeds of their own. Release 1.1's nineteen draws
read 1,281 windows and left 22 outside the tiles or across their edges unread (run record Release
1.1, section DRC draws): (0,34), (1,2), (1,30), (1,32), (2,30), (3,34), (8,16), (12,27), (14,9),
(14,16), (16,16), (16,18), (18,9), (21,25), (23,31), (26,18), (27,16), (29,16), (33,16), (34,9),
(37,0) and (41,18) by column and line. Those 22 were found again by stopping sign-off DRC runs of
release 1.1's nineteen seeds on its rebuilt layout once their window clips were written, and
reading each clip folder with ``scripts/drc_coverage.py``'s window placement; the union is 1,281
windows, as recorded.

The same was done on the new layout for the default seed and seeds 1 to 12 and 23 to 33 (seeds 13
to 22 ran out of memory or disk while writing their clips, and were not read). Of the 22 windows,
seed 29 holds 5, seed 33 adds 3, seed 12 adds 2, and seeds 11, 23, 24, 26 and 32 one each; the
other seven, (1,30), (1,32), (3,34), (14,9), (14,16), (16,18) and (34,9), are in none of the
clips read. The draws then run in full in that order, each as ``--only
drc --seed N`` with its own ``--out``; their results are in the section Release run.


Release run
-----------

Run ``release-1.2``, ``make release`` in a fresh clone of c15c4c2::

   PASS  drc          3 of 3 items passed, 475 s
         note: the deck ran on 36 of the die's 72 windows; --seed draws others
         note: 10202 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 481 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1553 s
         note: the deck ran on 294 of the die's 1470 windows; --seed draws others
         note: 138898 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stood where no locked limits lie beside it, so the lock check printed "not applicable"
at both levels in this run (release 1.1's clone had them and passed it). The lock check was run
on its own in the working checkout of the same commit and passed; the limits in ``signoff/`` are
unchanged since release 1.1.

Own checks of the release run::

   check_floorplan: tile passed
   check_floorplan: top passed
   reset-x rtl top: pass
   reset-x rtl tile: pass
   reset-x netlist top: pass
   reset-x netlist tile: pass
   CELL MIX PASS  (tile, top)
   scan shift tile: pass
   scan shift top: pass
   flat timing setup SS func: pass, worst slack 31.2 ps
   flat timing hold FF func: pass, worst slack 6.4 ps
   flat timing setup SS shift: pass, worst slack 1012.1 ps
   flat timing hold FF shift: pass, worst slack 6.4 ps
   clock levels: pass at every corner
   IR SPLIT PASS
   tile_sample_rf, tile_decision_rf, mlse_window_buffer: proved and compared: pass
   hold reading: 3854 hold cells listed; hold reading found both faults
   port hold flat FF out_dec: worst slack 9.49 ps
   port hold flat FF pt_in: worst slack 16.54 ps
   clock slew TT: 40.4 ps
   handoff read-back: 16 passed, 0 failed

Further DRC draws
-----------------

After the release run, the top's draws of seeds 29, 33, 12 and 11, then 23, 24, 26 and 32, chosen
from their clips as in the section DRC draws, ran in full on the same layout, four side by side at
four cores each (2,594 to 2,764 s each). Each passed, with 137,088 to 140,235 markers in the 13
rules that stock blocks break too and none beyond them. With the default draw they read 980 of the
top's 1,470 windows, and 15 of the 22 windows that release 1.1's draws had left unread; the other
seven, (1,30), (1,32), (3,34), (14,9), (14,16), (16,18) and (34,9), lie in none of the clips
read. The count is from ``scripts/drc_coverage.py`` with the routed DEF:

.. code-block:: text

   build/signoff/mlse_top: 294 windows, 294 distinct so far
   build/signoff/drc12_top_seed29: 294 windows, 442 distinct so far
   build/signoff/drc12_top_seed33: 294 windows, 562 distinct so far
   build/signoff/drc12_top_seed12: 294 windows, 653 distinct so far
   build/signoff/drc12_top_seed11: 294 windows, 732 distinct so far
   build/signoff/drc12_top_seed23: 294 windows, 815 distinct so far
   build/signoff/drc12_top_seed24: 294 windows, 880 distinct so far
   build/signoff/drc12_top_seed26: 294 windows, 933 distinct so far
   build/signoff/drc12_top_seed32: 294 windows, 980 distinct so far
   windows read: 980 of 1470
   not read, wholly inside 16 mlse_tile: 388 of 806 such windows
   not read, elsewhere: 102

Open
----

- DRC of the new top layout: eight draws besides the default one read 980 of 1,470 windows and 15
  of the 22 that release 1.1's draws left unread; the other seven lie in none of the clips read,
  and 102 windows outside the tiles or across their edges are unread on this layout.
- 458 hold cells (35.6 um2, 0.60% of the top's cell area) are needed at neither corner on the
  routed layout, 187 of them on the tiles' outputs, where global and detailed routing put them;
  the cause was not found.
- The input ports' hold cells (3,011 on pt_in, in_i, in_q and in_phase) are the budgets' own
  cost: no CRPR joins the reference pin's clock to the capture flop's. A budget counted from the
  capture register's own clock, or delay cells in place of buffer chains, would change that; the
  first is a change of the specification's budgets and neither was tried.
- The top's clock tree has 526 buffers (424 in release 1.1), and its global routes take 15 tracks
  of the routing reserve (1 in release 1.1).
- Clock slew at SS is 51.1 ps at the top's registers; the 54 ps target is read at TT (40.4 ps).
- As in release 1.1: no timing view of the shift mode; the module proofs cover the functional
  mode only; three mutants of the top's check survive (two equivalent, one caught by the tile
  bench).

