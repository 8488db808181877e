Runs
====

One row per run that decided something. Slacks are the worst at SS for setup and at FF for hold,
in ps, with extracted parasitics after routing and estimated ones before. Overflow is global-route
overflow over the layers' reserve before detailed routing. Each record below the table gives the
paths or report lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-sizing
     - both
     - synthesis
     - tile +13, top -10.6 (ideal clocks)
     - tile 0, top -288
     -
     -
     -
     - 3,064 and 4,876
     - ``synth-sizing.rst``
   * - place-tile-1
     - tile
     - global placement
     - 0 (worst slack +123.9)
     - 0
     -
     -
     -
     - 3,482
     -
   * - place-top-1 to 4
     - top
     - global placement, strips fenced
     - -518 to -1,584
     -
     -
     - congestion 3 to 22 times the target
     -
     -
     - ``place-top-fences.rst``
   * - place-top-5
     - top
     - global placement
     - -101.45
     - -2,350
     -
     -
     -
     -
     - ``place-top-derotator.rst``
   * - reset-x-1
     - top
     - four-state reset simulation of the netlist
     -
     -
     -
     -
     -
     -
     - ``reset-x-crossing.rst``
   * - layout-1
     - tile, top
     - GDS
     - 0 and 0 (+54.9, +96.8)
     - 0, 0
     - +9.5, +5.9
     - 0, 20 tracks
     - 0, 0 router violations
     - 3,519 and 6,370
     - ``layout-1.rst``
   * - signoff-tile-1
     - tile
     - whole sign-off
     - 0 (+67.2)
     - 0
     - +9.8
     -
     - clean
     - 3,519
     - ``signoff-tile-1.rst``
   * - signoff-top-0
     - top
     - whole sign-off of layout-1, stopped before DRC
     - 0
     - 0
     - 0
     -
     - not reached
     - 6,370
     - ``signoff-top.rst``
   * - layout-2
     - tile, top
     - GDS
     - 0 and 0 (+45.9, +112.4)
     - 0, 0
     - +8.7, +10.1
     - 0, 9 tracks
     - 0, 0 router violations
     - 3,526 and 6,366
     - ``layout-2.rst``
   * - signoff-tile-2
     - tile
     - whole sign-off, SIGNOFF PASS
     - 0 (+57.8)
     - 0
     - +8.7
     -
     - clean
     - 3,526
     - ``signoff-tile-2.rst``
   * - flat-timing-2, clock-levels-2, scan-shift-2, cell-mix-2, reset-x-2
     - partition
     - the project's own checks on layout-2
     - 0 (+45.9)
     - 0
     - +8.7
     -
     -
     -
     - ``layout-2.rst``
   * - signoff-top-partial
     - top
     - slack, clocks and electrical on layout-2
     - 0 (+132.7)
     - 0
     - +10.0
     -
     -
     -
     - ``signoff-top.rst``
   * - signoff-top-1
     - top
     - whole sign-off, ended by the out-of-memory killer after crossings
     -
     -
     -
     -
     - not reached
     -
     - ``signoff-top.rst``
   * - make-signoff-1
     - tile, top
     - ``make signoff`` from a clean checkout: both levels SIGNOFF PASS, clock check across the
       levels failed at SS (30.9 ps)
     - 0 and 0 (+57.8, +70.8)
     - 0, 0
     - +8.7, +10.6
     - 1, 6 tracks
     - 0, 0 beyond the stock rules
     - 3,526 and 6,513
     - ``make-signoff.rst``
   * - make-signoff-2
     - tile, top
     - ``make signoff`` from a clean checkout: both levels SIGNOFF PASS, every own check passed
     - 0 and 0 (+57.8, +44.6)
     - 0, 0
     - +8.7, +10.6
     - 1, 7 tracks
     - 0, 0 beyond the stock rules
     - 3,526 and 6,474
     - ``make-signoff.rst``
   * - signoff-tile-3
     - tile
     - whole sign-off of the make-signoff-2 layout with the latency check in the bench,
       SIGNOFF PASS
     - 0 (+57.8)
     - 0
     - +8.7
     -
     - clean
     - 3,526
     - ``make-signoff.rst``
   * - layout-top-3 to 6
     - top
     - routed database: pass-through bits placed in their columns, stage leaves centred, wide
       selects padded
     - 0 (flow +86.9 in layout-top-6)
     - 0
     - +10.1 (flow)
     - 11, 2, 2, 0 tracks
     -
     - 6,458 in layout-top-6
     - ``layout-top-pass.rst``
   * - ir-feed-40, ir-feed-20
     - top
     - power and IR with the chip's M8 crossings as feed points
     -
     -
     -
     -
     -
     -
     - ``ir-feed.rst``
   * - make-signoff-3
     - tile, top
     - ``make signoff`` from a clean checkout of a2922d3: both levels SIGNOFF PASS with the
       die-area goals, every own check passed
     - 0 and 0 (+57.8, +115.4)
     - 0, 0
     - +8.7, +1.1
     - 1, 0 tracks
     - 0, 0 beyond the stock rules
     - 3,526 and 6,458
     - ``make-signoff.rst``
   * - drc-draws
     - tile, top
     - sign-off DRC alone with other draws (16 tile seeds, 4 top seeds) on the layouts of
       make-signoff-3
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - ``make-signoff.rst``
   * - release-1.0
     - tile, top
     - ``make release`` from a clean checkout of c8658fa: both levels SIGNOFF PASS with the
       release bars, every own check passed, figures equal to make-signoff-3
     - 0 and 0 (+57.8, +115.4)
     - 0, 0
     - +8.7, +1.1
     - 1, 0 tracks
     - 0, 0 beyond the stock rules
     - 3,526 and 6,458
     - ``release-1.0.rst``
   * - drc-draws-2
     - tile, top
     - sign-off DRC alone with top seeds 5 to 10 on the release layout; with the earlier draws
       the tile's 72 of 72 windows and the top's 970 of 1,470 have been read
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - ``release-1.0.rst``
   * - power-1.0
     - tile, top
     - sign-off power alone on the release 1.0 layout rebuilt from f5cb96f, summed by unit:
       tile 10.68 mW, of which the two register files 3.08; top 191.42 mW, of which the window
       buffer 5.07
     -
     -
     -
     -
     -
     - 3,526 and 6,458
     - ``power-1.0.rst``
   * - layout-1.1-1
     - tile, top
     - layout of the gated RTL with the tile's old core, the window buffer's gated trees built
       with the register tree: tile placed at 52.2% utilization, below the check's 53%; the
       top's gated flops 84 ps after the others at SS
     - 0 and 0 (+56.9, +80.9 in the flow)
     - 0, 0
     - +7.0, +10.2 in the flow
     - 0, 0 tracks
     -
     - 3,299 and 6,418
     - ``release-1.1.rst``
   * - layout-1.1-narrow
     - tile, top
     - trial: tiles narrowed to 76.896 um for 56% in the same die, the west strip widened to
       69.984 um; every pass-through pin would move, so not kept
     - 0 and 0 (+53.2, +53.1 in the flow)
     - 0, 0
     - +6.6, +10.5 in the flow
     - 0, 0 tracks
     -
     - 3,302 and 6,223
     - ``release-1.1.rst``
   * - layout-1.1-2
     - tile, top
     - the tile's core sized inside its fixed outline (2.16 um margin, 55% placed), the gated
       trees built first; the top's gated flops 19 ps after the others at SS
     - 0 and 0 (+31.2, +84.1 in the flow)
     - 0, 0
     - +6.4, +10.1 in the flow
     - 0, 0 tracks
     -
     - 3,282 and 6,255
     - ``release-1.1.rst``
   * - layout-1.1-3
     - top
     - trial: the window buffer's gates one clock buffer earlier; hold buffers 10.85% of the
       top's cell area against 10.11%, so not kept
     - 0 (+55.0 in the flow)
     - 0
     - +10.1 in the flow
     - 0 tracks
     -
     - 6,292
     - ``release-1.1.rst``
   * - make-signoff-4
     - tile, top
     - ``make signoff`` on the layout of e2bb13f: both levels SIGNOFF PASS with the power
       goals, figures recorded in ``signoff.csv``; tile 7.62 mW, block 138.89 mW
     - 0 and 0 (+42.0, +70.0)
     - 0, 0
     - +6.4, +9.7
     - 0, 0 tracks
     - 0, 0 beyond the stock rules
     - 3,282 and 6,255
     - ``release-1.1.rst``
   * - release-1.1
     - tile, top
     - ``make release`` from a clean checkout of 08f15bb: both levels SIGNOFF PASS with the
       release bars and the power goals, every own check passed, figures equal to
       make-signoff-4; block 138.89 mW
     - 0 and 0 (+42.0, +70.0)
     - 0, 0
     - +6.4, +9.7
     - 0, 0 tracks
     - 0, 0 beyond the stock rules
     - 3,282 and 6,255
     - ``release-1.1.rst``
   * - ir-m8-40
     - top
     - sign-off IR alone with the chip's M8 every 40 um for each rail: 1.360% on VDD and 1.248%
       on VSS, within the 1.5% share, so the integration notes assume 40 um
     -
     -
     -
     -
     -
     -
     - ``release-1.1.rst``
   * - drc-draws-3
     - tile, top
     - sign-off DRC alone on the release 1.1 layout, tile seeds 1 to 12; with the default draw the
       tile's 69 of 72 windows and the top's 294 of 1,470 have been read; top draws stopped
       unfinished and not counted
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - ``release-1.1.rst``
   * - drc-draws-4
     - tile, top
     - sign-off DRC alone on the release 1.1 layout, tile seeds 14, 18 and 79 (chosen from their
       window clips) and top seeds 1 to 8; with the earlier draws the tile's 72 of 72 windows and
       the top's 948 of 1,470 have been read
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - ``release-1.1.rst``
   * - drc-draws-5
     - top
     - sign-off DRC alone on the release 1.1 layout, top seeds 9, 10, 18, 19, 25, 27, 30, 34, 46
       and 56, chosen from the window clips of seeds 9 to 56; with the earlier draws the top's
       1,281 of 1,470 windows have been read
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - ``release-1.1.rst``
   * - hold-reading-1
     - top
     - reading of the routed release 1.0 and 1.1 layouts, rebuilt from c8658fa and 08f15bb:
       hold cells by path group, end point, place, stage and corner; estimates against
       extraction; references and port slacks; clock slew
     - 1.1 sign-off +70.0
     -
     - 1.1 sign-off +9.7, flat +0.5
     -
     -
     - 6,457.5 and 6,254.9
     - Hold reading of releases 1.0 and 1.1
   * - make-signoff-5
     - both
     - make signoff on the release 1.2 layout (commit c2015f7): chains by clock gate, wires priced
       by the extraction rules at the top's tree and routing, matching by the worst port pair;
       SIGNOFF PASS at both levels, every own check passed, ``--record``
     - tile +42.0, top +62.9, flat +31.2
     - 0
     - tile +6.4, top +9.9, flat +6.4
     - top 0 over full capacity (15 tracks into the reserve)
     - 0 beyond the stock rules
     - 3,282.3 and 5,938.6
     - Release 1.2
   * - release-1.2
     - both
     - make release from a clean checkout of c15c4c2, 42 minutes: SIGNOFF PASS at both levels
       under the release bars, record 15 and 18 of 15 and 18, every own check passed; top DEF
       byte for byte make-signoff-5's
     - tile +42.0, top +62.9, flat +31.2
     - 0
     - tile +6.4, top +9.9, flat +6.4
     - top 0 over full capacity (15 tracks into the reserve)
     - 0 beyond the stock rules
     - 3,282.3 and 5,938.6
     - Release 1.2
   * - drc-draws-6
     - top
     - sign-off DRC alone on the release 1.2 layout, seeds 29, 33, 12, 11, 23, 24, 26 and 32,
       chosen from window clips for the 22 windows release 1.1's draws left unread; with the
       default draw 980 of 1,470 windows and 15 of the 22 read
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - Release 1.2
   * - make-signoff-6
     - both
     - make signoff on the release 1.3 layout (commit e540e31): spare clusters at both levels,
       tile delays and latency in the top's matching, output registers' clock delayed, top hold
       margin 8 ps; SIGNOFF PASS at both levels, every own check passed, ``--record``
     - tile +28.1, top +64.2, flat +19.9
     - 0
     - tile +4.3, top +8.1, flat +7.4
     - top 0 over full capacity (2 tracks into the reserve)
     - 0 beyond the stock rules
     - 3,343.0 and 6,140.0
     - Release 1.3
   * - release-1.3
     - both
     - make release from a clean checkout of c8033b3 beside the locked limits, 48 minutes:
       SIGNOFF PASS at both levels under the release bars, lock passed, record 15 and 18 of 15
       and 18, every own check passed; both DEFs byte for byte make-signoff-6's
     - tile +28.1, top +64.2, flat +19.9
     - 0
     - tile +4.3, top +8.1, flat +7.4
     - top 0 over full capacity (2 tracks into the reserve)
     - 0 beyond the stock rules
     - 3,343.0 and 6,140.0
     - Release 1.3
   * - drc-draws-7
     - tile
     - sign-off DRC alone on the release 1.3 tile, seeds 101, 42, 15, 55 and 79, chosen from the
       window clips of seeds 1 to 130; with the default draw all 72 windows read
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - Release 1.3
   * - eco-rehearsal-tile
     - tile
     - metal-only change on the release 1.3 tile: spare inverters 0 and 1 of cluster 7 spliced
       into _06016_; 0 cells added, removed, moved or resized, 4 nets rerouted; sign-off frozen,
       equiv, routing, timing, DRC, LVS, bench and gatesim passed
     - 0 (+28.1; stage +19.9 before and after)
     - 0
     - +4.3 (stage +6.7 before and after)
     -
     - 0 beyond the stock rules, 36 of 72 windows
     - 3,343.0
     - Metal-only change rehearsal
   * - eco-rehearsal-top
     - top
     - metal-only change on the release 1.3 top: spare inverters 0 and 1 of cluster 53 spliced
       into _20328_; 0 cells added, removed, moved or resized, 4 nets rerouted; sign-off frozen,
       equiv, routing, timing, LVS, bench and gatesim passed; DRC not run
     - 0 (+64.2; stage +68.1 before and after)
     - 0
     - +8.1 (stage +8.4 before and after)
     -
     - not run
     - 6,140.0
     - Metal-only change rehearsal
   * - make-signoff-7
     - both
     - make signoff at commit 10acf84 on release 1.3's layout, with the top's power goal at
       139.0 mW and the clock slew held to 54 ps at both levels; SIGNOFF PASS at both levels
       (slew 36.0 and 40.9 ps, power 138.77 mW), every own check passed; both DEFs byte for
       byte make-signoff-6's
     - tile +28.1, top +64.2, flat +19.9
     - 0
     - tile +4.3, top +8.1, flat +7.4
     - top 0 over full capacity (2 tracks into the reserve)
     - 0 beyond the stock rules
     - 3,343.0 and 6,140.0
     - Sign-off from a clean checkout
   * - hold-stage-reading-1
     - top
     - make hold-reading hold-stage-reading on make-signoff-7's layout: the 474 hold cells needed
       at neither corner read back on the stage that added each; 77 on paths into out_dec, freed
       by the output registers' clock buffers sized after the last repair; 365 had the margin
       without their cells on that stage (repair padding); the global-routing repair again on
       release 1.3's clock-tree database: 24 end points under the margin, 1,249 cells added, 34
       when padding only misses
     -
     -
     -
     -
     -
     -
     - Hold cells needed at neither corner, release 1.3
   * - hold-padding-trial
     - top
     - scratch layout of the top from release 1.3's scan database with the hold repair padding
       only misses at the clock tree, global routing and the routed repair; not signed off, not
       used
     - +26.2 (flow's final report)
     - 0
     - +5.6 (flow's final report)
     - 0 over full capacity
     - not run
     - 6,015.9
     - Hold cells needed at neither corner, release 1.3
   * - drc-draws-8
     - top
     - sign-off DRC alone on release 1.3's top (make-signoff-7's build, byte for byte), seeds 8, 7,
       2, 3 and 9, then 4, 5, 6, 10, 11 and 12; with the default draw 1,065 of 1,470 windows read,
       590 of the 664 outside the tiles
     -
     -
     -
     -
     - 0 beyond the stock rules in every draw
     -
     - Release 1.3
   * - eco-rehearsal-top-drc
     - top
     - sign-off DRC alone on the top's metal-only change, with the ECO configuration; its draw read
       the windows of the change
     -
     -
     -
     -
     - 0 beyond the stock rules
     -
     - Metal-only change rehearsal

The sign-off figures that the sign-off command holds later runs to are in ``signoff.csv``,
written by its own ``--record`` option.
