Release 1.1
===========

Release 1.1 recovers power. The tile's two register files and the top's window buffer were
flip-flops with enable multiplexers, clocked on every edge although a cycle writes only a few
entries. Each entry of the files and each half chunk of the window buffer now has its own clock
gate, which is its only write enable (design plan, sections Register files, Window buffer and
Clock gates). Release 1.0 drew 191.42 mW at TT on the bench workload, and release 1.1 draws
138.89 mW against a goal of 153 mW.

Release 1.1 is commit 08f15bb. It was cut by one ``make release`` in a fresh clone of that
commit, with ``build/`` as a plain folder, an empty environment and an empty HOME, on the 15-core
machine with nothing else running. The run took 77 minutes. Both levels passed the sign-off
command's release bars, with the power goals, the record check against ``runs/signoff.csv`` of
run make-signoff-4 and nothing pending::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed, 1988 s
         note: static, with ideal supplies: VDD at the 432 points of power.sources; VSS at the 392 points of power.sources
   PASS  drc          3 of 3 items passed, 3058 s
         note: the deck ran on 294 of the die's 1470 windows; --seed draws others
         note: 135713 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed::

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
   flat timing hold FF func: pass, worst slack 0.5 ps
   flat timing setup SS shift: pass, worst slack 1002.1 ps
   flat timing hold FF shift: pass, worst slack 0.5 ps
   clock levels: pass at every corner
   IR SPLIT PASS
   handoff read-back: 16 passed, 0 failed

The module check of the three gated modules against release 1.0 also passed in this run, each
proved (in 32, 62 and 139 s) and compared in both simulators.

The layouts are those of make-signoff-4: both final DEFs are identical. The hand-off views are in
``build/handoff`` with manifests that name the commit. The top's abstract is byte for byte that
of release 1.0, since the outline and the pins did not change:

=================  ================================================================
View               SHA-256
=================  ================================================================
mlse_tile.lef      6ce0269a9757b17d8d1121057e09c04419933ff9337a9d2580eb038421e567f0
mlse_tile.v        efdff3e091bb17847792267d29ecdd9cd7b820e83e485c0d84401a80ef219495
mlse_top.lef       c4662954b580d7aa7e48013b1c8998fa037330d54f2211128959b26dc12b4352
mlse_top.v         5f0e3cef06c6c3b2452c6999725c66b050e126fddd374c5770c1842ac2209b63
=================  ================================================================

Flat hold across the levels is thin: +0.5 ps at FF on the collector's paths to ``out_dec``
(+7.8 ps in release 1.0). The window buffer's gated flops moved the mean arrival, which the
output budgets count from, later than the collector's registers.

Power by unit
-------------

``make power-by-unit`` sums sign-off's per-instance power by unit, on the release 1.0 layout
(run ``power-1.0``) and on this one. Power is in mW at TT on the bench workload. The tile's
release 1.0 total leaves out two unread inverters that draw nothing.

.. table:: Tile

   ====================  =========  =========  =========  =========
   Unit                  1.0 cells  1.1 cells     1.0 mW     1.1 mW
   ====================  =========  =========  =========  =========
   sample file               2,254      2,180       0.90       0.13
   decision banks            6,819      3,482       2.18       0.73
   rotators                  2,561      2,379       1.20       1.24
   branch metrics            7,692      7,611       3.28       3.05
   add-compare-select        1,872      1,828       0.84       0.80
   traceback                   107        110       0.04       0.04
   control                   1,360      1,340       0.62       0.61
   clock tree                  112        412       1.61       1.01
   ports                       202        187       0.01       0.01
   --------------------  ---------  ---------  ---------  ---------
   total                    22,979     19,529      10.68       7.62
   ====================  =========  =========  =========  =========

.. table:: Top, with each tile at its own run's figure

   ==========================  =========  =========  =========  =========
   Unit                        1.0 cells  1.1 cells     1.0 mW     1.1 mW
   ==========================  =========  =========  =========  =========
   input stage                     6,287      6,978       2.99       3.10
   window buffer                  13,950     10,237       5.07       1.93
   scheduler and row buses         8,806      8,663       1.61       1.64
   collector                       5,230      4,911       1.53       1.48
   pass-through                    4,666      5,132       4.39       4.54
   repeaters                         951      1,038       0.70       0.64
   configuration and resets          491        492       0.09       0.09
   clock tree                        257        626       3.26       2.65
   tiles                              16         16     170.81     121.96
   ports                           2,840      2,434       0.96       0.87
   --------------------------  ---------  ---------  ---------  ---------
   total                          43,494     40,527     191.42     138.89
   ==========================  =========  =========  =========  =========

