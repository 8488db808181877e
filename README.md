# Diabase-MLSE

Diabase-MLSE is a 16QAM sequence detector that tracks the carrier phase per
survivor, hardened in ASAP7 for 850 MHz. It takes ten samples per cycle, cuts
them into overlapping windows of 28 symbols and detects them in sixteen
identical tiles under one top level, which restores the output order and
carries a 480-bit bus of a neighbouring partition from north to south.

![Placed top level](doc/figures/top_placed.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_dsp setup at SS, 0.63 V, 100 C | 1.176 ns, slack at least 0 | open | |
| Hold at FF | slack at least 0 | open | |
| Input rate, bench workload | at least 10 symbols per cycle | open | |
| Output rate, bench workload | at least 10 symbols per cycle | open | |
| Tile cells | at most 54,000 (planned 27,000) | open | |
| Top cells of its own | at most 30,000 (planned 15,000) | open | |
| Tile utilization | 56% | open | |
| Channels between tiles | at most 12 um | open | |
| Outline | about 1.2 wide to 1 high | open | |
| SLVT cells | at most 35% per level | open | |
| Hold buffers | under 8% of tile cell area | open | |
| Static IR drop | 1.5% tile, 1.5% top | open | |
| Scan chains | at most 400 flops | open | |
| Port budgets outside | in 470 ps, out 590 ps, pass-through 530 ps, ring 4.5 ns | open | |
| DRC and LVS | clean | open | |

## Status

The specification is written: the design plan with floorplan and budgets,
the interface specification, the review table and the integration notes.
The RTL, the testbenches, synthesis, layout and sign-off are open, and the
design is not signed off.

## Testing

```
make ci
```

This is what `.ci/run` calls. It runs the sign-off command's lock, design,
bench and early checks on both levels, the flow through global placement
with an equivalence check of its netlist, and the project's floorplan and
scan check.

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
| `tb/` | top and tile testbenches |
| `model/`, `tests/cases/` | reference model and the vectors it generates |
| `constraints/` | timing constraints by mode |
| `flow/`, `scripts/` | floorplan, power grid and placement scripts, and the project's own checks |
| `designs/`, `signoff/` | sign-off configuration and limits |
| `tools/` | tool-specific make include, synthesis script and notes |
| `runs/` | run table and run records |
| `build/` | build output, not committed |
