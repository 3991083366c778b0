# Weight-gradient engine

The weight-gradient engine computes the weight gradients of 3x3 convolutions for an edge training NPU, from BF16
activations and output gradients to FP32 results, at 64·C multiply-accumulates a cycle. It is built on ASAP7 for
1.11 GHz (900 ps) at SS, 0.63 V, 100 C, as a hardened tile (`wgrad_tile`, eight lanes) placed eight times in a row under
the top level (`wgrad_engine`), which holds 16 SRAM macros, the cross-tile reduction, the FP32 gradient banks, the
sequencer, a 256-bit input stream, a 128-bit gradient stream and an AXI4-Lite register file. C, the input channels per
lane, is 5.

![Top level after placement (power-route-3 and -5, release 1.2): SRAM macros by kind along the north edge, the row of eight
tiles along the south edge, and the top's standard cells coloured by unit](doc/images/engine_placement.png)

**Release 1.2.** Release 1.2 is power recovery 1 (`runs/power_1.rst`): both levels laid out anew, with ECO 1's
function as ordinary RTL in `rtl/top/engine_registers.sv` (3d21442) and the tile's capture registers behind a clock
gate (fe8b799). Ports, registers, C and the tile's latency are release 1.1's. It is the build of 2762d57: a clean
checkout with an empty build folder, `make release THREADS=4 SIGNOFF_CORES=8`, rebuilt the tile (power-route-3) and
the top (power-route-5, whose flow ends with an electrical ECO stage on the routed top), and signed both off with
`--record`: tile sign-off 8, SIGNOFF PASS with 28 checks, and top sign-off 8, SIGNOFF PASS with 30 checks. The
project's checks and both levels' `signoff run --release` passed on the same layouts; they were started by hand,
after `make release` was stopped as its checks began, so that the top's release run could go beside them
(`runs/release_1_2.rst`). A first build, of 103e137, failed the top's sign-off on one pin's slew (320.7
ps at SS against 320 ps), which the electrical ECO stage now repairs. The engine's standard-cell power on the
workload window is 175.24 mW against 186.40 mW in 1.1 (-6.0%): the tile reads 15.97 mW against 16.63, the top's own
cells 47.45 mW against 53.35. The target was 10% (at most 167.76 mW); it was missed after three attempts, and the
miss stands in the pending list (`power.wgrad_engine.std_cells`), in `doc/release_notes.rst` and in the power record:
most of what is left is on the clock pins of registers that load data in 98% of cycles. The top is 6.48 um less tall
(912 rows for 936) and holds 77 spare clusters where 1.1 had 85 (pending, `spares.wgrad_engine.count`); the tile's
outline and LEF are 1.1's.

**Earlier releases.** Release 1.1 (7b99535) is release 1.0 with ECO 1, a metal-only change on the 1.0 top that
let TLAST_ERR raise `irq` under IRQ_ENABLE bit 1 (`runs/eco_1.rst`, `runs/release_1_1.rst`). Release 1.0 (5ab25fb)
is the first release (`runs/release_1_0.rst`). A build of either commit rebuilds that release.

The RTL froze at 770ec1b, which reopened the freeze of 54d7e64 for design review F7 (the drain queue behind
`m_axis_tready`). Release 1.2 changes it twice, each change with its reason: ECO 1's register in the RTL (the
released function of 1.1) and the tile's capture clock gate (the tile's registers row of the power breakdown).

## Targets and results

