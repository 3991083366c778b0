include = "signoff/wgrad_engine.limits.toml"
design = "designs/wgrad_engine_idle.json"

# The build folder and the routed top, which -D can point elsewhere (the ECO top with engine=$build/wgrad_engine_eco)
[vars]
build = "build"
engine = "$build/wgrad_engine"
layout = "final"
tile_views = "$build/wgrad_tile/views"

[files]
synth = "$engine/synth/wgrad_engine.v"
def = "$engine/$layout.def"
gds = "$engine/$layout.gds"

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
# Activity of the idle run, from 100 clk cycles after the reset release over the next 1,000 cycles with no job. Each
# tile copy counts by default with the tile's own sign-off run, which is the workload, so the idle target runs this
# through a configuration of its own that includes it and sets power.macro_mw of the tile to its idle power.
[power]
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
