# The supply file holds the feed points of the chip's M8 straps (make supply-points). With
# -D supply=_m8_20um it holds those of M8 every 20 um for each rail (make supply-points-20).
include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.supply$supply.toml", "signoff/mlse_top.common.toml"]

[vars]
supply = ""

[files]
synth = "build/mlse_top/synth.v"
def = "build/mlse_top/final.def"
gds = "build/mlse_top/final.gds"

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
gds = "build/mlse_tile/final.gds"
lib = { slow = "build/mlse_tile/mlse_tile_SS.lib", typical = "build/mlse_tile/mlse_tile_TT.lib", fast = "build/mlse_tile/mlse_tile_FF.lib" }
