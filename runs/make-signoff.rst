Sign-off from a clean checkout
==============================

Each run here is ``make signoff`` with ``build/`` empty at the start, in a fresh clone unless its
section says otherwise, on the 15-core machine. It synthesizes both levels, lays them out to GDS, signs the tile off beside the
top's layout, then signs the top off on twelve cores and runs the project's own checks and the
hand-off views.

make-signoff-1
--------------

Commit 83c67a9, 80 minutes. The tile came out exactly as in ``layout-2`` (22,981 cells, the same
slacks), and the top was synthesized again for the bounded ``rst_ring_n`` crossing (33,701 cells,
44,321 after layout). Both sign-off runs passed, the top's for the first time whole::

  PASS  drc          3 of 3 items passed, 3420 s
        note: the deck ran on 294 of the die's 1470 windows; --seed draws others
        note: 142592 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, ...
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed except the clock check across the levels, at SS only::

  port-register pairs over 30.0 ps (ps, capture less launch)
      30.9  tile to top  u_tile_r0_c1/dec_data[43]$_SDFF_PP0_ -> u_collector.return_data[43]$_DFF_P_
      30.6  tile to top  u_tile_r0_c1/dec_data[42]$_SDFF_PP0_ -> u_collector.return_data[42]$_DFF_P_
      30.3  tile to top  u_tile_r1_c1/dec_data[43]$_SDFF_PP0_ -> u_collector.return_data[43]$_DFF_P_
  clock levels SS: FAIL, 5 port-register pairs differ by more than 30.0 ps

In every pair the top's register was the later one, by 2 to 31 ps at SS. The matching of the top's
tree to the tiles judged the mean of the SS and FF gaps on placement parasitics, and stopped at
-4.2 ps at SS and +11.4 ps at FF. Routing then made the top's registers later by 9.1 ps at SS, as
it had by 9.0 ps in ``layout-2``, which left the tiles 14.6 ps early on average. One buffer step is
15.7 ps at SS and 9.7 ps at FF, and the mean of the two corners chose the buffer count that left
SS furthest from the tiles.

The matching now judges the SS gap, where the top's registers spread widest, less the 9 ps that
routing adds, and the check after routing judges the SS gap alone. On the same netlist, laid out
again from the tree:

=============================  ==================  ==================
                               make-signoff-1      after the change
=============================  ==================  ==================
Gap after routing, SS / FF     -14.6 / +2.7 ps     +0.8 / +12.4 ps
Worst pair, SS                 30.9 ps             14.4 ps
Worst pair, TT                 17.0 ps             14.4 ps
Worst pair, FF                 12.2 ps             16.5 ps
Flow's setup slack, SS         +59.3 ps            +39.9 ps
Flow's hold slack, FF          +11.0 ps            +11.1 ps
=============================  ==================  ==================

The top's mutant check passed at 90% (27 of 30) and left four survivors. One was a real gap in
the bench: a tile's loop-gain shift that follows the configuration word at all times passed every
run. The ``config_update`` run now ends with a stream whose loop gain flips between 0 and 15 while
tiles take their next pair during the tail of the last one, and that mutant fails it in eight
pairs. The other three stay listed as survivors:

- ``hold_count[tile] == '0`` stuck at 1 in the scheduler's ``tile_free``. A stale ``win_open`` lasts
  at most 5 cycles after an assignment, while the row's burst blocks that row for 13, so the hold
  never decides an assignment. All ports matched the RTL cycle by cycle in every run with the
  mutant in all sixteen tiles.
- ``win_cfg[3]`` inverted on the hold path of row 2's configuration register. A tile reads
  ``win_cfg`` only with chunk A0, exactly three cycles after the load, and the two inversions in
  between cancel.
- Traceback 0 of one tile reporting ``done`` one step early. The last decision still enters the
  output buffer in that cycle and a request reaches the tile three cycles later at the earliest, so
  only the latency changes: some beats leave one cycle earlier with the same content. The bench
  checks content and order, not an exact latency, since the interface specification gives none.
  This is a weakness of the bench, and it stays listed.

make-signoff-2
--------------

Commit 7977795, 75 minutes, with the matching above and the longer ``config_update`` run. The
tile was the same as in the first run. The top's matching stopped one buffer earlier, and every
check passed, so ``make signoff`` ended with status 0::

  SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, ...
  PASS  drc          3 of 3 items passed, 3196 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat timing: pass in both modes
  clock levels: pass at every corner
  IR SPLIT PASS

=================================  ==================  ==================
Top                                make-signoff-1      make-signoff-2
=================================  ==================  ==================
Setup slack, SS (sign-off)         +70.8 ps            +44.6 ps
Hold slack, FF (sign-off)          +10.6 ps            +10.6 ps
Worst cross-level pair             30.9 ps (SS)        16.5 ps (FF)
Clock slew, TT (sign-off)          58.0 ps             58.5 ps
Static IR drop, VDD                1.011%              1.011%
Placed cells                       44,321              44,188
Hold buffers                       5.81% of cells      5.76% of cells
Global-route overflow              6 tracks            7 tracks
Mutants caught, all and control    27/30, 19/20        27/30, 20/20
=================================  ==================  ==================

The worst setup path in both runs goes from the ``out_ready`` pin into the collector's occupancy
count. It lost 26 ps when the top's tree was built with one matching buffer fewer, and it was not
examined further, since it still meets timing. The clock slew at the
pass-through stage-2 flops is 1.5 ps under the limit of 60 ps, the closest margin of the top.

