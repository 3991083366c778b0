# Weight-gradient engine

The weight-gradient engine computes the weight gradients of 3x3 convolutions for an edge training NPU, from BF16
activations and output gradients to FP32 results, at 64·C multiply-accumulates a cycle. It is built on ASAP7 for
1.11 GHz (900 ps) at SS, 0.63 V, 100 C, as a hardened tile (`wgrad_tile`, eight lanes) placed eight times in a row under
the top level (`wgrad_engine`), which holds 16 SRAM macros, the cross-tile reduction, the FP32 gradient banks, the
sequencer, a 256-bit input stream, a 128-bit gradient stream and an AXI4-Lite register file. C, the input channels per
lane, is 5.

![Top level after placement (power-route-1): SRAM macros by kind along the north edge, the row of eight tiles along the
south edge, and the top's standard cells coloured by unit](doc/images/engine_placement.png)

**Release 1.1.** Release 1.1 adds an interrupt on the input stream's framing error: IRQ_ENABLE bit 1 lets TLAST_ERR
raise `irq`. The change, ECO 1, is metal-only on the filled, signed-off 1.0 top. It connects eleven spare cells and
adds, removes, resizes or moves no cell, and the tile is not touched (`runs/eco_1.rst`). One build of a clean checkout
of 7b99535, with an empty build folder, rebuilt the tile, the 1.0 top and the ECO top and passed the whole
sign-off with `--record` at the tile (tile sign-off 6, 28 checks) and at the ECO top (ECO sign-off 1,
31 checks, its frozen check against the 1.0 layout included), the project's checks on the same layouts with
an empty pending list, and then `signoff run --release` at both levels (SIGNOFF PASS, nothing pending). Release 1.0
(5ab25fb) stays the last release without the ECO. `doc/release_notes.rst` lists both releases and what is open,
and `runs/release_1_1.rst` is the record of the build.

**Release 1.2 (open, not released).** From 3d21442 on, ECO 1's function is ordinary RTL in
`rtl/top/engine_registers.sv`, the bench is the locked one, and the default build lays the top out anew; the ECO stage
and its patches have left the build, and release 1.1 rebuilds from 7b99535. Power recovery 1 (`runs/power_1.rst`)
brought the engine's standard-cell power on the workload window from 186.40 mW (release 1.1) to 174.56 mW
(power-route-1, flow of 0802896), 6.3% down against a target of 10%: the miss stands in the pending list
(`power.wgrad_engine.std_cells`). The tile reads 15.88 mW against 16.63, the top's own cells 47.51 mW against 53.35.
The changes: the tile's capture registers behind a clock gate (fe8b799), no crosstalk buffering and buffers for
length only, hold repaired to 10 ps and again on extracted wires, a recovery stage after routing, and placement and
repair priced by the workload's activity. The top's outline is smaller (912 rows for 936); the tile's is unchanged.
Two project checks are open on the pending list with these layouts: the tile's flow check reads setup -3.0 ps in
its own session (sign-off +9.8 ps), and the top's view check finds AXI4-Lite port checks up to 19.2 ps apart between
the budgets as numbers and the reference registers. Not yet run on these layouts: the whole sign-off with `--record`, the release build, idle power and hierarchy
timing; the figures below and the sign-off status are release 1.1's.

The RTL is frozen at 770ec1b, which reopened the freeze of 54d7e64 for design review F7 (the drain queue behind
`m_axis_tready`). ECO 1 changes the register file and the bench through patches in `eco/eco_1/`, which make applies
to a copy, so that the released RTL and scripts still rebuild the 1.0 layout.

## Targets and results

Figures come from the release 1.1 build (commit 7b99535) and the runs named in the last column; the records are in
`runs/`. ECO sign-off 1 is the sign-off of the top as ECO 1 changed it, and the project's checks of the top ran on
that layout. Top figures rest on the SRAMs' typical-only views and are estimates in that respect.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Setup slack at 900 ps, both modes, SS/TT/FF | >= 0 | +19.9 ps (SS) | +32.7 ps (SS) | tile sign-off 6, ECO sign-off 1 |
| Hold slack, both modes, SS/TT/FF | >= 0 | +10.9 ps (FF, both modes) | +21.9 ps (FF, both modes) | same |
| Outline (goal of the specification) | tile <= 6,550 um2, top <= 128,400 um2 | 6,483 um2 | 127,395 um2 | same |
| ECO 1 metal-only: cells added, removed, resized, moved | 0 | | 0, 0, 0, 0; 26 nets rerouted, M8 and M9 unchanged | ECO sign-off 1 (frozen, goals) |
| `irq` on TLAST_ERR (ECO 1), IRQ_ENABLE bit 1 | as `doc/interface.rst` gives it | | directed run and bench pass on the patched RTL and the ECO netlist; ECO netlist proved equal to the patched RTL's synthesis and to the RTL | bench `irq_tlast`, `registers_irq` (`make eco-test`), ECO sign-off 1 (bench, gatesim, equiv, rtl), `make engine-equiv` |
| MACs per cycle (64·C) | 320 | 320 over two strips of nine rows, and over 40 passes at K = 8 | | bench `workload`, `rate` |
| Sustained input rate at C = 5, K = 8 | (5K + 4C) / 9K = 0.83 beats a cycle | | ACTIVE = TAPS with the source idle one cycle in N for N = 8 to 16, and with 5% random gaps | bench `rate` runs (`make test`) |
| Gradient stream under back-pressure | order, `tlast`, a beat every cycle while ready is held | | every beat and `tlast` right with ready random and held low for hundreds of cycles; no gap in any drain with ready held at 1 | bench `drain_stall` runs (`make test`) |
| Tile latency, operand to partial-sum pins | <= 8, equal in every tile | 6 cycles on the RTL, the routed tile and all eight tiles of the engine bench | | `make tile-latency`, `tile-latency-netlist`, `test-engine-unit` |
| Tile clock insertion / skew | <= 380 / 60 ps | 191.9 / 42.4 ps at SS (derated early against late) | | `make tile-targets` on tile-route-4 |
| Top clock insertion / skew over every register of the hierarchy | <= 650 / 120 ps | | 383.4 / 106.6 ps at SS, 237.4 / 66.7 ps at FF | `make hierarchy-timing` on the ECO 1 layout |
| Tile views against flat timing, each tile port, setup and hold | within 10 ps | | all 6,002 checks of each session within 2.2 ps at SS and 1.1 ps at FF | same |
| Top views against the top's flat timing, each top port | within 10 ps | | all 962 checks of each session within 2.4 ps at SS and 1.8 ps at FF, each mode on its own view | `make engine-views-check` on the ECO 1 layout |
| SLVT share per level | <= 25% | 0% | 0% | `make tile-check engine-check` |
| Static IR drop | 1% tile, 2% top | 0.37% | 1.59%, each tile at 16.63 mW | tile sign-off 6, ECO sign-off 1 |
| Utilization | 68% tile, 62% top | 68.9% | 61.8% | floorplan check on tile-route-4 and the ECO 1 layout |
| Tile aspect ratio | about 1.7 | 1.70 (60.0 x 102.1 um core) | | tile-route-4 |
| Channels between macros | <= 10 um | | 9.976 um | engine-route-11 |
| Global route before detailed routing | no overflow | 0 | 0 (51 tracks on engine-route-10, 341 on engine-route-9) | tile-route-4, engine-route-11 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | tile sign-off 6, ECO sign-off 1 |
| Power on the workload's sustained window (TT) | | 16.63 mW | 317.3 mW, tiles included | same |
| Mutants caught, all / control logic | 85% / 70% | 30 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | same |
| Scan chains shifted through the routed netlists | all | 4 chains a tile, 8,496 to 8,512 flops through the row | 3,884, 3,884, 3,882 (clk) and 200 (axil_clk, 199 in 1.0) flops | `make scan-shift` |
| Control outputs known after reset, four states | all | | all 11, RTL and routed netlist | `make reset-four-state` |
Die and utilization: the tile is 62.2 x 104.2 um (6,483 um2) at 68.9%, and the top 499.8 x 254.9 um (127,395 um2) at
61.8%.

## Size

The requirements give the engine as about 310,000 placed cells. The specification's planned size is the count of
this design at C = 5 (`runs/synthesis_2.rst`); the drain queue of 770ec1b added about 550 cells at the top:

| Cells | Tile | Top, tiles apart | All levels | Run |
|---|---|---|---|---|
| synthesized | 28,833 | 43,682 | 274,346 | tile sign-off 5, top sign-off 6 |
| sign-off's count, buffers and ties aside | 28,808 | 43,462 | 273,926 | same |
| placed standard cells, buffers and spares included | 33,270 | 87,865 | 354,025 | floorplan check on tile-route-4, engine-route-11 |
| spare cells among them, with their tie cells | 288 | 765 | 3,069 | same |

ECO 1 adds no cell, so the layout's counts are release 1.0's. ECO sign-off 1 counts 44,952 synthesized cells at the
top (44,792 buffers and ties aside) from the synthesis of the patched RTL, which is the reference of its equivalence
check and is not laid out.

C = 4 gave 220,269 cells over all levels by sign-off's count, 29% under the requirements' figure; C = 5 is the largest
value that the requirements accept. The locked limits' cells entry (68,000 at each level) is a ceiling, which both
levels stay under.

## Pictures

Made by `make pictures` and `make congestion-map` from the release layouts; `doc/images/README.rst` says how.

![Top level after routing (power-route-1): signal wires over the tile row and the SRAM macros, power
hidden](doc/images/engine_layout.png)

![ECO 1 on the top: the register file and the spare clusters spare_9_10 (left) and spare_9_11 (right), x = 250 to
296 um, y = 232 to 256 um, with every net that the ECO added or rewired drawn in green](doc/images/engine_eco_1.png)

![Tile after placement (power-route-1): standard cells coloured by input channel, shared capture and output logic in
white](doc/images/tile_placement.png)

![Tile after routing (power-route-1): signal wires, power hidden](doc/images/tile_layout.png)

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
| `flow/` | layout stages by level (`tile/`, `engine/`) and shared stages (`common/`): floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, ECO, views, pictures; the hierarchy and view timing sessions (`hierarchy/`); the hand-off folder (`handoff.mk`) |
| `eco/` | ECO 1: the patches of the register file and the bench, which make applies to a copy, the metal-only layout stage on the 1.0 top, and its picture |
| `views/` | the committed LEF and Liberty (SS, TT, FF; the top's for each sign-off mode) of both levels, made by `make handoff` and compared by sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations (the tile, the 1.0 top and the ECO top), the locked limits and the pending list |
| `scripts/` | the project's own checks: flow reports, floorplan, SLVT and scan targets, hierarchy and view timing, tile clock targets |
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
| `make signoff` | every level from RTL to GDS, ECO 1 included, then the whole sign-off of the tile and of the ECO top with `--record`, and the project's checks on the same layouts (`make signoff-checks`: tile targets, tile latency on the routed netlist, hierarchy timing, the top's view check, scan shift, four-state reset, flow and floorplan checks) |
| `make release` | `make signoff`, then `signoff run --release` at both levels |
| `make handoff-repeat` | merges both GDS files again and compares the hand-off manifest with the first one |
| `make congestion-map` | the map of the top's global-route overflow in `doc/images/engine_congestion.png` |
| `make tile-route`, `make engine-route` | one level's flow up to the routed database |
| `make eco-route`, `make eco-layout` | ECO 1 on the 1.0 top through detailed routing, then its GDS and the list of nets and layers that changed |
| `make eco-test` | the patched bench on the patched RTL: every released run and the directed runs `irq_tlast` and `registers_irq` |
| `make eco-bad` | the ECO's bad inputs: a moved M9 strap, and a used spare gate left off the list |
| `make eco-old-bench` | the 1.0 bench's register run on the 1.0 and the ECO netlists, which must pass and fail (not in CI) |
| `make hierarchy-timing` | flat timing of the routed hierarchy against the top on the tile's views, SS and FF, both modes, with clock insertion and skew over every register |
| `make engine-views-check` | the top's ports timed flat and on the top's own view of each mode under the sign-off port budgets, SS and FF |
| `make scan-shift`, `make reset-four-state` | the gate-level scan shift through every chain and the four-state reset run |

## Hand-off

`make handoff` writes the views of both levels to `build/handoff/` with `manifest.csv`. In release 1.1 they come from
the layouts tile-route-4 and ECO 1 on engine-route-11 (tile sign-off 6, ECO sign-off 1). The top's LEF and SDC files and
every view of the tile equal release 1.0's; the manifest of the release build is in `doc/release_notes.rst`, and
`make handoff-repeat` gave the same one:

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

`signoff run` passes whole on `signoff/wgrad_tile.toml` and then on `signoff/wgrad_engine_eco.toml`, the top as ECO 1
changed it, in both modes at SS, TT and FF, from the release build (`runs/release_1_1.rst`), and `signoff run
--release` passes at both levels. Nothing is on the pending list. The ECO's configuration holds the top to the 1.0
layout in its frozen check and to no added, removed, resized or moved cell in its goals. The project's own checks pass on the same layouts (hierarchy timing, the top's view check,
tile targets, tile latency on the routed netlists, scan shift through every chain, the four-state reset, and the flow
and floorplan checks), and global routing of the top ends with no overflow before detailed routing.

What is still weak:

- Sign-off's mutant check counts four survivors that change no port (three at the top, one in the tile). The bench's
  internal probes catch each of them in `make test`, but sign-off builds its bench without probes
  (`runs/mutants_2.rst`).
- Sign-off's DRC samples windows (260 of the top's 1,300, 36 of the tile's 77), its LVS traces metal to the cells'
  pins since the kit has no LVS deck, and the top's SRAM timing and power rest on typical-only views.
- The top's first global route, before the repair on global routes, ends with one track over; the new route of the
  repaired top, from which detailed routing starts, has none (`runs/engine_route_11.rst`).
- Sign-off's mutant draw put no mutant on the lines that ECO 1 changed; mutants of those lines were made by hand and
  19 of 20 fail the directed run (`runs/eco_1.rst`). The RTL check rests `irq` and read data bit 1 on random runs,
  because the spare flop keeps its placed name; the equivalence check proves both.

Where the project's checks stand in for or add to sign-off, each is seen to fail on a bad input: `make hierarchy-bad`,
`engine-views-bad`, `checks-bad`, `bench-bad`, `scan-shift-bad`, `reset-four-state-bad` and `tile-latency-bad` run in
CI.
