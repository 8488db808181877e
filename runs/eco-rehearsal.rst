Metal-only change rehearsal
===========================

Both levels now carry clusters of spare cells, 16 in the tile and 61 at the top, each with three
spare inverters among its 19 cells. A late fix can then be made in metal alone: the change list
``eco/LEVEL.eco`` rewires pins of the released layout to spares, and the metal-only stage
(``flow/eco.mk``) routes those nets into a copy of the released database and writes every view of
the level again under ``build/LEVEL_eco``. The sign-off configurations
``signoff/LEVEL-eco.toml`` then judge the result against the released DEF, with the base layers,
ports, pins, outline and clock tree frozen.

This rehearsal (runs ``eco-rehearsal-tile`` and ``eco-rehearsal-top``) routes one change at each
level that keeps the function: two spare inverters of a cluster spliced into a short
register-to-register net beside it, with setup and hold to spare. The released layouts are the
routed tile and top with the spare clusters (tile 20,139 cells, top 38,541 of its own; final DEF
SHA-256 85ef454b... and 921f9430...), and ``make eco-tile`` and ``make eco-top`` (together ``make
eco-rehearsal``) built both changes from the committed lists with the stage's four threads.

Changes
-------

Each list names the pins that change, the net each leaves and the net it joins. The tile's reads::

   spare_7_inv0/A spare_7_lo _06016_
   spare_7_inv0/Y - eco_1_inverted
   spare_7_inv1/A spare_7_lo eco_1_inverted
   spare_7_inv1/Y - eco_1_restored
   g_traceback\[1\].u_traceback.fetch_symbol\[4\]$_DFFE_PP_/D _06016_ eco_1_restored

The top's is the same with cluster 49 and the register
``u_window_buffer.g_chunk[27].g_half[0].half_q[4]``. The nets were chosen from the released
layouts among nets of one driver and one load within 8 um of a cluster, at least 300 ps of setup
at SS and 50 ps of hold at FF, and none on a scan path:

======  =======  ===============================  ===================  ======  ========  =====  =====
Level   Net      Driver to load                   Worst paths          Span    Cluster   Setup  Hold
======  =======  ===============================  ===================  ======  ========  =====  =====
tile    _06016_  _20799_/Y (AO21) to              u_ctrl.trace_bank    0.70    7, 4.6    662.1  55.4
                 traceback 1 fetch_symbol[4]/D    (setup), the flop
                                                  itself (hold)
top     _20328_  _42331_/Y (AO332) to window      u_input_stage        0.49    49, 0.8   483.2  138.0
                 buffer chunk 27 half_q[4]/D      write_position[1]
                                                  and [6]
======  =======  ===============================  ===================  ======  ========  =====  =====

The span runs from driver to load and the cluster's distance from the net's middle to its first
inverter, both in um. Slack is in ps on the released layout, and every path is clocked by clk_dsp
at both ends.

Results
-------

The stage locks every cell, lifts dont_touch from the two spares and the tie net only while they
are rewired, destroys the wires of the four nets touched (the net cut, the two new ones and the
tie net) and routes them incrementally. The fill step placed no cell, since none had moved.

==============================================  ================  ================
Figure                                          Tile              Top
==============================================  ================  ================
Cells added, removed, moved, resized            0, 0, 0, 0        0, 0, 0, 0
Nets rerouted (stage; frozen check)             4; 4              4; 4
Parasitics changed by extraction                77 nets           68 nets
Router violations after routing, router check   0, 0              0, 0
Worst setup at SS, before and after             +19.9, +19.9      +66.1, +66.1
Worst hold at FF, before and after              +6.7, +6.7        +10.8, +10.8
Setup at SS through the changed pin             +662.1 to +637.7  +483.2 to +462.9
Hold at FF through the changed pin              +55.4 to +65.9    +138.0 to +146.3
==============================================  ================  ================

Slack is in ps, as the stage reads it with the released and then the new parasitics. The pair of
inverters costs 24.4 ps of setup in the tile and 20.3 ps at the top, and adds 10.5 and 8.3 ps of
hold. Besides the four nets, extraction gave 73 more nets of the tile (among them clock nets)
slightly different coupling, and 64 more at the top. That moved the timing views by 0.01 ps
(tile) and 0.02 ps (top) at most; the LEFs are unchanged.

Each step's time in seconds, from the stage's log (``eco time``):

==================  =====  =====
Step                Tile   Top
==================  =====  =====
read                1.7    3.2
timing before       0.4    1.8
edits               0.1    1.0
global route        0.1    0.8
detailed route      0.6    3.1
fill                0.1    0.7
write               0.8    4.0
extraction          0.9    5.6
timing after        0.2    1.5
whole make target   15     64
==================  =====  =====

The make targets include the GDS and the three views of each level.

