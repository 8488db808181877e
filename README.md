# Diabase-MLSE

Diabase-MLSE is a 16QAM sequence detector that tracks the carrier phase per
survivor, hardened in ASAP7 for 850 MHz. It takes ten samples per cycle, cuts
them into overlapping windows of 28 symbols and detects them in sixteen
identical tiles under one top level, which restores the output order and
carries a 480-bit bus of a neighbouring partition from north to south.

![Routed top level, run release-1.1](doc/figures/top_final.png)

The picture is the routed top of run `release-1.1`: sixteen tiles in four
rows, the input stage and window buffer in the west strip, the pass-through
rows in the channels below rows 0 and 2, and the collector in the channel
between rows 1 and 2. The routed tile of the same run is in
[doc/figures/tile_final.png](doc/figures/tile_final.png). `make figures`
draws both from a build.

## Targets

Figures come from run `release-1.1`, the `make release` of release 1.1 from
a clean checkout of commit 08f15bb. Run `make-signoff-4` (commit
e2bb13f, the same layout) gave the same sign-off figures. The run records
are in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, SS 0.63 V 100 C, 5% OCV | 1.176 ns, slack at least 0 | tile +42.0 ps, top +70.0 ps, flat +31.2 ps | release-1.1 |
| Hold, FF | slack at least 0 | tile +6.4 ps, top +9.7 ps, flat +0.5 ps | release-1.1 |
| Input rate, bench workload | at least 10 symbols per cycle | 10.000 | release-1.1 |
| Output rate, bench workload | at least 10 symbols per cycle | 10.000 | release-1.1 |
| Tile cells | requirements' estimate 27,000; limits' setting 54,000, which the size check reads as the plan and allows 1.5 times | 18,082 synthesized, 19,529 placed | release-1.1 |
| Top cells of its own | requirements' estimate 15,000; limits' setting 30,000 (45,000 allowed by the size check) | 27,674 synthesized, 40,511 placed | release-1.1 |
| Whole partition | about 447,000 placed | 352,975 placed | release-1.1 |
| Outline (die-area goal) | tile at most 6,402 um2, top at most 143,916 um2 | 6,401.2 and 143,915.1 um2 | release-1.1 |
| Tile utilization | 56% | 55% placed, 57.8% routed (cells and taps) | release-1.1 |
| Channels between tiles | at most 12 um | 11.664 um and 10.8 um | release-1.1 |
| SLVT cells | at most 35% per level | tile 6.1%, top 2.2% | release-1.1 |
| Hold buffers | under 8% of tile cell area | tile 1.71% (top 10.11%, no limit) | release-1.1 |
| Static IR drop | 1.5% tile, 1.5% top, 3% together | tile 0.353%, top 1.360% (fed at M8 every 40 um), together 1.713% | release-1.1 |
| Scan chains | at most 400 flops | tile 16 of 255 to 256, top 24 of at most 269; all 296 flushed | release-1.1 |
| Port-register clock skew across levels | 5% of the period or 30 ps | every pair within 30 ps at SS, TT and FF (worst 27.8 ps) | release-1.1 |
| Clock slew | at most 60 ps | tile 35.5 ps, top 48.1 ps | release-1.1 |
| Global-route overflow | none over the 25% reserve | tile 0, top 0 | release-1.1 |
| DRC and LVS | clean (no rule beyond a stock block's) | clean at both levels; DRC windows read over the draws of this layout: tile 72 of 72, top 1,281 of 1,470 | release-1.1, drc-draws-4, drc-draws-5 |
| Power, bench workload, TT | goal 153 mW for the block, 7.9 mW for a tile | 138.9 mW, of which 16 x 7.62 mW in the tiles | release-1.1 |

## Status

Release 1.1 is commit 08f15bb. It recovers power: every entry of the
tile's register files and every half chunk of the top's window buffer now has
its own clock gate as its only write enable, and the block draws 138.9 mW on
the bench workload, against 191.4 mW in release 1.0 and a goal of 153 mW.
One `make release` from a clean checkout of that commit (run
`release-1.1`) rebuilt both levels from the RTL to GDS and ended in SIGNOFF
PASS for `mlse_tile` and `mlse_top` under the release bars, with the power
goals, the recorded figures and an empty pending list, and every check of our
own passed, the proofs of the gated modules against release 1.0 among them.
The run record, with the power of both releases by unit, is
[runs/release-1.1.rst](runs/release-1.1.rst).

Release 1.0 is commit c8658fa, which `make release` still builds. It passed
with setup +57.8 ps (tile) and +115.4 ps (top), hold +8.7 and +1.1 ps, and
191.4 mW (run record [runs/release-1.0.rst](runs/release-1.0.rst)).

The RTL was frozen at commit fb2b858 with the die outline above (419.040 x
343.440 um; tile 84.672 x 75.600 um), and release 1.1 changed it only for
the clock gates. The tile keeps its outline and sizes its core inside it.

What is still open or only partly covered:

- DRC reads a sample of 10 um windows in each run. On this layout sixteen
  tile draws have read all 72 of the tile's windows, and nineteen top draws
  1,281 of the top's 1,470, without a marker beyond the stock rules. Of the
  189 top windows not read, 167 lie wholly inside a tile (run record Release
  1.1, section DRC draws).
- Flat hold across the levels at FF is +0.5 ps (+7.8 ps in release 1.0), on
  the collector's paths to `out_dec`. The window buffer's gated flops moved
  the mean arrival, which the output budgets count from, later than the
  collector's registers.
- The top's hold buffers are 10.11% of its cell area (6.07% in release 1.0).
  The gating removed the enable multiplexers that had delayed the input
  stage's writes into the window buffer, so hold repair now puts 2,920
  buffers on that path. The specification bounds only the tile's share, and
  the cell-mix check reports the top's without a bar.
- The top's IR drop is 1.360% against its 1.5% share with the chip's M8 every
  40 um for each rail, which the integration notes now assume (1.026% at
  20 um, which release 1.0 needed).
- The module proofs against release 1.0 cover the functional mode only
  (`scan_en` at 0), one way, and not glitches on the gated clocks.
- Three mutants of the top's mutant check survive, as in release 1.0. Two are
  equivalent under every input that the interface allows. The third makes a
  traceback report its end one step early, which at the top's pins only sends
  some output beats one cycle sooner; the tile bench fails on it.
- There is no timing view of the shift mode.
- The collector sits in the channel between rows 1 and 2, not in the east
  strip as the plan drew it (run record place-top-fences).
- The window length is L = 28 (design plan, section Size).

## Testing

```
make ci
```

This is what `.ci/run` calls. It runs the sign-off command's lock, design,
bench, mutant and coverage checks on both levels, places the tile and checks
its constraints and supplies, proves the placed tile equal to its RTL, runs
the early sign-off on both levels and holds the placed tile to the floorplan
and scan targets. `make signoff` rebuilds both levels to GDS, runs the whole
sign-off of each and then the project's own checks: flat timing across all
sixteen tiles, clock skew across the levels, the scan flush, the four-state
reset simulation, the floorplan check, the cell mix, the IR split and the
proofs of the clock-gated modules against release 1.0. It also
writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, one stand-alone
SDC per mode) with a manifest in `build/handoff` and reads each back.
`make release` is the same run with the release bars. It took 77
minutes on 15 cores for release 1.1, with the machine to itself.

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
