Metal-only change rehearsal
===========================

Both levels carry clusters of spare cells, 16 in the tile and 65 at the top, each with three spare
inverters among its 19 cells. A late fix can then be made in metal alone: the change list
``eco/LEVEL.eco`` rewires pins of the released layout to spares, and the metal-only stage
(``flow/eco.mk``, ``flow/tile_eco/eco.tcl``, ``flow/top_eco/eco.tcl``) routes those nets into a copy
of the released database and writes every view of the level again under ``build/LEVEL_eco``. The
sign-off configurations ``signoff/LEVEL-eco.toml`` then judge the result against the released DEF,
with the base layers, ports, pins, outline and clock tree frozen.

This rehearsal routes one change at each level that keeps the function: two spare inverters of a
cluster spliced into a short register-to-register net beside it, with setup and hold to spare. The
released layouts are those of release 1.3, signed off in run make-signoff-6 (final DEF SHA-256
85ef454b... for the tile and 066c060e... for the top), and ``make eco-rehearsal`` built both
changes from the committed lists with the stage's four threads. It is not part of ``make signoff``
or ``make release``.

Changes
-------

Each list names the pins that change, the net each leaves and the net it joins. The tile's reads::

   spare_7_inv0/A spare_7_lo _06016_
   spare_7_inv0/Y - eco_1_inverted
   spare_7_inv1/A spare_7_lo eco_1_inverted
   spare_7_inv1/Y - eco_1_restored
   g_traceback\[1\].u_traceback.fetch_symbol\[4\]$_DFFE_PP_/D _06016_ eco_1_restored

The top's is the same with cluster 53 and the register
``u_window_buffer.g_chunk[27].g_half[0].half_q[4]``. The nets have one driver and one load, at
least 300 ps of setup at SS and 50 ps of hold at FF, and none lies on a scan path:

======  =======  ===============================  ===========  =====  =====
Level   Net      Driver to load                   Cluster, um  Setup  Hold
======  =======  ===============================  ===========  =====  =====
tile    _06016_  _20799_/Y (AO21) to traceback 1  7, 6.4       662.1  55.4
                 ``fetch_symbol[4]``/D
top     _20328_  _42331_/Y (AO332) to window      53, 2.4      478.4  117.5
                 buffer chunk 27 ``half_q[4]``/D
======  =======  ===============================  ===========  =====  =====

The cluster's distance is from the load's place to the cluster's planned site. Slack is in ps on
the released layout, through the load pin, and every path is clocked by clk_dsp at both ends. A
first top list named cluster 49, the nearest one on an earlier layout; with clusters added at both
ends of the array's margins that index moved to the south margin, 370 um away, and the list was
changed to cluster 53.

Results
-------

The stage locks every cell, lifts dont_touch from the two spares and the tie net only while they
are rewired, destroys the wires of the four nets touched (the net cut, the two new ones and the tie
net) and routes them incrementally. The fill step placed no cell, since none had moved.

==============================================  ================  ================
Figure                                          Tile              Top
==============================================  ================  ================
Cells added, removed, moved, resized            0, 0, 0, 0        0, 0, 0, 0
Nets rerouted (stage)                           4                 4
Router violations after routing                 0                 0
Worst setup at SS, before and after             +19.9, +19.9      +68.1, +68.1
Worst hold at FF, before and after              +6.7, +6.7        +8.4, +8.4
Setup at SS through the changed pin             +662.1 to +637.7  +478.4 to +455.6
Hold at FF through the changed pin              +55.4 to +65.9    +117.5 to +126.7
==============================================  ================  ================

Slack is in ps, as the stage reads it with the released and then the new parasitics. The pair of
inverters costs 24.4 ps of setup in the tile and 22.8 ps at the top, and adds 10.5 and 9.2 ps of
hold.

Each step's time in seconds, from the stage's log (``eco time``), with the machine busy with other
runs:

==================  =====  =====
Step                Tile   Top
==================  =====  =====
read                2.1    9.2
timing before       0.8    5.5
edits               0.3    3.4
global route        0.3    1.8
detailed route      1.6    8.0
fill                0.2    1.1
write               1.9    15.0
extraction          3.5    26.1
timing after        1.1    8.5
==================  =====  =====

On an idle machine an earlier run of the same stage took 15 s for the tile and 64 s for the top,
GDS and the three views of each level included.

Sign-off
--------

Each run went to its own folder under ``build/signoff_eco``, one at a time beside other work.

Tile, ``signoff run signoff/mlse_tile-eco.toml --only frozen,equiv,routing,timing,drc,lvs,bench,gatesim
-j 3`` (``build/signoff_eco/mlse_tile``, 20 minutes)::

   PASS  frozen       5 of 5 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 153 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  equiv        5 of 5 items passed, 412 s
   PASS  slack        30 of 30 items passed, 499 s
   PASS  bench        11 of 11 items passed, 510 s
   PASS  clocks       10 of 10 items passed, 873 s
   PASS  gatesim      16 of 16 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1193 s
   figures: bench_cycles=2338 wire_length_um=97181 period_ns=1.176 setup_slack_ns=0.028065 hold_slack_ns=0.004272
   SIGNOFF PARTIAL mlse_tile-eco (not signed off): 15 passed; not run: lock, design, coverage, ...

Top, ``signoff run signoff/mlse_top-eco.toml --only frozen,equiv,routing,timing,lvs,bench,gatesim
-j 4`` (``build/signoff_eco/mlse_top``, 20 minutes)::

   PASS  equiv        6 of 6 items passed, 278 s
   PASS  frozen       5 of 5 items passed, 379 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  slack        36 of 36 items passed, 555 s
   PASS  bench        16 of 16 items passed, 587 s
   PASS  routing      6 of 6 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  clocks       16 of 16 items passed, 1185 s
   figures: ... setup_slack_ns=0.064229 hold_slack_ns=0.008097
   SIGNOFF PARTIAL mlse_top-eco (not signed off): 14 passed; not run: lock, design, coverage, ...

The top's DRC ran later, alone with two other draws, as ``signoff run signoff/mlse_top-eco.toml
--only drc -j 5`` (run eco-rehearsal-top-drc, 2,257 s) on the changed layout rebuilt by ``make
eco-rehearsal`` from the same change list::

   PASS  drc          3 of 3 items passed, 2257 s
           note: the deck ran on 294 of the die's 1470 windows; --seed draws others
           note: 138746 markers lie in 14 rules that stock blocks break too, and are not judged

Its draw read the windows that hold the change, (1,9) and (2,9) by column and line: the spare
inverters of cluster 53 and the rerouted nets lie between 17.7 and 20.9 um east and 95.2 and
96.2 um north.

At both levels the frozen check found no change in the base layers, ports, pins, outline or clock
tree, with cells_added, cells_removed, cells_resized and cells_moved at 0 and nets_rerouted at 4.
Sign-off reads the same worst slack as on the released layouts (tile +28.1 and +4.3 ps, top +64.2
and +8.1 ps in run make-signoff-6), as the changed pins have hundreds of ps to spare. The top's
benches ran with the tiles from their RTL, since the top's netlist has them as blocks.

Not run
-------

- The sign-off checks outside these runs (lock, design, coverage, mutants, size, rtl, structure,
  crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record),
  and the project's own checks and ``make handoff`` on the changed layouts.
- A change at both levels together: the top would be routed with ``ECO_TILE_DIR=build/mlse_tile_eco``
  and signed off with ``-D tile=mlse_tile_eco``.
- Flat timing across the levels on the changed layouts.
