# Weight-gradient engine

The weight-gradient engine computes the weight gradients of 3x3 convolutions for an edge training NPU, from BF16
activations and output gradients to FP32 results, at 64·C multiply-accumulates a cycle. It is built on ASAP7 for
1.11 GHz (900 ps) at SS, 0.63 V, 100 C, as a hardened tile (`wgrad_tile`, eight lanes) placed eight times in a row under
the top level (`wgrad_engine`), which holds 16 SRAM macros, the cross-tile reduction, the FP32 gradient banks, the
sequencer, a 256-bit input stream, a 128-bit gradient stream and an AXI4-Lite register file. C, the input channels per
lane, is 4.

![Top level after routing (engine-route-6): tile row along the south edge, output-gradient macros in two groups facing the center,
activation macros and banks beside the center logic](doc/images/engine_layout.png)

**Both levels pass the whole sign-off (SIGNOFF PASS at the tile and at the top).** The project's own targets that are
still missed or open stand in `signoff/pending` and below.

The RTL is frozen at 67a9f91. The freeze of a7e8d2a was reopened once, for design review R17: a register reset in the
cycle of a start could clear the settings that the core was about to take, so the start command now crosses in
registers without reset (`runs/engine_signoff_3.rst`). The tile's RTL is unchanged since a7e8d2a. Later changes are to
the checks and the documents.

## Targets and results

Figures come from the runs named in the last column; the records are in `runs/`. Top figures rest on the SRAMs'
typical-only views and are estimates in that respect.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Setup slack at 900 ps, both modes, SS/TT/FF | >= 0 | +31.0 ps (SS) | +10.6 ps (SS) | tile sign-off 2, top sign-off 3 |
| Hold slack, both modes, SS/TT/FF | >= 0 | +5.5 ps (FF, both modes) | +12.1 ps (FF, both modes) | same |
| Shift-mode hold at FF (review R7) | >= 0 | +5.5 ps | +12.1 ps | same |
| MACs per cycle (64·C) | 256 | 256 over two strips of nine rows, and over 40 passes at K = 8 | | bench `workload`, `rate` |
| Tile latency, operand to partial-sum pins | <= 8, equal in every tile | 6 cycles on the RTL, the routed tile and all eight tiles of the engine bench | | `make tile-latency`, `tile-latency-netlist`, `test-engine-unit` |
| Tile clock insertion / skew | <= 380 / 60 ps | 191 / 44 ps at SS (derated early against late) | | `make tile-targets` on tile-route-3 |
| Top clock insertion / skew over every register of the hierarchy | <= 650 / 120 ps | | 384 / 106 ps at SS, 237 / 56 ps at FF | `make hierarchy-timing` on engine-route-6 |
| Views against flat timing, each tile port, setup and hold | within 10 ps | | all 5,362 checks within 5.3 ps at SS and 3.1 ps at FF | same |
| SLVT share per level | <= 25% | 0% | 0% | `make tile-check engine-check` |
| Static IR drop | 1% tile, 2% top | 0.48% | 1.56%, each tile at 13.17 mW | tile sign-off 2, top sign-off 3 |
| Utilization | 68% tile, 62% top | 70.0% | 63.5% | same |
| Tile aspect ratio | about 1.7 | 1.70 (53.1 x 90.2 um core) | | tile-route-3 |
| Channels between macros | <= 10 um | | 9.976 um | engine-route-6 |
| Cells (estimate) | 34,000 each | 23,041 | 36,094 (220,269 over all levels) | sign-off runs |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | tile sign-off 2, top sign-off 3 |
| Scan chains shifted through the routed netlists | all | 4 chains a tile, 6,896 to 6,920 flops through the row | 3,207, 3,207, 3,206 (clk) and 199 (axil_clk) flops | `make scan-shift` |
| Control outputs known after reset, four states | all | | all 11, RTL and routed netlist | `make reset-four-state` |

