# Diabase-MLSE

Diabase-MLSE is a 16QAM sequence detector that tracks the carrier phase per
survivor, hardened in ASAP7 for 850 MHz. It takes ten samples per cycle, cuts
them into overlapping windows of 28 symbols and detects them in sixteen
identical tiles under one top level, which restores the output order and
carries a 480-bit bus of a neighbouring partition from north to south.

![Routed top level, run make-signoff-2](doc/figures/top_final.png)

The picture is the routed top of run `make-signoff-2`: sixteen tiles in four
rows, the input stage and window buffer in the west strip, the pass-through
rows in the channels below rows 0 and 2, and the collector in the channel
between rows 1 and 2. The routed tile of the same run is in
[doc/figures/tile_final.png](doc/figures/tile_final.png).

## Targets

Figures come from run `make-signoff-2`, a `make signoff` from a clean
checkout of commit 7977795. The later commits change documents, run records
and the tile bench, which now also checks the cycle in which `dec_avail`
rises; CI runs the changed bench with its mutant and coverage checks, and
the tile's sign-off was run again with it (run record make-signoff). The run
records are in [runs/](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup, SS 0.63 V 100 C, 5% OCV | 1.176 ns, slack at least 0 | tile +57.8 ps, top +44.6 ps, flat +45.9 ps | make-signoff-2 |
| Hold, FF | slack at least 0 | tile +8.7 ps, top +10.6 ps, flat +8.7 ps | make-signoff-2 |
| Input rate, bench workload | at least 10 symbols per cycle | 10.000 | make-signoff-2 |
| Output rate, bench workload | at least 10 symbols per cycle | 10.000 | make-signoff-2 |
| Tile cells | planned 27,000, at most 54,000 | 21,710 synthesized, 22,981 placed | make-signoff-2 |
| Top cells of its own | planned 15,000, at most 30,000 (45,000 in the size check) | 33,701 synthesized, 44,188 placed | make-signoff-2 |
| Whole partition | about 447,000 placed | 411,884 placed | make-signoff-2 |
| Tile utilization | 56% | 58.6% (cells and taps, after repair) | make-signoff-2 |
| Channels between tiles | at most 12 um | 11.664 um and 10.8 um | make-signoff-2 |
| Outline | about 1.2 wide to 1 high | 419.040 x 343.440 um (1.220) | make-signoff-2 |
| SLVT cells | at most 35% per level | tile 14.3%, top 1.6% | make-signoff-2 |
| Hold buffers | under 8% of tile cell area | tile 0.92%, top 5.76% | make-signoff-2 |
| Static IR drop | 1.5% tile, 1.5% top, 3% together | tile 0.351%, top 1.011%, together 1.362% | make-signoff-2 |
| Scan chains | at most 400 flops | tile 16 of 255 to 256, top 24 of at most 269; all 296 flushed | make-signoff-2 |
| Port-register clock skew across levels | 5% of the period or 30 ps | at most 14.4 ps (SS), 16.5 ps (FF) | make-signoff-2 |
| Clock slew | at most 60 ps | tile 37.0 ps, top 58.5 ps | make-signoff-2 |
| DRC and LVS | clean (no rule beyond a stock block's) | clean at both levels | make-signoff-2 |
| Power, bench workload, TT | | 193.0 mW, of which 16 x 10.68 mW in the tiles | make-signoff-2 |

## Status

Both levels are signed off. `make signoff` from a clean checkout of commit
7977795 (run `make-signoff-2`) rebuilt both levels from the RTL to GDS, ended
both sign-off runs in SIGNOFF PASS, and passed every check of our own: flat
timing across all sixteen tiles in both modes, the clock check across the
levels, the scan flush of all 296 chains, the four-state reset simulation of
RTL and netlists, the floorplan and layer checks, the cell mix and the IR
split. The pending list is empty.

The RTL is frozen at commit fb2b858, the last RTL change, with the die
outline above (419.040 x 343.440 um, 143,915 um2; tile 84.672 x 75.600 um). A
later RTL change needs a reason from a report, a review or a failing test.

What is still open or only partly covered:

- DRC reads a sample of 10 um windows, as the sign-off command draws them:
  294 of the top's 1,470 and 36 of the tile's 72.
- Three mutants of the top's mutant check survive. Two are equivalent under
  every input that the interface allows. The third makes a traceback report
  its end one step early, which at the top's pins only sends some output
  beats one cycle sooner, and the top's specification gives no exact latency.
  The tile bench now checks the cycle in which `dec_avail` rises and fails on
  that change, but the top bench may read only the top's pins (run record
  make-signoff).
- The top's clock slew is 58.5 ps against the limit of 60 ps, at the
  pass-through's second stage.
- The top has 7 tracks of global-route overflow against the layers' 25%
  reserve before detailed routing, none over full capacity; detailed routing
  is clean.
- The top's own cells are more than twice the plan's estimate and above its
  planned 30,000, because of the window buffer's four read ports; sign-off's
  size check allows 1.5 times and passes.
- The collector sits in the channel between rows 1 and 2, not in the east
  strip as the plan drew it (run record place-top-fences).
- The window length is L = 28, not the L = 32 that comes nearest the tile's
  estimate (run record synth-sizing).
- CI took 12 minutes on a fresh clone of commit 122c0d4, with an empty
  environment and HOME and the machine otherwise idle; the top's mutant
  check, run beside the tile's flow, sets that time.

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
collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in
`build/handoff`. It takes about 75 minutes on 15 cores, and the top's
sign-off run needs the machine to itself.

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