The files kept 0.86 of their 3.08 mW, for their read multiplexers and write decoders, and the
tile's clock tree, which now counts the 176 gates, fell by 0.60 mW. The tile draws 7.62 mW
against the 7.9 mW that release 1.0's table predicted, which is the tile's goal. The window
buffer kept 1.93 of its 5.07 mW, and its cells include the hold buffers described below.

Layout
------

Synthesis gave 18,082 tile cells (21,710 in release 1.0) and 27,674 top cells (33,701). The
tile's outline is fixed, so the first layout kept the old core, and placement reached only 52.2%
utilization, below the floorplan check's 53% to 59% around the specification's 56%. A trial
that narrowed the tiles to 76.896 um and widened the west strip reached 57.5%, but it moved every
pass-through pin of the block, so it was not kept. The tile's core is now sized
inside the fixed outline: a margin of 2.16 um leaves 5,727.5 um2, and placement reaches 55%
(57.8% routed). The redone tile has no global-route overflow. In release 1.0 one horizontal edge
at (61.0, 62.7) um was a track over; we did not trace which change cleared it.

At the top, the clock tree script had sent every clock gate pin to the root that is matched to
the tiles. The tiles' gates are now picked by instance, and the window buffer's 128 gates hang
from the register root. Built in one run with the register tree, the gated flops came 84 ps
after the other top registers at SS, and the mean arrival moved 42 ps, so the window buffer's
own trees are now built first, and the register tree counts the time behind each gate.

.. table:: Clock arrival at the top's registers, flat, in ps (make clock-levels)

   ======  ==================  ================  ==============  ==============
   Corner  Release 1.0, mean   Ungated, mean     Gated, mean     All, mean
   ======  ==================  ================  ==============  ==============
   SS      424.5               432.0             451.1           441.5
   TT      322.7               324.1             336.5           330.3
   FF      264.5               262.6             271.3           267.0
   ======  ==================  ================  ==============  ==============

Sign-off's mean arrival at the top's registers, which the port budgets count from, moved from
429.5 to 448.4 ps at SS (+18.9 ps), from 327.5 to 336.4 ps at TT (+8.9 ps) and from 269.3 to
272.7 ps at FF (+3.4 ps). The port registers stay within 26.7 ps of it at SS (18.5 ps in release
1.0), and every port-register pair across the tile pins within 27.8 ps at FF, against 30 ps. The
hold of ``pt_in`` into the first pass-through stage at FF is +25.1 ps in flat timing (+7.8 ps in
release 1.0), and the top's worst hold in sign-off is +9.7 ps (+1.1 ps). The clock slew at the
registers is 35.5 ps in the tile and 48.1 ps at the top, on a window buffer flop, against 54 ps.
The clock-gating checks are part of sign-off's slack check, which passed at SS, TT and FF in both
modes.

The enable multiplexers had also delayed the input stage's writes into the window buffer. The
top's hold repair now puts 2,920 of its 7,728 hold buffers on that path (276 in release 1.0), and
the top's hold buffers are 10.11% of its cell area (6.07%). A trial that moved each window buffer
gate one clock buffer earlier left the gated flops 4 ps after the others at FF but gave 10.85%,
so it was not kept. The specification bounds hold buffers only in the tile (1.71% of its area),
and the cell-mix check, which had put the same 8% bar on the top, now reports the top's share.

Sign-off
--------

Run ``make-signoff-4`` was ``make signoff`` on the layout of commit e2bb13f. Both levels passed,
and ``--record`` wrote ``runs/signoff.csv``::

   PASS  ir           2 of 2 items passed, 805 s
   PASS  drc          3 of 3 items passed, 827 s
         note: the deck ran on 36 of the die's 72 windows; --seed draws others
         note: 10202 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, ...

   PASS  power        4 of 4 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1743 s
   PASS  clocks       16 of 16 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 2819 s
         note: the deck ran on 294 of the die's 1470 windows; --seed draws others
         note: 135713 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks of that run were overtaken by the trial layout above, which was built