What this run does not cover: DRC reads 294 of the top's 1,470 windows of 10 um and 36 of the
tile's, as the sign-off command draws them, so a marker elsewhere would not be seen. The global
route left 7 tracks over the layers' 25% reserve, none over full capacity, and detailed routing
ended with no violation.

Tile bench after make-signoff-2
-------------------------------

The interface specification now gives the cycle in which ``dec_avail`` rises, and the tile bench
checks it on every pair. On the layout of ``make-signoff-2``, the tile's whole sign-off was run
again with that bench (commit 122c0d4, eight cores, 12 minutes)::

  PASS  mutants      2 of 2 items passed, 660 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, ...

The new check fails on the traceback mutant that survives at the top (``dec_avail[0] rose in pair
cycle 86, expected in pair cycle 87``) and on ``dec_avail`` delayed by one cycle (``dec_avail[0]
did not rise in pair cycle 87``). The top bench cannot carry the same check, because the sign-off
command's design check allows a bench to read only the design's own pins, so that mutant still
survives in the top's mutant check.


make-signoff-3
--------------

``make signoff`` from a clean checkout of commit a2922d3, with an empty environment and HOME,
93 minutes on 15 cores beside the DRC draws below. It carried the die-area goals of the limits,
the top's pass-through placement (run record layout-top-pass) and the IR feed points at the
chip's M8 crossings (run record ir-feed). Both levels ended in SIGNOFF PASS, and every own check
passed, the hand-off read-back included:

::

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing setup SS func: pass, worst slack 45.9 ps
   flat timing hold FF func: pass, worst slack 7.8 ps
   clock levels: pass at every corner
   IR SPLIT PASS (0.351 % + 1.436 % = 1.787 %)
   handoff read-back: 16 passed, 0 failed

===============================  ==============  ==============
Figure (top)                     make-signoff-2  make-signoff-3
===============================  ==============  ==============
Setup at SS                      +44.6 ps        +115.4 ps
Hold at FF                       +10.6 ps        +1.1 ps
Clock slew at TT                 58.5 ps         40.9 ps
IR drop, VDD                     1.011% (1)      1.436%
Global-route overflow            7 tracks        0
Placed cells                     44,188          43,478
Die area                         143,915.1 um2   143,915.1 um2
===============================  ==============  ==============

(1) Fed over the whole M7 straps; make-signoff-3 feeds them at the M8 crossings.

The top's hold at FF fell to +1.1 ps, on ``pt_in[23]`` into its first-stage flop, because that
path is now a short drop from the pin. It is met, and flat timing reads +7.8 ps, but the margin is
thin. The tile's figures are those of make-signoff-2, since its layout is unchanged.

DRC draws
---------

The sign-off DRC reads a weighted draw of 10 um windows in each run. We ran it again alone
(``--only drc --seed N``, each with its own ``--out``) on the layouts of make-signoff-3, whose
DEFs are the same as those of the draws: tile seeds 1 to 16 and top seeds 1 to 4.
``scripts/drc_coverage.py`` places each run's window clips on the die's grid and counts the
distinct windows. Every draw passed, with no marker beyond the rules that stock blocks break.

=====  =====================  ============================  ======================
Level  Runs                   Distinct windows read         Not read
=====  =====================  ============================  ======================
tile   make-signoff-3, 1-16   71 of 72                      (8, 0), south-east
top    make-signoff-3, 1-4    681 of 1,470 (294, 435, 536,  sparse windows along
                              624, 681 after each run)      the edges
=====  =====================  ============================  ======================

The draw favours windows with more wires, so the tile's south-east corner window, which holds
few, was not drawn in seventeen runs, and it stays unread. A top draw took 97 to 170 minutes on
4 cores, beside other work.

Tile seed 18 later drew that window, and more top draws followed on the layout of release 1.0,
which has the same DEFs (run record Release 1.0, section DRC draws).

make-signoff-7
--------------

``make signoff`` at commit 10acf84, 48 minutes, in a working checkout whose ``build/`` was empty at
the start (a new machine), with nothing else running. The commit puts two bounds into sign-off's
configuration of both levels, which until then no check held: the top's power goal at 139.0 mW
(it was 153.0 mW) and ``clock_slew_ps = 54`` under ``[limits]`` at both levels (the kit's bar is
60 ps). Nothing else changed from make-signoff-6, and the routed DEFs came out byte for byte the
same (tile 85ef454b..., top 066c060e...), as did the two LEF abstracts.

Both levels passed, and every check of our own passed::

  mlse_tile  slew/func/TT   36 ps (at most 54), dec_data[40]$_SDFF_PP0_/CLK; 0 of 4091 pins over
  mlse_tile  power_mw       7.6267 (at most 7.9)
  SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, ...
  mlse_top   slew/func/TT   40.948 ps (at most 54), u_window_buffer.g_chunk[9].g_half[0].half_q[23]
             $_DFF_P_/CLK; 0 of 6256 pins over
  mlse_top   power_mw       138.77 (at most 139)
  SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The shift mode reads the same slews. The margins are 13.1 ps of slew at the top, 18.0 ps in the
tile and 0.23 mW of power. The recorded figures in ``runs/signoff.csv`` did not change. The ECO
configurations include the same settings; they were not run again.

