# Diabase-MLSE

Diabase-MLSE is a 16QAM sequence detector that tracks the carrier phase per
survivor, hardened in ASAP7 for 850 MHz. It takes ten samples per cycle, cuts
them into overlapping windows of 28 symbols and detects them in sixteen
identical tiles under one top level, which restores the output order and
carries a 480-bit bus of a neighbouring partition from north to south.

![Routed top level, run make-signoff-5](doc/figures/top_final.png)

The picture is the routed top of run `make-signoff-5` (release 1.2's layout, whose DEF run
`release-1.2` rebuilt byte for byte): sixteen tiles in four
rows, the input stage and window buffer in the west strip, the pass-through
rows in the channels below rows 0 and 2, and the collector in the channel
between rows 1 and 2. The routed tile of the same run is in
[doc/figures/tile_final.png](doc/figures/tile_final.png). `make figures`
draws both from a build.

## Targets

Figures come from run `release-1.2`, the `make release` of release 1.2 from a clean checkout of
commit c15c4c2. Run `make-signoff-5` (commit c2015f7, the same layout, recorded in
runs/signoff.csv) gave the same sign-off figures. The run records are in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, SS 0.63 V 100 C, 5% OCV | 1.176 ns, slack at least 0 | tile +42.0 ps, top +62.9 ps, flat +31.2 ps | release-1.2 |
| Hold, FF | slack at least 0 | tile +6.4 ps, top +9.9 ps, flat +6.4 ps | release-1.2 |
| Input rate, bench workload | at least 10 symbols per cycle | 10.000 | release-1.2 |
| Output rate, bench workload | at least 10 symbols per cycle | 10.000 | release-1.2 |
| Tile cells | requirements' estimate 27,000; limits' setting 54,000, which the size check reads as the plan and allows 1.5 times | 18,082 synthesized, 19,529 placed | release-1.2 |
| Top cells of its own | requirements' estimate 15,000; limits' setting 30,000 (45,000 allowed by the size check) | 27,674 synthesized, 37,000 placed | release-1.2 |
| Whole partition | about 447,000 placed | 349,464 placed | release-1.2 |
| Outline (die-area goal) | tile at most 6,402 um2, top at most 143,916 um2 | 6,401.2 and 143,915.1 um2 | release-1.2 |
| Tile utilization | 56% | 55% placed, 57.8% routed (cells and taps) | release-1.2 |
| Channels between tiles | at most 12 um | 11.664 um and 10.8 um | release-1.2 |
| SLVT cells | at most 35% per level | tile 6.1%, top 2.1% | release-1.2 |
| Hold buffers | under 8% of the cell area at each level (the specification's bound is the tile's) | tile 1.71%, top 5.61% (goal 6.5%) | release-1.2 |
| Static IR drop | 1.5% tile, 1.5% top, 3% together | tile 0.353%, top 1.360% (fed at M8 every 40 um), together 1.712% | release-1.2 |
| Scan chains | at most 400 flops | tile 16 of 255 to 256, top 24 of at most 275; all 296 flushed | release-1.2 |
| Port-register clock skew across levels | 5% of the period or 30 ps | every pair within 30 ps at SS, TT and FF (worst 22.9 ps, at SS); sign-off: port registers within 16.2 ps of the mean | release-1.2 |
| Clock slew | at most 54 ps at the register clock pins at TT, as sign-off reads it | tile 35.5 ps, top 41.2 ps (the layout flow reads the top at 51.1 ps at SS) | release-1.2 |
| Global-route overflow | none over the 25% reserve | tile 0, top 0 over full capacity (top: 15 tracks into the reserve) | release-1.2 |
| DRC and LVS | clean (no rule beyond a stock block's) | clean at both levels; the tile's 72 of 72 windows carry over from release 1.1 (same layout); the top's new layout 980 of 1,470 windows over nine draws | release-1.2, drc-draws-6 |
| Power, bench workload, TT | goal 153 mW for the block and at most release 1.1's 138.89 mW; 7.9 mW for a tile | 138.4 mW, of which 16 x 7.62 mW in the tiles | release-1.2 |

## Status

Release 1.2 removes the top's hold cells at their causes. The reading of releases 1.0 and 1.1
(runs/hold-reading.rst) found the window buffer's cells on shift hops between flops of different
clock gates, and thousands of cells put in by repairs on estimates that priced wires on M5 and
M6-M7 and missed extraction. The scan chains now keep each gate's flops together, the top's clock
tree and routing stages price wires by the extraction rules, and the top is matched to the tiles
by its worst port-register pair. The top's hold cells fell from 10.11% to 5.61% of its cell area
(goal 6.5%, bar 8%), its cell area from 6,254.9 to 5,938.6 um2, flat hold at FF rose from +0.5 to
+6.4 ps, and the block draws 138.4 mW against 138.89 mW. The tile is byte for byte release 1.1's,
and no RTL changed. Release 1.2 is commit c15c4c2. One `make release` from a clean checkout of it (run `release-1.2`,
42 minutes) rebuilt both levels from the RTL to GDS and ended in SIGNOFF PASS for `mlse_tile` and
`mlse_top` under the release bars, with the power goals, the recorded figures of run
`make-signoff-5` and an empty pending list, and every check of our own passed. The lock check
printed N/A in that clone, which had no locked limits beside it, and passed on its own in the
working checkout. The run record, with the hold cells of releases 1.0, 1.1 and 1.2 and the top's
further DRC draws, is [runs/release-1.2.rst](runs/release-1.2.rst).

Release 1.1 is commit 08f15bb, which `make release` still builds. It recovered power with clock
gates on the tile's register files and the top's window buffer: 138.89 mW against 191.4 mW, with
setup +42.0 ps (tile) and +70.0 ps (top), hold +6.4 and +9.7 ps, flat hold +0.5 ps and the top's
hold cells at 10.11% (run record [runs/release-1.1.rst](runs/release-1.1.rst)).

Release 1.0 is commit c8658fa, which `make release` still builds. It passed
with setup +57.8 ps (tile) and +115.4 ps (top), hold +8.7 and +1.1 ps, and
191.4 mW (run record [runs/release-1.0.rst](runs/release-1.0.rst)).

The RTL was frozen at commit fb2b858 with the die outline above (419.040 x
343.440 um; tile 84.672 x 75.600 um), and release 1.1 changed it only for
the clock gates. The tile keeps its outline and sizes its core inside it.

What is still open or only partly covered:

- DRC reads a sample of 10 um windows in each run. The tile's 72 windows, all read on release
  1.1's identical tile, carry over. On the top's new layout the default draw and eight draws
  aimed at the 22 windows that release 1.1's draws left unread outside the tiles have read 980 of
  1,470 windows and 15 of the 22, without a marker beyond the stock rules; the other seven are in
  none of the clips read, and 102 windows outside the tiles or across their edges are unread on
  this layout (run record Release 1.2, section Further DRC draws).
- 458 of the top's hold cells (0.60% of its cell area) are needed at neither corner on the routed
  layout, 187 of them on the tiles' outputs; the cause was not found.
- The input ports' 3,011 hold cells are the budgets' own cost, since no CRPR joins the reference
  register's clock to the capture flop's.
- The top's clock tree grew from 424 to 526 buffers, and its global routes take 15 tracks of the
  routing reserve (1 in release 1.1), none over full capacity. Top setup fell from +70.0 to
  +62.9 ps.
- The top's IR drop is 1.360% against its 1.5% share with the chip's M8 every 40 um for each rail.
- The module proofs against release 1.0 cover the functional mode only (`scan_en` at 0), one way,
  and not glitches on the gated clocks.
- Three mutants of the top's mutant check survive, as in release 1.0. Two are equivalent under
  every input that the interface allows. The third makes a traceback report its end one step
  early, which at the top's pins only sends some output beats one cycle sooner; the tile bench
  fails on it.
- The collector sits in the channel between rows 1 and 2, not in the east strip as the plan drew
  it (run record place-top-fences).
- The window length is L = 28 (design plan, section Size).

## Testing

```
make ci
```

This is what `.ci/run` calls. It runs the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, places the tile and checks
its constraints, supplies and spare cell clusters, proves the placed tile equal to its RTL, runs
the early sign-off on both levels and holds the placed tile to the floorplan
and scan targets. `make signoff` rebuilds both levels to GDS, runs the whole
sign-off of each and then the project's own checks: flat timing across all
sixteen tiles, clock skew across the levels, the scan flush, the four-state
reset simulation, the floorplan check, the cell mix, the IR split and the
proofs of the clock-gated modules against release 1.0, the reading of the top's hold cells,
the budgets' reference in flat timing, the clock slew at each corner and the spare cell
clusters of both levels (complete, tied, on their sites and within reach of every cell). It also
writes the hand-off views (GDS, LEF, Liberty of each mode, netlist, SPEF, one stand-alone SDC per
mode) with a manifest in `build/handoff`, reads each back and compares the scan slack of the shift
views with flat timing.
`make release` is the same run with the release bars. It took 42
minutes on 15 cores for release 1.2 (77 for release 1.1), with the machine to itself.

A late fix can be made in metal alone with the spare cells that both levels carry. The change
list `eco/LEVEL.eco` rewires pins to spares, and `make eco-rehearsal` routes both lists into
copies of the released layouts, in `build/mlse_tile_eco` and `build/mlse_top_eco`, which
`signoff/mlse_tile-eco.toml` and `signoff/mlse_top-eco.toml` sign off against the released DEF.
Neither `make signoff` nor `make release` runs it. The run record is
[runs/eco-rehearsal.rst](runs/eco-rehearsal.rst).

## Tools

Sign-off uses the installed `signoff` command (`signoff help` lists its
checks). The tools for synthesis, layout, simulation and equivalence, with
their versions and the step each one runs, are described in
[tools/README.rst](tools/README.rst). The reference model needs Python 3.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | design plan, interface specification, review table, integration notes |
| `rtl/common/`, `rtl/tile/`, `rtl/top/` | SystemVerilog, one module per file |
| `tb/` | top, tile and four-state reset testbenches |
| `model/`, `tests/cases/` | reference model and the vectors it generates |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and GDS scripts |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | sign-off configuration, limits and pending list |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
| `runs/` | run table, run records and the recorded sign-off figures |
| `build/` | build output, not committed |
