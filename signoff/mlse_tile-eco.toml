# Metal-only change of the tile, routed into its released layout (make eco-rehearsal)
include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml"]

[files]
synth = "build/mlse_tile/synth.v"
def = "build/mlse_tile_eco/final.def"
gds = "build/mlse_tile_eco/final.gds"

[frozen]
start = "build/mlse_tile/final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
