include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml"]

[files]
synth = "build/mlse_tile/synth.v"
def = "build/mlse_tile/final.def"
gds = "build/mlse_tile/final.gds"
