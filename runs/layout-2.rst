Second layout: port buffers, the new top netlist and the clock balance across the levels
=========================================================================================

Run ``layout-2``: both levels from synthesis to GDS, the top from the RTL with the registered
derotator sums (33,717 cells, 6,256 flops), followed by flat timing (``flat-timing-2``) and the
clock check across the levels (``clock-levels-2``).

Port buffers
------------

Sign-off's electrical check had found ``dec_req`` and ``win_valid`` meeting logic with no buffer,
each feeding the synchronous reset's AND ahead of its port register, and 43 such ports at the top.
The scan stage of both levels now puts a buffer on every port right after stitching, so the scan
ports get theirs too::

  scan port buffers: 193 on 201 ports      (tile: all but clk_dsp and the four unread win_cfg bits)
  scan port buffers: 1465 on 1719 ports    (top: the rest already had one buffer from repair)

The tile's floorplan counts one buffer per port in the core, which widened the tile by one grid
step, from 84.240 to 84.672 um.

Top overflow in the west strip
------------------------------

The new netlist overflowed 1,080 tracks in the west strip at the first global route, nearly all
vertical, on M3, M5 and M7 between y = 120 and 220 um::

  [INFO GRT-9011] Tightest area (16.0, 152.8) (18.2, 155.0) um: 106% of what detailed routing can fill

The nets there are the window buffer's write data and read trees, with 20 to 65 loads spread over
100 to 190 um of height, while the cells in that band were only 34 to 39% dense, so the strip had
run out of vertical tracks rather than area. The east strip held only 53 um2 of port buffers, so
8.64 um of its width went to the west strip. The tile outline and the die stay as they were.

==================================  ================  ==========================  ==============
Floorplan                           Placed overflow   After repair, global route  Placed WNS, SS
==================================  ================  ==========================  ==============
West 30.24 um, east 15.12 um        1,080 tracks      1,155 tracks                -43.8 ps
West 38.88 um, east 6.48 um (kept)  3 to 6 tracks     2 to 9 tracks               +20.6 ps
==================================  ================  ==========================  ==============

Soft blockages at the channel mouths moved the last hot spot along the same mouth without removing
it, so they were not kept. The remaining tracks are over the layers' 25% reserve only, none over
full capacity, and detailed routing closed with no violation.

Clock balance across the levels
-------------------------------

After the rebuild, the cross-level clock check failed at SS on 14 port-register pairs, all with the
top register later (worst -38.0 ps, ``u_dsp_reset.tile_reset_n[3]`` to ``u_tile_r0_c3/rst_n_q``).
There were three causes. The tree builder spent skew on timing, leaving 66.6 ps among the top's
registers, and building it without timing gave 38.6 ps. The gate trunk's last buffers stood where
the channels cross, beside the gates of columns 1 and 3, so those tiles were clocked 16 to 20 ps
before columns 0 and 2. Each trunk buffer is now moved to the middle of its loads, from the leaves
up. Last, the matching had compared the tiles with the mean of all top registers, the pass-through
included, and now uses only the registers on the tiles' port paths, repeated on extracted wires.

======================================  ==========================  ==========================
SS, extracted                           Before                      After
======================================  ==========================  ==========================
Top port registers                      424.5 to 475.2 ps           411.7 to 436.0 ps
Tile registers                          419.5 to 436.5 ps           416.3 to 421.9 ps
Worst port-register pair                -38.0 ps                    19.7 ps apart
Hold buffers at the top                 458.8 um2, 6.96%            289.7 um2, 4.55%
======================================  ==========================  ==========================

Result
------

=====================================  ======================  ==============================
Figure                                 Tile                    Top
=====================================  ======================  ==============================
Setup slack SS, FF (extracted)         +45.9, +189.3 ps        +112.4, +287.7 ps
Hold slack SS, FF (extracted)          +12.0, +8.7 ps          +26.2, +10.1 ps
Overflow before detailed routing       0                       9 tracks over the reserve
Router violations                      0                       0
Cells, cell area                       22,981, 3,526 um2       42,764, 6,366 um2
Utilization, cells, taps and macros    58.6%                   76.7%
Hold buffers                           0.92% of cell area      4.55% of cell area
Outline                                84.672 x 75.600 um      419.040 x 343.440 um
=====================================  ======================  ==============================

Flat timing of the whole partition, all sixteen tile netlists with their SPEF under the top
(``flat-timing-2``), passed in both modes::

  inside tiles              45.9 (setup, SS)     8.7 (hold, FF)
  top to tile              512.3                29.8
  tile to top              397.3                44.2
  inside top               117.0                10.1
  flat timing: pass in both modes

The clock check across the levels passed at SS, TT and FF, every port-register pair within 30 ps.

The project's other checks on the same layout passed too. The scan flush (``scan-shift-2``)
shifted a pattern through all 16 tile chains and all 280 top chains with no wrong bit. The cell mix
(``cell-mix-2``) found 14.3% SLVT cells and 0.92% hold-buffer area in the tile, 2.3% and 4.55% at
the top. The four-state reset simulation of both synthesized netlists (``reset-x-2``) left no
control output unknown after reset, which the top's netlist had failed before the configuration
crossing was changed (``reset-x-1``).
