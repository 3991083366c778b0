# Weight-gradient engine

The weight-gradient engine computes the weight gradients of 3x3 convolutions for an edge training NPU, from BF16
activations and output gradients to FP32 results, at 64·C multiply-accumulates a cycle. It is built on ASAP7 for
1.11 GHz (900 ps) at SS, 0.63 V, 100 C, as a hardened tile (`wgrad_tile`, eight lanes) placed eight times in a row under
the top level (`wgrad_engine`), which holds 16 SRAM macros, the cross-tile reduction, the FP32 gradient banks, the
sequencer, a 256-bit input stream, a 128-bit gradient stream and an AXI4-Lite register file. C, the input channels per
lane, is 5.

![Top level after placement (release 1.3): SRAM macros by kind along the north edge, the row of eight tiles along the
south edge, and the top's standard cells coloured by unit](doc/images/engine_placement.png)

**Release 1.3.** Release 1.3 mends four faults of release 1.2 in one new layout of both levels: a pass that waited at
ROWS = 2 although the source kept the stated rate (the sequencer's shadow loads, `rtl/top/sequencer.sv`), slew limits
that reached neither the SRAM inputs nor the outputs of the kit's SIMPLE cells (320 ps on the design in both levels'
constraints, 227 ps on the SRAM inputs through the build's copies of their views), a crossing entry for the raw resets
that covered every endpoint (each synchronizer's test bypass is now one kit cell, and the entry is gone), and a tile
hand-off SDC that carried the layout's hold margin (it is now the tile's sign-off mode). Ports, registers, C, the tile's
latency, both outlines and both LEF files are release 1.2's. It is the build of 8cbfb45: a clean checkout with an empty
build folder, `make release THREADS=4 SIGNOFF_CORES=12`, rebuilt both levels and signed them off with `--record`: tile
sign-off 9, SIGNOFF PASS with 27 checks, and top sign-off 9, SIGNOFF PASS with 29 checks. The project's checks and `signoff run --release`
at both levels passed inside the same `make release` (rc 0): the tile's release run with 28 checks and the top's
with 30, each comparing its figures with the record. The run record is
`runs/release_1_3.rst`.

**Earlier releases.** Release 1.2 (2762d57) is power recovery 1 (`runs/power_1.rst`, `runs/release_1_2.rst`): both levels
laid out anew, with ECO 1's function as ordinary RTL and the tile's capture registers behind a clock gate; its
engine's standard-cell power was 175.24 mW, 6.0% under release 1.1's. Release 1.1 (7b99535) is release 1.0 with ECO 1, a metal-only change on the 1.0 top that
let TLAST_ERR raise `irq` under IRQ_ENABLE bit 1 (`runs/eco_1.rst`, `runs/release_1_1.rst`). Release 1.0 (5ab25fb)
is the first release (`runs/release_1_0.rst`). A build of any of these commits rebuilds that release.

The RTL froze at 770ec1b, which reopened the freeze of 54d7e64 for design review F7 (the drain queue behind
`m_axis_tready`). Release 1.2 changed it twice, each change with its reason: ECO 1's register in the RTL (the
released function of 1.1) and the tile's capture clock gate (the tile's registers row of the power breakdown).
Release 1.3 changes it twice more, each for a fault of 1.2: the sequencer's shadow loads and the reset bypass cell.

## Targets and results

