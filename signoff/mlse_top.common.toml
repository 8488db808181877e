# Diabase-MLSE top level: sign-off settings of every layout of the top, released or changed
design = "designs/mlse_top.json"

# The specification's clock slew at the register clock pins at TT, tighter than the kit's bar
[limits]
clock_slew_ps = 54

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.sdc"]

# Port drivers and loads of the specification, and the scan ports at half the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Shift keeps the functional budgets, and the scan ports get half the 10 ns period
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["pt_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Crossings of the specification
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["func"]
reason = "outside pins, each through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request*", "u_config_dsp.acknowledge*", "u_config_dsp.fetch*"]
reason = "four-phase handshake of the configuration: request into clk_dsp, acknowledge and fetch into clk_ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.transfer*"]
reason = "the transfer register is written only when a request starts and held until its acknowledge; clk_dsp captures it only on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL declares the scan ports and ties scan_out low"

# The block's power bound: the bench workload at TT
[[goal]]
figure = "power_mw"
max = 139.0