Sign-off
--------

Each run went to its own folder under ``build/signoff_eco``, one at a time with ``-j 4``.

Tile, ``signoff run signoff/mlse_tile-eco.toml --only frozen,equiv,routing,timing,drc,lvs``
(``build/signoff_eco/mlse_tile``, 9 minutes)::

   PASS  frozen       5 of 5 items passed, 67 s
   PASS  equiv        5 of 5 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 96 s
   PASS  routing      6 of 6 items passed, 202 s
   PASS  slack        30 of 30 items passed, 232 s
   PASS  drc          3 of 3 items passed, 542 s
         note: the deck ran on 36 of the die's 72 windows; --seed draws others
   figures: wire_length_um=97181 period_ns=1.176 setup_slack_ns=0.028065 hold_slack_ns=0.004272
   SIGNOFF PARTIAL mlse_tile-eco (not signed off): 13 passed; not run: lock, design, bench, ...

The frozen check found 0 changes in each of its five items, with cells_added, cells_removed,
cells_resized and cells_moved at 0 and nets_rerouted at 4. Equivalence proved 4,091 of 4,091
registers. Of the DRC windows read, two cover the change (x 65.3 to 75.9 um, y 14.5 to 44.1 um).

Tile benches on the change's netlist, ``--only bench,gatesim``
(``build/signoff_eco/mlse_tile_bench``)::

   PASS  bench        11 of 11 items passed, 52 s
   PASS  gatesim      16 of 16 items passed, 185 s
   SIGNOFF PARTIAL mlse_tile-eco (not signed off): 2 passed; ...

Top, ``signoff run signoff/mlse_top-eco.toml --only frozen,equiv,routing,timing,lvs``
(``build/signoff_eco/mlse_top``, 17 minutes)::

   PASS  equiv        6 of 6 items passed, 247 s
   PASS  frozen       5 of 5 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 348 s
         note: traced to their pins, and not checked inside: mlse_tile
   PASS  slack        36 of 36 items passed, 453 s
         note: timed by the project's Liberty views as given, not flat: mlse_tile
   PASS  routing      6 of 6 items passed, 540 s
   PASS  clocks       16 of 16 items passed, 1004 s
   figures: wire_length_um=9.4172e+05 period_ns=1.176 setup_slack_ns=0.06053 hold_slack_ns=0.010672
   SIGNOFF PARTIAL mlse_top-eco (not signed off): 12 passed; not run: lock, design, bench, ...

Again the frozen check found no change in its five items and 4 nets rerouted. Equivalence proved
6,272 of 6,272 registers and 1,568 of 1,568 tile inputs.

Top benches, ``--only bench,gatesim`` (``build/signoff_eco/mlse_top_bench``), with the tiles
from their RTL as the top's netlist has them as blocks::

   PASS  bench        16 of 16 items passed, 104 s
   PASS  gatesim      24 of 24 items passed, 265 s
   figures: bench_input_symbols_per_cycle=10 bench_output_symbols_per_cycle=10 bench_cycles=992

Top DRC, run last, ``--only drc`` (``build/signoff_eco/mlse_top_drc``, 42 minutes)::

   PASS  drc          3 of 3 items passed, 2491 s
         note: the deck ran on 294 of the die's 1470 windows; --seed draws others
         note: 137789 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mlse_top-eco (not signed off): 1 passed; ...

One of the windows read covers the change (x 9.4 to 20.5 um, y 87.7 to 98.7 um).

Sign-off reads setup at SS and hold at FF a few ps apart from the stage: tile +28.1 and +4.3
ps (stage +19.9 and +6.7), top +60.5 and +10.7 ps (stage +66.1 and +10.8). Both levels pass every
check that was run.

Rebuild
-------

``make eco-rehearsal`` into a second pair of folders rebuilt both levels in 75 seconds. The DEF,
netlists, SPEF, Liberty views and LEF came out byte for byte the same, and the GDS files the same
in content, with only the date in their headers differing. The DEF files that sign-off read
(SHA-256 05c5d8ed... and 337d8e67...) are those of the rebuild.

Not run
-------

- The sign-off checks outside these runs (lock, design, coverage, mutants, size, rtl, structure,
  crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record),
  and none of the project's own checks or ``make handoff``.
- The released layout with spares was not signed off here, so sign-off slack has no reading
  before the change.
- DRC reads a sample of windows: 36 of the tile's 72 and 294 of the top's 1,470, each with the
  change's windows among them. No further draw was made.
- The top was routed and signed off with the released tiles. A change at both levels would set
  ``ECO_TILE_DIR=build/mlse_tile_eco`` and sign off with ``-D tile=mlse_tile_eco``; that path was
  not run.
- Flat timing across the levels and the clock pairs of the top against the tile's new views.