Figures come from the release 1.2 build (commit 2762d57), whose layouts are the tile of power-route-3 and the top
of power-route-5, and the runs named in the last column; the records are in `runs/`. Tile sign-off 8 and top
sign-off 8 are that build's recorded sign-off runs, and "release checks" its `make signoff-checks`. Top figures rest on the SRAMs' typical-only views and are estimates in that respect.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Setup slack at 900 ps, both modes, SS/TT/FF | >= 0 | +11.5 ps (SS) | +13.1 ps (SS) | tile sign-off 8, top sign-off 8 |
| Hold slack, both modes, SS/TT/FF | >= 0 | +14.1 ps (FF, both modes) | +11.6 ps (FF, both modes) | same |
| Outline (goal of the specification) | tile <= 6,550 um2, top <= 128,400 um2 | 6,483 um2 | 124,156 um2 | same |
| Power on the workload's sustained window (TT) | standard cells of the engine 10% under 1.1's (<= 167.76 mW) | 15.97 mW (16.63 in 1.1) | 306.06 mW with the tile copies; standard cells 175.24 mW (-6.0%, missed, pending) | same, `make power-target` |
| Idle power, engine after reset, no job (TT) | not above 1.1's (137.36 mW) | 0.236 mW (0.488 in 1.1) | 135.44 mW (137.36 in 1.1); the top's own cells 3.70 mW against 3.62, 2.4% higher, in the clock tree's 28 more buffers | `make idle-power` on power-route-5 and on the 1.1 layouts, `runs/power_1.rst` |
| `irq` on TLAST_ERR, IRQ_ENABLE bit 1 (ECO 1's function, now RTL) | as `doc/interface.rst` gives it | | the locked bench's runs pass on the RTL and in sign-off's gate-level runs; equivalence of the routed top and the RTL | top sign-off 8 (bench, gatesim, equiv) |
| TLAST_ERR set in the cycle of its own write-1-to-clear | the event wins | | TLAST_ERR and `irq` stay 1 in all six trials, RTL and routed netlist | `make tlast-clear` (RTL), release checks (routed netlist) |
| MACs per cycle (64·C) | 320 | 320 over two strips of nine rows, and over 40 passes at K = 8 | | bench `workload`, `rate` |
| Sustained input rate at C = 5, K = 8 | (5K + 4C) / 9K = 0.83 beats a cycle; a source that offers at least 5K + 4C beats in every stretch of 9K - 3 cycles never makes a pass wait | | ACTIVE = TAPS with the source idle one cycle in N for N = 8 to 16, and with 5% random gaps; at two rows and two strips (K = 8 and 9), ACTIVE = TAPS with one pause of each length up to 4K - 4C - 3 cycles before beat 4C + 10K, 5C + 10K or 6C + 10K, and with the source idle one cycle in 8 or 9 at every phase | bench `rate` runs (`make test`), engine bench rate run (`make engine-unit-rate`) |
| Gradient stream under back-pressure | order, `tlast`, a beat every cycle while ready is held | | every beat and `tlast` right with ready random and held low for hundreds of cycles; no gap in any drain with ready held at 1 | bench `drain_stall` runs (`make test`) |
| Tile latency, operand to partial-sum pins | <= 8, equal in every tile | 6 cycles on the RTL, the routed tile and all eight tiles of the engine bench | | `make tile-latency`, `tile-latency-netlist`, `test-engine-unit` |
| Tile clock insertion / skew | <= 380 / 60 ps | 204.5 / 51.3 ps at SS (derated early against late) | | release checks (`make tile-targets`) |
| Top clock insertion / skew over every register of the hierarchy | <= 650 / 120 ps | | 414.7 / 107.9 ps at SS, 257.5 / 58.6 ps at FF | release checks (`make hierarchy-timing`) |
| Flat timing of the hierarchy | >= 0 | | setup +17.7 ps at SS, hold +11.9 ps at FF; adjacent tiles' clock pins within 4.3 ps at FF | same |
| Tile views against flat timing, each tile port, setup and hold | within 10 ps | | all 6,002 checks of each session within 3.8 ps at SS and 1.7 ps at FF | same |
| Top views against the top's flat timing, each top port | within 10 ps | | all 962 checks of each session within 1.1 ps at SS and 0.8 ps at FF, each mode on its own view | release checks (`make engine-views-check`) |
| SLVT share per level | <= 25% | 0% | 0% | release checks (`make tile-check engine-check`) |
| Static IR drop | 1% tile, 2% top | 0.39% | 1.69% (11.9 mV), each tile at 15.97 mW | tile sign-off 8, top sign-off 8 |
| Utilization | 68% tile, 62% top | 68.6% | 61.7% | release checks (floorplan checks) |
| Tile aspect ratio | about 1.7 | 1.70 | | same |
| Channels between macros | <= 10 um | | 9.976 um | same |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass; worst slew 250.6 ps at SS against 320 ps | tile sign-off 8, top sign-off 8 |
| Mutants caught, all / control logic | 85% / 70% | 30 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | same |
| Scan chains shifted through the routed netlists | all | 4 chains a tile, 8,496 to 8,512 flops through the row | 3,884, 3,884, 3,882 (clk) and 200 (axil_clk) flops | release checks (`make scan-shift`) |
| Control outputs known after reset, four states | all | | all 11, RTL and routed netlist | release checks (`make reset-four-state`) |

Die and utilization: the tile is 62.2 x 104.2 um (6,483 um2) at 68.6%, and the top 499.8 x 248.4 um (124,156 um2) at
61.7%. Release 1.1's figures are in `runs/release_1_1.rst` and release 1.0's in `runs/release_1_0.rst`.

## Size

The requirements give the engine as about 310,000 placed cells. The specification's planned size is the count of
this design at C = 5 (`runs/synthesis_2.rst`):

| Cells | Tile | Top, tiles apart | All levels | Run |
|---|---|---|---|---|
| synthesized | 29,048 | 44,381 | 276,765 | tile sign-off 8, top sign-off 8 |
| placed standard cells, buffers, ties and spares included | 33,025 | 63,767 | 327,967 | tile sign-off 8, top sign-off 8 (placement) |
| spare cells among them, with their tie cells | 288 | 693 | 2,997 | the spare stage's report of each level |

The top lost about 24,000 buffers in power recovery 1 (87,865 placed cells in release 1.1), and 8 of its 85 spare
clusters with its shorter core (open, `spares.wgrad_engine.count`). C = 4 gave 220,269 cells over all levels by
sign-off's count, 29% under the requirements' figure; C = 5 is the largest value that the requirements accept. The
locked limits' cells entry (68,000 at each level) is a ceiling, which both levels stay under.

## Pictures

Made by `make pictures` and `make congestion-map` from the release layouts; `doc/images/README.rst` says how.

![Top level after routing (power-route-5, release 1.2): signal wires over the tile row and the SRAM macros, power
hidden](doc/images/engine_layout.png)

![ECO 1 on the 1.0 top (release 1.1): the register file and the spare clusters spare_9_10 (left) and spare_9_11 (right), x = 250 to
296 um, y = 232 to 256 um, with every net that the ECO added or rewired drawn in green](doc/images/engine_eco_1.png)

![Tile after placement (power-route-3, release 1.2): standard cells coloured by input channel, shared capture and output logic in
white](doc/images/tile_placement.png)

![Tile after routing (power-route-3, release 1.2): signal wires, power hidden](doc/images/tile_layout.png)

Congestion of the top's global route that detailed routing starts from, each edge over its adjusted capacity marked
by its overflow: engine-route-9 (341 tracks, along the tile row and at the macros), engine-route-10 (51 tracks, at the
macros' pin corners) and engine-route-11 (none).

![Global-route overflow of engine-route-9](doc/images/engine_congestion_route9.png)

![Global-route overflow of engine-route-10](doc/images/engine_congestion_route10.png)

![Global-route overflow of engine-route-11: no edge over its capacity](doc/images/engine_congestion.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration guide (`integration.rst`), design review (`design_review.rst`), pictures (`images/`) |
| `rtl/` | SystemVerilog RTL: package, tile, top, wrappers of clock gates, synchronizers and SRAMs |
| `sim/models/` | simulation models of the three SRAM macros and of the kit's clock gate |
| `model/` | bit-exact Python reference model and its check against a direct convolution |
| `tb/`, `tests/` | self-checking top-level testbench, generated cases (`tests/cases/`, from `tests/gen_cases.py`), unit benches (`tests/tile`, `tests/accumulate`, `tests/engine`), gate-level scan and reset benches (`tests/gates`), bad inputs of the project's checks (`tests/cases/`) |
| `constraints/` | SDC by level and mode: the flow's file, one per sign-off mode (`func`, `shift`) and the top's port budgets for its view check |
| `flow/` | layout stages by level (`tile/`, `engine/`) and shared stages (`common/`): floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, the top's electrical ECO after routing, ECO, views, pictures; the hierarchy and view timing sessions (`hierarchy/`); the hand-off folder (`handoff.mk`) |
| `views/` | the committed LEF and Liberty (SS, TT, FF; the top's for each sign-off mode) of both levels, made by `make handoff` and compared by sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations (the tile and the top, and their idle-power variants), the locked limits and the pending list |
| `scripts/` | the project's own checks: flow reports, floorplan, SLVT and scan targets, hierarchy and view timing, tile clock targets, power breakdown and target, idle power |
| `runs/` | table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Use

The project needs the installed tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with
pytest, the ASAP7 platform of the flow in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Make `build/` a link to scratch space before the first build.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests; sign-off's lock, design, bench, coverage and mutant checks at the tile and the top; the RTL at C = 2 to 5; the unit benches; the bench's bad inputs; both levels synthesized, placed and routed at full size; the early sign-off, the flow and floorplan checks and equivalence at both levels; hierarchy timing and the top's view check; scan shift, four-state reset, tile latency and the TLAST_ERR set-and-clear run on the routed netlists; the bad inputs of these checks and of the power breakdown, power target and idle power scripts; the hand-off, its committed views and its repeat |
| `make test` | the testbench's runs in the simulator at the package's C: sign-off's twelve, the stream-rate runs and the internal probes |
| `make test-channels` | the RTL at C = 2, 3, 4 and 5 against the model's cases |
| `make test-units` | the tile, accumulation and engine unit benches in two and four states, and the tile latency |
| `make handoff` | every view of both levels (GDS, LEF, netlist, SPEF, SDC by mode, Liberty at SS, TT and FF, the top's by mode) in `build/handoff/` with a manifest of sizes and SHA-256 sums, and the committed views compared with the built ones |
| `make views-update` | copies the built LEF and Liberty views to `views/` after a layout changes |
| `make pictures` | the placed and routed pictures of both levels in `doc/images/` |
| `make signoff` | both levels from RTL to GDS and their hand-off, then the whole sign-off of the tile and of the top with `--record`, and the project's checks on the same layouts (`make signoff-checks`: tile targets, tile latency on the routed netlist, hierarchy timing, the top's view check, scan shift, four-state reset, the TLAST_ERR run on the routed netlist, flow and floorplan checks, power breakdown and power target) |
| `make release` | `make signoff`, then `signoff run --release` at both levels |
| `make handoff-repeat` | merges both GDS files again and compares the hand-off manifest with the first one |
| `make congestion-map` | the map of the top's global-route overflow in `doc/images/engine_congestion.png` |
| `make tile-route`, `make engine-route` | one level's flow up to the routed database |
| `make power-breakdown`, `make power-target` | sign-off's power report of both levels split into rows and units, with the SRAM and clock-gate access rates; the engine's standard-cell power against release 1.1's (`runs/power_1/`) |
| `make idle-power` | the engine after reset with both clocks running and no job, at TT, through sign-off's power check (project-own configurations) |
| `make tlast-clear` | TLAST_ERR set in the cycle of its own write-1-to-clear, on the RTL and on the routed netlist |
| `make engine-eco`, `make tile-eco` | a repair stage on a routed level with an incremental route (not in the default build) |
| `make hierarchy-timing` | flat timing of the routed hierarchy against the top on the tile's views, SS and FF, both modes, with clock insertion and skew over every register |
| `make engine-views-check` | the top's ports timed flat and on the top's own view of each mode under the sign-off port budgets, SS and FF |
| `make scan-shift`, `make reset-four-state` | the gate-level scan shift through every chain and the four-state reset run |

## Hand-off

`make handoff` writes the views of both levels to `build/handoff/` with `manifest.csv`. In release 1.2 they come from
the tile of power-route-3 and the top of power-route-5 (tile sign-off 8, top sign-off 8). Every view is new except the
tile's LEF, which is 1.1's byte for byte; the top's LEF is new for its shorter outline. The manifest of the release build is in
`doc/release_notes.rst`, and `make handoff-repeat` gave the same one:

| View | Tile | Top |
|---|---|---|
| GDS | `wgrad_tile.gds` | `wgrad_engine.gds` (SRAMs as empty cells, the kit has no layout of them) |
| LEF abstract | `wgrad_tile.lef`, pins north (M5), east and west (M4), supply on M6 | `wgrad_engine.lef`, 517 signal pins north on M5, supply on M9 |
| Liberty | `wgrad_tile_{ss,tt,ff}.lib`, one view of both modes | `wgrad_engine_{func,shift}_{ss,tt,ff}.lib`, one view for each sign-off mode |
| netlist, SPEF | `wgrad_tile.v`, `wgrad_tile.spef` | `wgrad_engine.v`, `wgrad_engine.spef` |
| SDC | `wgrad_tile.sdc` | `wgrad_engine_func.sdc`, `wgrad_engine_shift.sdc` |

The LEF and Liberty files of both levels are also committed in `views/`, and sign-off's rebuilt check compares them
with the built ones. `doc/integration.rst` is the integration guide for the team that places the engine.

## Sign-off status

`signoff run` passes whole on both levels' configurations for the release 1.2 layouts: `signoff/wgrad_tile.toml`
(tile sign-off 8, 28 checks) and `signoff/wgrad_engine.toml` (top sign-off 8, 30 checks), each with `--record`, and
`signoff run --release` passes on both with the two project rows in the pending list (`runs/release_1_2.rst`). The
project's own checks pass on the same layouts in the release build (hierarchy timing, the top's view check, tile
targets, tile latency on the routed netlist, scan shift, the four-state reset, the TLAST_ERR run on the routed
netlist, and the flow and floorplan checks), and the power target check reports its miss as open.

What is open or weak:

- The power target of 10% is missed: 175.24 mW against at most 167.76 mW, 6.0% under release 1.1's 186.40 mW
  (pending, `power.wgrad_engine.std_cells`). Sign-off's goals hold what was reached (the tile at most 16.0 mW, the
  top's own cells at most 48.0 mW).
- The top holds 77 spare clusters where 1.1 had 85 (pending, `spares.wgrad_engine.count`). A grid over the rows'
  extent gave 88 on trial power-route-6, which passed the flow checks and hierarchy timing but has had no whole
  sign-off run.
- The top's own cells idle 2.4% higher than in 1.1 (3.70 against 3.62 mW), while the engine idles lower: the idle
  breakdowns put it in the clock tree, whose 28 more buffers switch in every cycle (`runs/power_1.rst`).
- Sign-off's mutant check counts survivors that change no port: the tile's clock gate `u_gradient_gate` held open,
  and the top's survivor 8 (`rtl/top/accum_channel.sv:106`, a term of a clock gate's enable stuck at 1), survivor 28
  (the core reset synchronizer's first stage stuck at 1) and control survivor 102 (`u_tile_4.product_valid` stuck at
  1) (top sign-off 8). Each is the fault of a bad input of `make bench-bad` (`tests/cases/bench_bad/`), whose internal
  probe fails on it (`runs/mutants_2.rst`; all seven bad inputs caught on bb69a60). Sign-off builds its bench
  without the probes, so it still counts them.
- Sign-off's DRC samples windows (36 of the tile's 77, 250 of the top's 1,250), its LVS traces metal to the cells' pins since the
  kit has no LVS deck, and the top's SRAM timing and power rest on typical-only placeholder views.
- Setup reserves are small: +11.5 ps in the tile and +13.1 ps at the top at SS in sign-off, +17.7 ps in flat
  timing of the hierarchy.
- The top's electrical ECO stage repairs slew 10% inside the limit against the difference between the flow's
  extraction and sign-off's, which read 2% on the one pin where it mattered; the margin rests on that one pin.

Where the project's checks stand in for or add to sign-off, each is seen to fail on a bad input: `make hierarchy-bad`,
`engine-views-bad`, `checks-bad`, `bench-bad`, `scan-shift-bad`, `reset-four-state-bad`, `tile-latency-bad`,
`tlast-clear-bad`, `power-breakdown-bad`, `power-target-bad` and `idle-power-bad` run in CI.
