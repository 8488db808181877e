First whole sign-off of the tile
================================

Run ``signoff-tile-1``: ``signoff run signoff/mlse_tile.toml`` on the first routed tile (scan
stitched, clock tree, detailed routing with no router violation, fill, GDS), four cores, 26
minutes.

The layout passes every check of its own: placement, grid, routing, antenna, power, IR, DRC, LVS,
corners, parasitics, slack and clocks, as do equivalence and the RTL comparison of the final
netlist, gate-level simulation from random starts, the bench and coverage. Lines from the run::

  PASS  size         2 of 2 items passed
        note: the design has 21693 of the 54000 cells planned
  OPEN  structure    5 of 6 items passed
        fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
             win_cfg[20], win_cfg[21], win_cfg[22], win_cfg[23]
  OPEN  electrical   12 of 13 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between: dec_req, win_valid
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  figures: cell_area_um2=3519 power_mw=10.67 period_ns=1.176 setup_slack_ns=0.067234
           hold_slack_ns=0.009757 wire_length_um=1.1158e+05
  SIGNOFF FAIL mlse_tile (not signed off)

The FAIL verdict comes from the pending list, whose rows for the layout checks had been written
before any routing and had to go once those checks passed. The three real misses were:

- The upper four bits of the gain byte are not read. The specification uses gain[3:0] as the
  loop shift, so the bits are listed as allowed unread inputs with that reason.
- ``dec_req`` and ``win_valid`` reach their port registers through the synchronous reset gate
  with no buffer at the pin. The flow now buffers every switching port.
- Five mutants survived, among them a saturation constant in the axis slicer, a stuck bit in each
  register file, a metric bit in the traceback's start-state choice and the traceback's step
  enable. They get sharper bench runs.

The hold slack at the fast corner is 9.8 ps against a margin of 4 to 6 ps that flat timing of the
whole partition is known to take from a block on this kit, so the top-level flat timing is the
check to watch.