into the same folder while they ran, and are not counted here. Those of the release run are
below.

=============================  ====================  ====================
Figure                         Release 1.0           Release 1.1
=============================  ====================  ====================
Tile setup at SS               +57.8 ps              +42.0 ps
Tile hold at FF                +8.7 ps               +6.4 ps
Top setup at SS                +115.4 ps             +70.0 ps
Top hold at FF                 +1.1 ps               +9.7 ps
Tile cells, synthesized        21,710                18,082
Tile cells, routed             22,981                19,529
Tile cell area                 3,526 um2             3,282 um2
Tile utilization, routed       58.6%                 57.8%
Top cells, synthesized         33,701                27,674
Top cells, routed              43,478                40,511
Top cell area                  6,457.5 um2           6,254.9 um2
SLVT share, tile and top       14.3%, 1.6%           6.1%, 2.2%
Hold buffers, tile and top     0.92%, 6.07%          1.71%, 10.11%
Tile power                     10.68 mW              7.62 mW
Block power                    191.42 mW             138.89 mW
IR drop, tile and top (VDD)    0.351%, 1.436%        0.353%, 1.360%
Tile overflow                  1 track               0
=============================  ====================  ====================

The top's IR drop is read at the M8 pitch that each release assumes, 20 um for release 1.0 and
40 um for release 1.1.

IR drop at a wider M8 pitch
---------------------------

Release 1.0's top dropped 1.719% with the chip's M8 every 40 um for each rail, over its 1.5%
share, so the integration notes asked for M8 every 20 um. At release 1.1's power the top's drop
at 40 um (``--only ir -D supply=_m8_40um``, run ``ir-m8-40``) is within its share::

   PASS  ir           2 of 2 items passed, 1419 s
         note: static, with ideal supplies: VDD at the 432 points of power.sources; VSS at the 392 points of power.sources

   drop/VDD  1.3597 % (at most 1.5), 9.52 mV at u_tile_r0_c2 (274.476, 301.32)
   drop/VSS  1.2484 % (at most 1.5), 8.74 mV at u_tile_r3_c1 (178.14, 42.12)

With the tile's 0.353% the block drops 1.713% on VDD, within 3%. The integration notes now
assume M8 every 40 um for each rail, and sign-off feeds the top there (1.026% and 0.843% at
20 um). The margin is thinner than at 20 um: the chip's grid keeps 1.287% of the 3% on VDD.

Module proofs and mutants
-------------------------

``make module-equivalence`` holds each changed module to its release 1.0 RTL with ``scan_en``
at 0. The proof reads the gates as enables and proved all three equal (in make-signoff-4 the
sample file in 26 s, the decision file in 48 s, the window buffer in 137 s). The comparison benches in ``verify/``
then drive the new and the old module with the same random writes and reads for 100,000 cycles
at each of three seeds, in both simulators, and every output agreed in every cycle. The runs
wrote about 23,000 sample entries from two ports at once, 2,000 decision-file reset cycles and
2,000 window buffer writes across the buffer's end for each seed. ``make
module-equivalence-selftest`` planted a difference in a copy of each module (the lower port
winning on the sample file, one decision entry's gate held open, one window buffer half's gate
held open): each proof failed, and every comparison failed, at cycles 27, 64 and 23 of seed 1.
The proof covers only the synthesized module in functional mode, one way (every start state of
the new module acts as some start state of the old one), and neither shift mode nor glitches on
the gated clocks.

The mutant checks passed at both levels. Of the tile's 54 mutants, 19 fell in the two files,
among them a gate's enable held at 1 and held at 0, which the tile bench caught. Sign-off proved
four equivalent, all in the files: a test enable inverted at one decision entry's gate, a bit of
one decision entry and one read multiplexer input held at 1, and one sample port's address match
held at 0 in the data select of an entry that only another port writes. The bench caught the
other 50. The top's three survivors are those of release 1.0. No mutant of the new logic
survived, so none is listed as pending.

DRC draws
---------

