# Diabase-MLSE

Diabase-MLSE is a 16QAM sequence detector that tracks the carrier phase per
survivor, hardened in ASAP7 for 850 MHz. It takes ten samples per cycle, cuts
them into overlapping windows of 28 symbols and detects them in sixteen
identical tiles under one top level, which restores the output order and
carries a 480-bit bus of a neighbouring partition from north to south.

![Routed top level, run make-signoff-6](doc/figures/top_final.png)

The picture is the routed top of run `make-signoff-6` (release 1.3's layout): sixteen tiles in four
rows, the input stage and window buffer in the west strip, the pass-through
rows in the channels below rows 0 and 2, and the collector in the channel
between rows 1 and 2. The routed tile of the same run is in
[doc/figures/tile_final.png](doc/figures/tile_final.png). `make figures`
draws both from a build.

## Targets

Figures come from run `make-signoff-6`, `make signoff` on release 1.3's layout at commit e540e31,
recorded in runs/signoff.csv. Run `release-1.3`, the `make release` of release 1.3 from a clean
checkout of commit c8033b3, rebuilt the same layout byte for byte and gave the same sign-off
figures. Sign-off now holds the block's power bound and the clock slew target at both levels: run
`make-signoff-7`, `make signoff` at commit 10acf84, rebuilt the same layout byte for byte and
passed with them. The run records are in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, SS 0.63 V 100 C, 5% OCV | 1.176 ns, slack at least 0 | tile +28.1 ps, top +64.2 ps, flat +19.9 ps | make-signoff-6 |
| Hold, FF | slack at least 0; flat at least +5 ps | tile +4.3 ps, top +8.1 ps, flat +7.4 ps in both modes | make-signoff-6 |
| Input rate, bench workload | at least 10 symbols per cycle | 10.000 | make-signoff-6 |
| Output rate, bench workload | at least 10 symbols per cycle | 10.000 | make-signoff-6 |
| Tile cells | requirements' estimate 27,000; limits' setting 54,000, which the size check reads as the plan and allows 1.5 times | 18,082 synthesized, 20,139 placed (304 of them spares) | make-signoff-6 |
| Top cells of its own | requirements' estimate 15,000; limits' setting 30,000 (45,000 allowed by the size check) | 27,674 synthesized, 38,690 placed (1,235 of them spares) | make-signoff-6 |
| Whole partition | about 447,000 placed | 360,914 placed | make-signoff-6 |
| Outline (die-area goal) | tile at most 6,402 um2, top at most 143,916 um2 | 6,401.2 and 143,915.1 um2 | make-signoff-6 |
| Tile utilization | 56% | 55.8% placed with spares (55.2% without), 58.8% routed (cells and taps) | make-signoff-6 |
| Channels between tiles | at most 12 um | 11.664 um and 10.8 um | make-signoff-6 |
| SLVT cells | at most 35% per level | tile 2.9%, top 4.9% | make-signoff-6 |
| Hold buffers | under 8% of the cell area at each level (the specification's bound is the tile's) | tile 2.43%, top 6.38% (goal 6.5%), spares counted apart | make-signoff-6 |
| Static IR drop | 1.5% tile, 1.5% top, 3% together | tile 0.342%, top 1.360% (fed at M8 every 40 um), together 1.702% | make-signoff-6 |
| Scan chains | at most 400 flops | tile 16 of 255 to 256, top 24 of at most 277; all 296 flushed | make-signoff-6 |
| Port-register clock skew across levels | 5% of the period or 30 ps | every pair within 30 ps at SS, TT and FF (worst 20.3, 22.2 and 25.3 ps); sign-off: port registers within 45.5 ps of the mean (limit 58.8) | make-signoff-6 |
| Clock slew | at most 54 ps at the register clock pins at TT, held by sign-off at both levels | tile 36.0 ps, top 40.9 ps (the layout flow reads the top at 49.9 ps at SS) | make-signoff-7 |
| Global-route overflow | none over the 25% reserve | tile 0, top 0 over full capacity (top: 2 tracks into the reserve) | make-signoff-6 |
| DRC and LVS | clean (no rule beyond a stock block's) | clean at both levels; the tile's 72 of 72 windows over the default draw and five more; the top's 1,065 of 1,470 windows (590 of the 664 outside the tiles) over the default draw and eleven more; the top's metal-only change clean in its own draw | make-signoff-6, drc-draws-7, drc-draws-8, eco-rehearsal-top-drc |
| Power, bench workload, TT | at most 139.0 mW for the block; 7.9 mW for a tile; both held by sign-off | 138.77 mW, of which 16 x 7.63 mW in the tiles; spares' leakage 8.2 uW in all | make-signoff-7 |
| Spare cells | at least 1% of the placed cells; every cell within 25 um (tile) or 40 um (top) of a complete cluster | tile 304 in 16 clusters (1.5%), worst reach 18.9 um; top 1,235 in 65 clusters (3.2%), worst reach 37.1 um | make-signoff-6 |

## Status

Release 1.3 adds spare cells to the base layers of both levels, a metal-only ECO stage
rehearsed at both levels, and timing views of the shift mode. No RTL changed. The tile carries 16
clusters of 19 spare cells and the top 65, placed after global placement and tied off, within
18.9 um of every tile cell and 37.1 um of every top cell. `make eco-rehearsal` splices a pair of
spare inverters into one net of each level in metal alone, and the changes passed sign-off's
frozen, equivalence, routing, timing, DRC, LVS and bench checks with no cell added or moved
(run record [runs/eco-rehearsal.rst](runs/eco-rehearsal.rst)). The project's own shift-mode timing
now passes each clock gate on its rising edge, and the hand-off holds Liberty views of both
levels in the shift mode at SS, TT and FF. Release 1.3 is commit c8033b3. One `make release` from a clean checkout of it, beside the locked
limits, with an empty environment and HOME (run `release-1.3`, 48 minutes), rebuilt both levels
from the RTL to GDS and ended in SIGNOFF PASS for `mlse_tile` and `mlse_top` under the release
bars, with the lock check, the power goals, the recorded figures of run `make-signoff-6` and an
empty pending list, and every check of our own passed. Its routed DEFs are make-signoff-6's byte
for byte. The top's five further DRC draws and the DRC of the top's ECO rehearsal ran after the
release, on the same layout, and found nothing beyond the stock rules. The run record is
[runs/release-1.3.rst](runs/release-1.3.rst).

Release 1.2 is commit c15c4c2, which `make release` still builds. It removed the top's hold cells
at their causes: 5.61% of its cell area against 10.11%, setup +42.0 ps (tile) and +62.9 ps (top),
flat +31.2 ps, hold +6.4 and +9.9 ps, flat +6.4 ps, and 138.39 mW (run record
[runs/release-1.2.rst](runs/release-1.2.rst)).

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

- DRC reads a sample of 10 um windows in each run. The tile's 72 windows have all been read on
  release 1.3's tile over the default draw and five more. At the top twelve draws have read 1,065
  of the 1,470 windows; 74 of the 664 outside the tiles are unread, 62 of them across a tile's
  edge (run record Release 1.3, section DRC draws).
- The tile's setup is 13.9 ps below release 1.2's, the spare cells' cost on the survivor loop;
  repairing it back cost 2.4 mW over the block, whose bound is 139.0 mW. Power is 138.77 mW.
- The top's register tree carries 8 matching buffers and 8 delay cells ahead of tile gates for the
  port pairs (worst flat pair 25.3 ps at FF against 30 ps), and its hold cells grew from 3,854 to
  4,499, most on ``pt_in``'s paths, whose budget counts the derate over the whole insertion. 474
  of them are needed at neither corner on the routed layout: 77 on paths into ``out_dec``, which
  the output registers' clock buffers, sized up after the last repair, no longer need, and most of
  the rest padding that the hold repair adds to end points that meet its margin narrowly. A trial
  layout that pads only misses needed 4.30% of hold cells, and was not signed off (run record
  [runs/hold-neither-1.3.rst](runs/hold-neither-1.3.rst)).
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
`make release` is the same run with the release bars. It took 48
minutes on 15 cores for release 1.3 (42 for release 1.2), with the machine to itself.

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
