# Diabase-MLSE

Diabase-MLSE is a 16QAM sequence detector that tracks the carrier phase per
survivor, hardened in ASAP7 for 850 MHz. It takes ten samples per cycle, cuts
them into overlapping windows of 28 symbols and detects them in sixteen
identical tiles under one top level, which restores the output order and
carries a 480-bit bus of a neighbouring partition from north to south.

![Routed top level, run layout-2](doc/figures/top_final.png)

The picture is the routed top of run `layout-2`: sixteen tiles in four rows,
the input stage and window buffer in the west strip, the pass-through rows in
the channels below rows 0 and 2, and the collector in the channel between rows
1 and 2. The routed tile is in [doc/figures/tile_final.png](doc/figures/tile_final.png).

## Targets

Figures come from the runs named in the last column, on the layout of run
`layout-2`, built by the flow of commit 45fcead. The later commits add one
bounded crossing to the top's constraints and the top's views, and change no
RTL. The run records are in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, SS 0.63 V 100 C, 5% OCV | 1.176 ns, slack at least 0 | tile +57.8 ps, top +132.7 ps, flat +45.9 ps | signoff-tile-2, signoff-top-partial, flat-timing-2 |
| Hold, FF | slack at least 0 | tile +8.7 ps, top +10.0 ps, flat +8.7 ps | signoff-tile-2, signoff-top-partial, flat-timing-2 |
| Input rate, bench workload | at least 10 symbols per cycle | 10.000 | signoff-top-1 bench |
| Output rate, bench workload | at least 10 symbols per cycle | 10.000 | signoff-top-1 bench |
| Tile cells | planned 27,000, at most 54,000 | 21,710 synthesized, 22,981 placed | synth-sizing, signoff-tile-2 |
| Top cells of its own | planned 15,000, at most 30,000 (45,000 in the size check) | 33,625 synthesized, 42,764 placed | synth-sizing, layout-2 |
| Whole partition | about 447,000 placed | 410,460 placed | layout-2 |
| Tile utilization | 56% | 58.6% (cells and taps, after repair) | signoff-tile-2 |
| Channels between tiles | at most 12 um | 11.664 um and 10.8 um | layout-2, floorplan check |
| Outline | about 1.2 wide to 1 high | 419.040 x 343.440 um (1.220) | layout-2 |
| SLVT cells | at most 35% per level | tile 14.3%, top 2.3% | cell-mix-2 |
| Hold buffers | under 8% of tile cell area | tile 0.92%, top 4.55% | cell-mix-2 |
| Static IR drop | 1.5% tile, 1.5% top, 3% together | tile 0.35%, top passed on layout-1, open on layout-2 | signoff-tile-2, signoff-top-0 |
| Scan chains | at most 400 flops | tile 16 of 255 to 256, top 24 of at most 261; all 296 flushed | layout-2, scan-shift-2 |
| Port-register clock skew across levels | 5% of the period or 30 ps | at most 19.7 ps (SS) | clock-levels-2 |
| DRC and LVS | clean | tile clean; top LVS clean on layout-1, DRC open | signoff-tile-2, signoff-top-0 |

## Status

The tile is signed off: its whole sign-off run ends in SIGNOFF PASS
(signoff-tile-2). The top is not signed off. Its whole sign-off on the
final layout (signoff-top-1) passed every check it reached, through
crossings, and was then ended by the machine's out-of-memory killer; slack,
clocks and electrical passed in a separate run on the same layout, and the
whole run of the earlier layout passed everything it finished but the RTL
comparison of its stale netlist. DRC, LVS, IR, gate-level simulation and the
levels check of the top on the final layout are open.

The RTL is frozen at commit fb2b858, the last RTL change, with the die
outline above (419.040 x 343.440 um, 143,915 um2; tile 84.672 x 75.600 um). A
later RTL change needs a reason from a report, a review or a failing test.

What is still open:

- The top has 9 tracks of global-route overflow against the layers' 25%
  reserve before detailed routing, none over full capacity; detailed routing
  is clean.
- The top's own cells are more than twice the plan's estimate and above its
  planned 30,000, because of the window buffer's four read ports; sign-off's
  size check allows 1.5 times and passes.
- The collector sits in the channel between rows 1 and 2, not in the east
  strip as the plan drew it (run record place-top-fences).
- The window length is L = 28, not the L = 32 that comes nearest the tile's
  estimate (run record synth-sizing).
- `make signoff` has not yet been run from a clean checkout: every stage and
  check it calls was run in the working tree with the same targets.
- CI took 20 minutes on a fresh clone with the machine otherwise idle; the
  top's mutant check, run beside the tile's flow, sets that time.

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
reset simulation, the cell mix and the IR split.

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