Each sign-off run reads a sample of the 10 um windows, drawn by its seed, and runs on the default
seed draw the same windows. The draw favours windows with many signal wires, so the sparse ones at
a die's edges come up rarely. Every draw below ran as ``--only drc --seed N`` with its own
``--out`` on the release 1.1 layout, and none found a marker beyond the rules that stock blocks
break too.

The tile's default draw (make-signoff-4 and the release run) and seeds 1 to 12 read 69 of its 72
windows, and seeds 5 and 9 to 12 added none. The three left, (0,7), (7,7) and (8,0) by column and
line, lie on the tile's edges. To find draws that hold them, runs at seeds 13 to 80 were stopped
as soon as sign-off had written their window clips, and scripts/drc_coverage.py read each clip
folder. Seeds 14, 18 and 79 hold the three windows, and those three draws then ran in full
(2,254 to 2,387 s each at one core). With them the tile's 72 windows have all been read.

The top's default draw read 294 of its 1,470 windows, and seeds 1 to 8 ran in full, two at a time
(2,898 to 3,357 s each at six or seven cores). The clips of seeds 7 to 12 showed that each would
add 47 to 59 windows to the first seven draws, so seeds 7 and 8 ran as they came. Together the nine
draws read 948 windows.

For ten more draws, runs at seeds 9 to 56 were stopped once their clips were written, and each
seed's windows were read from its clips. The seeds were then run in full in the order that added
the most windows not yet read (9, 10, 34, 27, 46, 56, 18, 25, 30 and 19), two or three at a time
at five cores each (3,552 to 4,342 s). They added 47 at first and 20 at the end. The nineteen
draws read 1,281 windows. Of the 189 not read, 167 lie wholly inside a tile, where they hold the
tile's layout, which the tile's own draws have read in full, and the top's wiring over it. The
other 22 lie outside the tiles or across their edges. The count is from ``scripts/drc_coverage.py``
with the routed DEF:

.. code-block:: text

   build/signoff/mlse_top: 294 windows, 294 distinct so far
   build/signoff/drc11_top_seed1: 294 windows, 446 distinct so far
   build/signoff/drc11_top_seed2: 294 windows, 557 distinct so far
   build/signoff/drc11_top_seed3: 294 windows, 648 distinct so far
   build/signoff/drc11_top_seed4: 294 windows, 713 distinct so far
   build/signoff/drc11_top_seed5: 294 windows, 784 distinct so far
   build/signoff/drc11_top_seed6: 294 windows, 844 distinct so far
   build/signoff/drc11_top_seed7: 294 windows, 902 distinct so far
   build/signoff/drc11_top_seed8: 294 windows, 948 distinct so far
   build/signoff/drc11_top_seed9: 294 windows, 995 distinct so far
   build/signoff/drc11_top_seed10: 294 windows, 1037 distinct so far
   build/signoff/drc11_top_seed34: 294 windows, 1079 distinct so far
   build/signoff/drc11_top_seed27: 294 windows, 1117 distinct so far
   build/signoff/drc11_top_seed46: 294 windows, 1155 distinct so far
   build/signoff/drc11_top_seed56: 294 windows, 1186 distinct so far
   build/signoff/drc11_top_seed18: 294 windows, 1214 distinct so far
   build/signoff/drc11_top_seed25: 294 windows, 1238 distinct so far
   build/signoff/drc11_top_seed30: 294 windows, 1261 distinct so far
   build/signoff/drc11_top_seed19: 294 windows, 1281 distinct so far
   windows read: 1281 of 1470
   not read, wholly inside 16 mlse_tile: 167 of 806 such windows
   not read, elsewhere: 22

.. list-table::
   :header-rows: 1

   * - Level
     - Draws (seeds)
     - Windows read
     - Stock-rule markers per draw, not judged
   * - tile
     - default, 1 to 12, 14, 18, 79
     - 72 of 72
     - 9,536 to 10,531 in 8 rules
   * - top
     - default, 1 to 10, 18, 19, 25, 27, 30, 34, 46, 56
     - 1,281 of 1,470
     - 133,864 to 137,919 in 13 rules

Not run
-------

There is still no timing view of the shift mode, and the module proofs do not cover shift.
The top's hold buffers have no bar of their own.