Both whole runs passed after the start-command fix: the tile with 26 checks and the top with 29, levels among them
(`runs/engine_signoff_3.rst`). Their figures are in `runs/signoff.csv`. Power is taken over the workload's sustained
part (13.17 mW a tile, 283.3 mW at the top with the tiles), and the top's IR analysis counts every tile at its own
run's power. Mutants: the benches catch 30 of 30 and 19 of 20 of the control draw at the tile, 29 of 30 and 19 of 20
at the top. The survivors are explained in `runs/mutants_1.rst`. The earlier runs are in `runs/tile_signoff_1.rst`,
`runs/engine_signoff_2.rst` and `runs/engine_route_2.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL: package, tile, top, wrappers of clock gates, synchronizers and SRAMs |
| `sim/models/` | simulation models of the three SRAM macros and of the kit's clock gate |
| `model/` | bit-exact Python reference model and its check against a direct convolution |
| `tb/`, `tests/` | self-checking top-level testbench, generated cases (`tests/cases/`, from `tests/gen_cases.py`), unit benches (`tests/tile`, `tests/accumulate`, `tests/engine`), gate-level scan and reset benches (`tests/gates`) |
| `constraints/` | SDC by level and mode: the flow's file and one per sign-off mode (`func`, `shift`) |
| `flow/` | layout stages by level (`tile/`, `engine/`) and shared stages (`common/`): floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, views; the hierarchy timing sessions (`hierarchy/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks: flow reports, floorplan, SLVT and scan targets, hierarchy timing, tile clock targets |
| `runs/` | table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Use

The project needs the installed tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with
pytest, the ASAP7 platform of the flow in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Make `build/` a link to scratch space before the first build.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests; sign-off's lock, design, bench, coverage and mutant checks at both levels; the RTL at C = 2 to 5; the unit benches; both levels synthesized, placed and routed at full size; the early sign-off, the flow and floorplan checks and equivalence at both levels; hierarchy timing; scan shift, four-state reset and tile latency on the routed netlists, and the bad inputs of these checks |
| `make test` | the testbench's runs in the simulator at the package's C: sign-off's twelve and the 40-pass stream rate run |
| `make test-channels` | the RTL at C = 2, 3, 4 and 5 against the model's cases |
| `make test-units` | the tile, accumulation and engine unit benches in two and four states, and the tile latency |
| `make handoff` | the tile's GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, and the top's GDS, netlist, SPEF and SDC |
| `make signoff` | every level from RTL to GDS, then the whole sign-off of the tile and of the top, and the hierarchy timing |
| `make tile-route`, `make engine-route` | one level's flow up to the routed database |
| `make hierarchy-timing` | flat timing of the routed hierarchy against the top on the tile's views, SS and FF, both modes, with clock insertion and skew over every register |
| `make scan-shift`, `make reset-four-state` | the gate-level scan shift through every chain and the four-state reset run |

## Sign-off status

`signoff run` passes whole on `signoff/wgrad_tile.toml` and then on `signoff/wgrad_engine.toml`, in both modes at SS,
TT and FF, with nothing on the pending list for either. The list holds the project's own open items:

- the flow's own check reports the 30 unread AXI4-Lite inputs as unconstrained endpoints; sign-off lists them as unread
  inputs with a reason;
- the locked cell plan (below).

Sign-off's DRC samples windows (216 of the top's 1,080, 36 of the tile's 60), its LVS traces metal to the cells' pins
since the kit has no LVS deck, and the top's SRAM timing and power rest on typical-only views.

Where the project's checks stand in for or add to sign-off, each is seen to fail on a bad input: `make hierarchy-bad`,
`scan-shift-bad`, `reset-four-state-bad` and `tile-latency-bad` run in CI.

The requirements estimate 34,000 cells per tile; the tile has 23,041 at C = 4 and 29,835 at C = 5, and C = 4 came
nearest the estimate over both levels (`runs/synthesis_1.rst`). The locked limits give each level a planned size of
68,000 cells, twice the requirement's estimate; the size check has only an upper bound, so it does not bind here. This
stands in `signoff/pending`.
