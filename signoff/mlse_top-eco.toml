# Metal-only change of the top, routed into its released layout (make eco-rehearsal). The tiles
# are the released ones; with -D tile=mlse_tile_eco they are those of the tile's change.
include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.supply$supply.toml", "signoff/mlse_top.common.toml"]

[vars]
supply = ""
tile = "mlse_tile"

[files]
synth = "build/mlse_top/synth.v"
def = "build/mlse_top_eco/final.def"
gds = "build/mlse_top_eco/final.gds"

[frozen]
start = "build/mlse_top/final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]

[[macro]]
name = "mlse_tile"
lef = "build/$tile/mlse_tile.lef"
gds = "build/$tile/final.gds"
lib = { slow = "build/$tile/mlse_tile_SS.lib", typical = "build/$tile/mlse_tile_TT.lib", fast = "build/$tile/mlse_tile_FF.lib" }
