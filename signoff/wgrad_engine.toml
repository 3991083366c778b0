include = "signoff/wgrad_engine.limits.toml"
design = "designs/wgrad_engine.json"

# The build folder and the routed layout, which -D can point elsewhere
[vars]
build = "build"
tile_views = "$build/wgrad_tile/views"
layout = "final"

[files]
synth = "$build/wgrad_engine/synth/wgrad_engine.v"
def = "$build/wgrad_engine/$layout.def"
gds = "$build/wgrad_engine/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wgrad_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgrad_engine_shift.sdc"]

# TIMING
[[timing.port]]
name = ["clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.99]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.225]
output_ns = [0.0, 0.225]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "s_axil_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]
lib = { typical = "$build/sram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]
lib = { typical = "$build/sram_views/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]
lib = { typical = "$build/sram_views/fakeregfile_128x64.lib" }

[[macro]]
name = "wgrad_tile"
lef = "$tile_views/wgrad_tile.lef"
gds = "$tile_views/wgrad_tile.gds"
lib = { slow = "$tile_views/wgrad_tile_ss.lib", typical = "$tile_views/wgrad_tile_tt.lib", fast = "$tile_views/wgrad_tile_ff.lib" }

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the protection fields of the AXI4-Lite port are ignored (Weight-gradient engine: interface, Top level ports)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
         "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
         "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
         "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register holds write data above bit 9 (K, ROWS and STRIPS are the widest), so those bits and their byte enables are not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
to = ["u_core_reset_sync.stages", "u_axil_reset_sync.stages", "u_core_reset_axil_sync.stages", "u_axil_reset_core_sync.stages"]
modes = ["func"]
reason = "asserted at any phase and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_start_crossing.request", "u_start_crossing.acknowledge", "u_done_crossing.request", "u_done_crossing.acknowledge",
        "u_tlast_crossing.request", "u_tlast_crossing.acknowledge", "draining_core"]
reason = "request and acknowledge levels of the start, done and tlast handshakes, and the draining flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.command_k", "u_registers.command_rows", "u_registers.command_strips"]
reason = "the start command has no reset and loads only with an accepted start, so it is stable from the request until the core has taken or dropped it, and the core takes it with the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_job_control.taps_count", "u_job_control.active_count"]
reason = "the performance counts are held after the last tap and taken by the register file with the synchronized done request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched into chains 4 to 7 after global placement"

# POWER
# Activity of the workload run over its sustained part, from the first pass's last input beat to the first gradient beat
[power]
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# POWER GOAL
# The top's own standard cells (clock network, registers and logic; the tile copies, SRAM views and planned macro
# powers apart) on the workload window at TT may not rise above release 1.2's: 47.45 mW on power-route-3, 53.35 in
# release 1.1, bounded at 48.0 mW (1% above). With the tile's bound (wgrad_tile.toml) the engine's standard-cell
# power stays at most 8 x 16.1 + 48.0 = 176.8 mW, 5.2% under release 1.1's 186.40. The target of 10% was missed: the
# pending list holds it (power.wgrad_engine.std_cells).
[[goal]]
figure = "own_cells_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 48.0

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/wgrad_engine.lef"
built = "$build/wgrad_engine/views/wgrad_engine.lef"

[[rebuilt]]
committed = "views/wgrad_engine_*.lib"
built = "$build/wgrad_engine/views/wgrad_engine_*.lib"