Figures come from the release 1.3 build (commit 8cbfb45) and the runs named in the last column; the records are in
`runs/`. Tile sign-off 9 and top sign-off 9 are that build's recorded sign-off runs, and "release checks" its `make
signoff-checks`. Top figures rest on the SRAMs' typical-only views and are estimates in that respect.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Setup slack at 900 ps, both modes, SS/TT/FF | >= 0 | +7.4 ps (SS) | +20.5 ps (SS) | tile sign-off 9, top sign-off 9 |
| Hold slack, both modes, SS/TT/FF | >= 0 | +14.4 ps (FF, both modes) | +11.9 ps (FF, both modes) | same |
| Outline (goal of the specification) | tile <= 6,550 um2, top <= 128,400 um2 | 6,483 um2 | 124,156 um2 | same |
| Power on the workload's sustained window (TT) | standard cells of the engine 10% under 1.1's (<= 167.76 mW) | 16.05 mW (15.97 in 1.2, 16.63 in 1.1) | 306.60 mW with the tile copies; standard cells 175.74 mW (-5.7%, missed, pending); the top's own cells 47.31 mW | same, release checks (`make power-target`) |
| Idle power, engine after reset, no job (TT) | not above 1.1's (137.36 mW) | 0.264 mW (0.488 in 1.1) | 135.65 mW (137.36 in 1.1); the top's own cells 3.70 mW against 3.62 in 1.1, 2.3% higher (traced to the clock tree on the 1.2 layout, `runs/power_1.rst`; not traced on 1.3) | `make idle-power` in the main build folder, on the release layouts |
| `irq` on TLAST_ERR, IRQ_ENABLE bit 1 (ECO 1's function, now RTL) | as `doc/interface.rst` gives it | | the locked bench's runs pass on the RTL and in sign-off's gate-level runs; equivalence of the routed top and the RTL | top sign-off 9 (bench, gatesim, equiv) |
| TLAST_ERR set in the cycle of its own write-1-to-clear | the event wins | | TLAST_ERR and `irq` stay 1 in all six trials, RTL and routed netlist | `make tlast-clear` (RTL), release checks (routed netlist) |
| MACs per cycle (64·C) | 320 | 320 over two strips of nine rows, and over 40 passes at K = 8 | | bench `workload`, `rate` |
| Sustained input rate at C = 5, K = 8 | (5K + 4C) / 9K = 0.83 beats a cycle; a source that has at least 5K + 4C beats ready in every stretch of 9K - 3 cycles, counting each from the cycle in which it is ready also while `s_axis_tready` holds an earlier beat back, never makes a pass wait | | ACTIVE = TAPS with the source idle one cycle in N for N = 8 to 16, and with 5% random gaps; at two rows and two strips (K = 8 and 9), ACTIVE = TAPS with one pause of each length up to 4K - 4C - 3 cycles before beat 4C + 10K, 5C + 10K or 6C + 10K, and with the source idle one cycle in 8 or 9 at every phase | bench `rate` runs (`make test`), engine bench rate run (`make engine-unit-rate`) |
| Gradient stream under back-pressure | order, `tlast`, a beat every cycle while ready is held | | every beat and `tlast` right with ready random and held low for hundreds of cycles; no gap in any drain with ready held at 1 | bench `drain_stall` runs (`make test`) |
| Tile latency, operand to partial-sum pins | <= 8, equal in every tile | 6 cycles on the RTL, the routed tile and all eight tiles of the engine bench | | `make tile-latency`, `tile-latency-netlist`, `test-engine-unit` |
| Tile clock insertion / skew | <= 380 / 60 ps | 191.3 / 43.3 ps at SS (derated early against late) | | release checks (`make tile-targets`) |
| Top clock insertion / skew over every register of the hierarchy | <= 650 / 120 ps | | 389.1 / 107.2 ps at SS, 241.6 / 60.8 ps at FF | release checks (`make hierarchy-timing`) |
| Flat timing of the hierarchy | >= 0 | | setup +8.6 ps at SS, hold +12.2 ps at FF; adjacent tiles' clock pins within 4.0 ps at FF | same |
| Tile views against flat timing, each tile port, setup and hold | within 10 ps | | all 6,002 checks of each session within 3.6 ps at SS and 1.8 ps at FF | same |
| Top views against the top's flat timing, each top port | within 10 ps | | all 962 checks of each session within 0.9 ps at SS and 0.7 ps at FF, each mode on its own view | release checks (`make engine-views-check`) |
| SLVT share per level | <= 25% | 0% | 0% | release checks (`make tile-check engine-check`) |
| Static IR drop | 1% tile, 2% top | 0.34% | 1.70% (11.9 mV), each tile at 16.05 mW | tile sign-off 9, top sign-off 9 |
| Utilization | 68% tile, 62% top | 68.0% | 61.6% | release checks (floorplan checks) |
| Tile aspect ratio | about 1.7 | 1.70 | | same |
| Channels between macros | <= 10 um | | 9.976 um | same |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | tile sign-off 9, top sign-off 9 |
| Slew on every pin: 320 ps, SRAM inputs 227 ps | none over | 0 over; worst 216.0 ps at SS | 0 over; closest to its limit an SRAM input, 173.3 ps of 227 at SS | tile sign-off 9, top sign-off 9 (electrical) |
| Mutants caught, all / control logic | 85% / 70% | 30 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | tile sign-off 9, top sign-off 9 |
| Scan chains shifted through the routed netlists | all | 4 chains a tile, 8,496 to 8,512 flops through the row | 3,889, 3,889, 3,887 (clk) and 200 (axil_clk) flops | release checks (`make scan-shift`) |
| Control outputs known after reset, four states | all | | all 11, RTL and routed netlist | release checks (`make reset-four-state`) |

Die and utilization: the tile is 62.2 x 104.2 um (6,483 um2) at 68.0%, and the top 499.8 x 248.4 um (124,156 um2) at
61.6%. Release 1.2's figures are in `runs/release_1_2.rst`, release 1.1's in `runs/release_1_1.rst` and release
1.0's in `runs/release_1_0.rst`.

## Size

The requirements give the engine as about 310,000 placed cells. The specification's planned size is the count of
this design at C = 5 (`runs/synthesis_2.rst`):

| Cells | Tile | Top, tiles apart | All levels | Run |
|---|---|---|---|---|
| synthesized | 28,839 | 44,819 | 275,274 | tile sign-off 9, top sign-off 9 |
| placed standard cells, buffers, ties and spares included | 32,655 | 62,924 | 324,164 | tile sign-off 9, top sign-off 9 (placement) |
| spare cells among them, with their tie cells | 288 | 693 | 2,997 | the spare stage's report of each level |

The top lost about 24,000 buffers in power recovery 1 (87,865 placed cells in release 1.1), and 8 of its 85 spare
clusters with its shorter core (open, `spares.wgrad_engine.count`). C = 4 gave 220,269 cells over all levels by
sign-off's count, 29% under the requirements' figure; C = 5 is the largest value that the requirements accept. The
locked limits' cells entry (68,000 at each level) is a ceiling, which both levels stay under.

## Pictures

Made by `make pictures` and `make congestion-map` from the release layouts; `doc/images/README.rst` says how.

![Top level after routing (release 1.3): signal wires over the tile row and the SRAM macros, power
hidden](doc/images/engine_layout.png)

![ECO 1 on the 1.0 top (release 1.1): the register file and the spare clusters spare_9_10 (left) and spare_9_11 (right), x = 250 to
296 um, y = 232 to 256 um, with every net that the ECO added or rewired drawn in green](doc/images/engine_eco_1.png)

![Tile after placement (release 1.3): standard cells coloured by input channel, shared capture and output logic in
white](doc/images/tile_placement.png)

![Tile after routing (release 1.3): signal wires, power hidden](doc/images/tile_layout.png)

Congestion of the top's global route that detailed routing starts from, each edge over its adjusted capacity marked
by its overflow: engine-route-9 (341 tracks, along the tile row and at the macros), engine-route-10 (51 tracks, at the
macros' pin corners) and the top of release 1.3 (2 tracks on 2 edges, each at its capacity with free tracks).

![Global-route overflow of engine-route-9](doc/images/engine_congestion_route9.png)

![Global-route overflow of engine-route-10](doc/images/engine_congestion_route10.png)

![Global-route overflow of the release 1.3 top: two edges at their capacity](doc/images/engine_congestion.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration guide (`integration.rst`), design review (`design_review.rst`), pictures (`images/`) |
| `rtl/` | SystemVerilog RTL: package, tile, top, wrappers of clock gates, synchronizers and SRAMs |
| `sim/models/` | simulation models of the three SRAM macros and of the kit's clock gate and AND-OR cell (the reset bypass) |
| `model/` | bit-exact Python reference model and its check against a direct convolution |
| `tb/`, `tests/` | self-checking top-level testbench, generated cases (`tests/cases/`, from `tests/gen_cases.py`), unit benches (`tests/tile`, `tests/accumulate`, `tests/engine`), gate-level scan and reset benches (`tests/gates`), bad inputs of the project's checks (`tests/cases/`) |
| `constraints/` | SDC by level and mode: the flow's file, one per sign-off mode (`func`, `shift`) and the top's port budgets for its view check |
| `flow/` | layout stages by level (`tile/`, `engine/`) and shared stages (`common/`): floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, the top's electrical ECO after routing, ECO, views, pictures; the hierarchy and view timing sessions (`hierarchy/`); the hand-off folder (`handoff.mk`) |
| `views/` | the committed LEF and Liberty (SS, TT, FF; the top's for each sign-off mode) of both levels, made by `make handoff` and compared by sign-off |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations (the tile and the top, and their idle-power variants), the locked limits and the pending list |
| `scripts/` | the project's own checks: flow reports, floorplan, SLVT and scan targets, hierarchy and view timing, tile clock targets, power breakdown and target, idle power; the build's copies of the SRAM views with their input transition limit (`sram_views.py`) |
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
| `make test-units` | the tile, accumulation and engine unit benches in two and four states, the engine bench's rate run (`make engine-unit-rate`: pauses and idle patterns at two rows and two strips, ACTIVE = TAPS required), and the tile latency |
| `make engine-unit-rate-sweep` | the engine bench's rate sweep, outside CI: a pause of each allowed length before every fifth beat, and the idle patterns, at nine shapes |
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

`make handoff` writes the views of both levels to `build/handoff/` with `manifest.csv`. In release 1.3 they come from
the layouts of tile sign-off 9 and top sign-off 9. Both LEF files are release 1.2's byte for byte, and every other view
is new. The tile's SDC is its sign-off mode, with the north inputs' minimum input delay at 0 ps and the east inputs' at
20 ps; the extra hold margin that the tile's flow repairs at its inputs stays in the layout. The manifest of the release
build is in `doc/release_notes.rst`; the main build folder and the CI run of 6d4bff1, with `make handoff-repeat`,
gave the same one:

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

`signoff run` passes whole on both levels' configurations for the release 1.3 layouts: `signoff/wgrad_tile.toml`
(tile sign-off 9, 27 checks) and `signoff/wgrad_engine.toml` (top sign-off 9, 29 checks), each with `--record`, and
`signoff run --release` passes on both inside `make release` (tile 28 checks, top 30; record 18 of 18 and 21
of 21), with the two project rows in the pending list. The release build's clone stood outside the folder that holds the locked limits, so sign-off's
lock check read N/A there; `signoff lock` and the lock check pass in this checkout. The project's own checks pass on
the same layouts in the release build (hierarchy timing, the top's view check, tile targets, tile latency on the
routed netlist, scan shift, the four-state reset, the TLAST_ERR run on the routed netlist, and the flow and floorplan
checks), and the power target check reports its miss as open.

What is open or weak:

- The power target of 10% is missed: 175.74 mW against at most 167.76 mW, 5.7% under release 1.1's 186.40 mW
  (pending, `power.wgrad_engine.std_cells`). Sign-off's goals hold what was reached: the tile at most 16.1 mW (16.0 in
  1.2, raised because its layouts under the 320 ps transition limit read 16.05 mW) and the top's own cells at most
  48.0 mW.
- The top holds 77 spare clusters where 1.1 had 85 (pending, `spares.wgrad_engine.count`).
- The input-rate margin of 3 cycles rests on the engine bench's rate run (two rows, two strips, K = 8 and 9) and its
  sweep of nine shapes (pauses before every fifth beat, ROWS 1 to 6, K 8 to 16); other shapes and other source
  patterns were not simulated.
- Sign-off's mutant check counts survivors that change no port: the tile's clock gate `u_gradient_gate` held open,
  and the top's survivor 8 (`rtl/top/accum_channel.sv:106`, a term of a clock gate's enable stuck at 1) and control
  survivor 105 (`u_tile_4.product_valid` stuck at 1) (top sign-off 9). Each is the fault of a bad input of
  `make bench-bad` (`tests/cases/bench_bad/`), whose internal probe fails on it (`runs/mutants_2.rst`). Sign-off
  builds its bench without the probes, so it still counts them.
- Sign-off's DRC samples windows (36 of the tile's 77, 250 of the top's 1,250), its LVS traces metal to the cells' pins since the kit has
  no LVS deck, the tile's equivalence proof leaves 413 of 12,979 compare points to 20,000 random cycles, and the
  top's SRAM timing and power rest on typical-only placeholder views.
- Setup reserves are small: +7.4 ps in the tile and +20.5 ps at the top at SS in sign-off, +8.6 ps in flat timing of
  the hierarchy.
- Sign-off's crossing check searches functional mode only; shift mode, in which both resets are held released, was
  not searched.
- The top's electrical ECO stage stays the flow's last repair; on the 1.3 layout it found nothing within 10% of a
  limit and changed no cell.

Where the project's checks stand in for or add to sign-off, each is seen to fail on a bad input: `make hierarchy-bad`,
`engine-views-bad`, `checks-bad`, `bench-bad`, `scan-shift-bad`, `reset-four-state-bad`, `tile-latency-bad`,
`tlast-clear-bad`, `power-breakdown-bad`, `power-target-bad` and `idle-power-bad` run in CI.
