# Diabase-MLSE

Diabase-MLSE is a 16QAM sequence detector that tracks the carrier phase per
survivor, hardened in ASAP7 for 850 MHz. It takes ten samples per cycle, cuts
them into overlapping windows of 28 symbols and detects them in sixteen
identical tiles under one top level, which restores the output order and
carries a 480-bit bus of a neighbouring partition from north to south.

![Routed top level, run release-1.0](doc/figures/top_final.png)

The picture is the routed top of run `release-1.0`: sixteen tiles in four
rows, the input stage and window buffer in the west strip, the pass-through
rows in the channels below rows 0 and 2, and the collector in the channel
between rows 1 and 2. The routed tile of the same run is in
[doc/figures/tile_final.png](doc/figures/tile_final.png). `make figures`
draws both from a build.

## Targets

Figures come from run `release-1.0`, the `make release` of release 1.0 from
a clean checkout of commit c8658fa. Run `make-signoff-3` (commit a2922d3,
the same layout) gave the same figures. The run records are in
[runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, SS 0.63 V 100 C, 5% OCV | 1.176 ns, slack at least 0 | tile +57.8 ps, top +115.4 ps, flat +45.9 ps | release-1.0 |
| Hold, FF | slack at least 0 | tile +8.7 ps, top +1.1 ps, flat +7.8 ps | release-1.0 |
| Input rate, bench workload | at least 10 symbols per cycle | 10.000 | release-1.0 |
| Output rate, bench workload | at least 10 symbols per cycle | 10.000 | release-1.0 |
| Tile cells | requirements' estimate 27,000; limits' setting 54,000, which the size check reads as the plan and allows 1.5 times | 21,710 synthesized, 22,981 placed | release-1.0 |
| Top cells of its own | requirements' estimate 15,000; limits' setting 30,000 (45,000 allowed by the size check) | 33,701 synthesized, 43,478 placed | release-1.0 |
| Whole partition | about 447,000 placed | 411,174 placed | release-1.0 |
| Outline (die-area goal) | tile at most 6,402 um2, top at most 143,916 um2 | 6,401.2 and 143,915.1 um2 | release-1.0 |
| Tile utilization | 56% | 58.6% (cells and taps, after repair) | release-1.0 |
| Channels between tiles | at most 12 um | 11.664 um and 10.8 um | release-1.0 |
| SLVT cells | at most 35% per level | tile 14.3%, top 1.6% | release-1.0 |
| Hold buffers | under 8% of tile cell area | tile 0.92%, top 6.07% | release-1.0 |
| Static IR drop | 1.5% tile, 1.5% top, 3% together | tile 0.351%, top 1.436% (fed at M8 every 20 um), together 1.787% | release-1.0 |
| Scan chains | at most 400 flops | tile 16 of 255 to 256, top 24 of at most 269; all 296 flushed | release-1.0 |
| Port-register clock skew across levels | 5% of the period or 30 ps | every pair within 30 ps at SS, TT and FF | release-1.0 |
| Clock slew | at most 60 ps | tile 37.0 ps, top 40.9 ps | release-1.0 |
| Global-route overflow | none over the 25% reserve | tile 1 track, top 0 | release-1.0 |
| DRC and LVS | clean (no rule beyond a stock block's) | clean at both levels; DRC windows read over all draws: tile 72 of 72, top 970 of 1,470 | release-1.0 |
| Power, bench workload, TT | | 191.4 mW, of which 16 x 10.68 mW in the tiles | release-1.0 |

## Status

Release 1.0 is commit c8658fa (tag `release-1.0`). One `make release` from a
clean checkout of that commit (run `release-1.0`, 64 minutes) rebuilt both
levels from the RTL to GDS and ended in SIGNOFF PASS for `mlse_tile` and
`mlse_top` under the sign-off command's release bars, with the die-area
goals, the recorded figures and an empty pending list. Every check of our
own passed: flat timing across all sixteen tiles in both modes, the clock
check across the levels, the scan flush of all 296 chains, the four-state
reset simulation of RTL and netlists, the floorplan and layer checks, the
cell mix, the IR split and the read-back of the hand-off views. The run
record is [runs/release-1.0.rst](runs/release-1.0.rst).

The RTL is frozen at commit fb2b858 with the die outline above (419.040 x
343.440 um; tile 84.672 x 75.600 um).

What is still open or only partly covered:

- DRC reads a sample of 10 um windows in each run. Over nineteen tile draws
  all 72 of its windows were read, and over eleven top draws 970 of 1,470,
  all without a marker beyond the stock rules. Of the 500 top windows not
  read, 408 lie over the tiles and 92 in the top's strips and channels (run
  record Release 1.0, section DRC draws).
- The top's hold at FF is +1.1 ps in sign-off (+7.8 ps in flat timing),
  on the paths from `pt_in` into the first pass-through stage, which now sit
  directly below their pins. A hold margin of 20 ps in the flow cost 12% of
  the top's area in hold buffers and was not kept.
- The top's IR drop is 1.436% against its 1.5% share with the chip's M8 every
  20 um for each rail; at 40 um it is 1.719% (run record ir-feed).
- The tile's global route leaves 1 track over the reserve at one edge, none
  over full capacity; the tile layout was left unchanged.
- Three mutants of the top's mutant check survive. Two are equivalent under
  every input that the interface allows. The third makes a traceback report
  its end one step early, which at the top's pins only sends some output
  beats one cycle sooner; the tile bench fails on it.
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
reset simulation, the floorplan check, the cell mix and the IR split. It also
writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, one stand-alone
SDC per mode) with a manifest in `build/handoff` and reads each back.
`make release` is the same run with the release bars. It took 64 minutes
on 15 cores for release 1.0, with the machine to itself.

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
