include = "signoff/wgrad_tile.limits.toml"
design = "designs/wgrad_tile.json"

# The build folder and the routed layout, which -D can point elsewhere
[vars]
build = "build"
layout = "final"

[files]
synth = "$build/wgrad_tile/synth/wgrad_tile.v"
def = "$build/wgrad_tile/$layout.def"
gds = "$build/wgrad_tile/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/wgrad_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgrad_tile_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "op_data*"
input_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "op_ctrl*"
input_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ps_data*"
output_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ps_valid"
output_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sh_in*"
input_ns = [0.02, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sh_out*"
output_ns = [-0.04, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0.02, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [-0.04, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains by the layout"

# POWER
# Activity of the workload run over its sustained part, from the first pass's last input beat to the first gradient beat
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# POWER GOAL
# The tile's power on the workload window at TT holds what power recovery 1 reached (15.97 mW in release 1.2, 16.63
# in release 1.1). The tile's first two layouts under the 320 ps transition limit on every pin (release 1.3) read
# 16.049 and 16.054 mW, 0.08 mW more, so the bound is 16.1 mW. The recovery's own target, the
# engine's standard-cell power 10% below release 1.1's, was missed and stands in the pending list
# (power.wgrad_engine.std_cells).
[[goal]]
figure = "power_mw"
max = 16.1

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/wgrad_tile.lef"
built = "$build/wgrad_tile/views/wgrad_tile.lef"

[[rebuilt]]
committed = "views/wgrad_tile_*.lib"
built = "$build/wgrad_tile/views/wgrad_tile_*.lib"
