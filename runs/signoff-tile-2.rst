Tile sign-off
=============

Run ``signoff-tile-2``: ``signoff run signoff/mlse_tile.toml --record`` on the tile of
``layout-2``, eight cores, 11 minutes. It ends in SIGNOFF PASS::

  PASS  lvs          7 of 7 items passed
  PASS  slack        30 of 30 items passed
  PASS  electrical   14 of 14 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  figures: synth_cells=21710 die_area_um2=6401.2 core_area_um2=6059.7 cell_area_um2=3526
           wire_length_um=1.1205e+05 power_mw=10.676 setup_slack_ns=0.05775 hold_slack_ns=0.008655
  SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
           goals, faults, record

=========================  =================  ==================
Figure                     signoff-tile-1     signoff-tile-2
=========================  =================  ==================
Setup slack, worst corner  +67.2 ps           +57.8 ps
Hold slack, worst corner   +9.8 ps            +8.7 ps
Port buffers               2 ports missing    all
Mutants caught             25 of 30           30 of 30, 20 of 20
IR drop                    0.42%              0.35%
Verdict                    FAIL (stale rows)  PASS
=========================  =================  ==================

The port buffers came from the flow (``layout-2``) and the mutants from the benches' random runs.
The sign-off's DRC sampled 36 of the tile's 72 windows, as it does for every die of this size. The
clock slew at the clock pins is 37.0 ps against the 60 ps bar, port skew 4.8 ps.
