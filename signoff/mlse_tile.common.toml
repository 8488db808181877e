# Diabase-MLSE tile: sign-off settings of every layout of the tile, released or changed
design = "designs/mlse_tile.json"

# The specification's clock slew at the register clock pins at TT, tighter than the kit's bar
[limits]
clock_slew_ps = 54

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.sdc"]

# Tile budgets: the top keeps 70% of the period outside the tile
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["win_cfg[20]", "win_cfg[21]", "win_cfg[22]", "win_cfg[23]"]
reason = "the loop shift is gain[3:0]; the specification ignores the upper four bits of the gain byte, which the top still sends whole"

# Power recovery of release 1.1: the tile on the bench workload at TT, as release 1.0's power by
# unit predicts it with the register files gated
[[goal]]
figure = "power_mw"
max = 7.9
