# Weight-gradient engine

The weight-gradient engine computes the weight gradients of 3x3 convolutions for an edge training NPU, from BF16
activations and output gradients to FP32 results, at 64·C multiply-accumulates a cycle. It is built on ASAP7 for
1.11 GHz (900 ps) at SS, 0.63 V, 100 C, as a hardened tile (`wgrad_tile`, eight lanes) placed eight times in a row under
the top level (`wgrad_engine`), which holds 16 SRAM macros, the cross-tile reduction, the FP32 gradient banks, the
sequencer, a 256-bit input stream, a 128-bit gradient stream and an AXI4-Lite register file. C, the input channels per
lane, is 4.

![Top level after routing: tile row along the south edge, output-gradient macros in two groups facing the center,
activation macros and banks beside the center logic](doc/images/engine_layout.png)

**The design is not signed off.** Open items and their figures are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column; the records are in `runs/`. Top figures rest on the SRAMs'
typical-only views and are estimates in that respect.

| Target | Required | Tile | Top | Run |
|---|---|---|---|---|
| Setup slack at SS, 900 ps, both modes | >= 0 | +31.0 ps | passed (42 of 42 slack items); flow report -0.1 ps, pending | tile run 1 (9da78cd), top run 1 (e3c2b8f) |
| Hold slack at SS, TT and FF | >= 0 | +5.5 ps (FF) | passed | same |
| MACs per cycle (64·C) | 256 | 256 over two strips of nine rows | | bench `workload` |
| Tile latency, operand to partial-sum pins | <= 8, equal in every tile | 6 cycles, asserted on all eight tiles | | every bench run |
| Tile clock insertion / skew | <= 380 / 60 ps | 165 ps mean, 191 ps latest / 15 ps | | tile run 1 |
| Top clock insertion / skew over the hierarchy | <= 650 / 120 ps | | 386 ps latest / about 100 ps midway, 148 ps on the derated report (open) | top run 1 |
| SLVT share per level | <= 25% | 0% | 0% | tile run 1, top run 1 |
| Static IR drop | 1% tile, 2% top | 0.36% | 1.56% | tile run 1, top run 1 |
| Utilization | 68% tile, 62% top | 70.0% routed (68.4% placed) | 63.6% | tile run 1, top run 1 |
| Tile aspect ratio | about 1.7 | 1.70 (53.1 x 90.2 um core) | | tile run 1 |
| Channels between macros | <= 10 um | | 9.976 um | top run 1 |
| Cells (estimate) | 34,000 each | 23,041 | 36,583 | synthesis 1 |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, not finished, pass | tile run 1, top run 1 |
| Views against flat timing | within 10 ps | not run | not run | |

The tile's whole sign-off run passed every check but `gatesim`, fixed since (gate-level runs pass, `so_gatesim_tile`), and
`record`. The top's whole run passed 22 checks; `structure` and `exceptions` failed on items fixed since, `parasitics` is
a fault of the sign-off command (pending, `tool:`), and DRC, levels, goals, faults and record did not finish. Mutants:
the benches catch 29 of 30 at the top and all but one of the control draw at the tile; the survivors are listed in
`runs/mutants_1.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL: package, tile, top, wrappers of clock gates, synchronizers and SRAMs |
| `sim/models/` | simulation models of the three SRAM macros and of the kit's clock gate |
| `model/` | bit-exact Python reference model and its check against a direct convolution |
| `tb/`, `tests/` | self-checking top-level testbench, generated cases (`tests/cases/`, from `tests/gen_cases.py`), unit tests |
| `constraints/` | SDC by level and mode: the flow's file and one per sign-off mode (`func`, `shift`) |
| `flow/` | layout stages by level: floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks: flow reports, floorplan and scan targets, tile clock and SLVT targets |
| `runs/` | table of runs (`runs.csv`) and a record of each run that decided something |

## Use

The project needs the installed tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys, KLayout and Python 3 with
pytest, the ASAP7 platform of the flow in `$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. Make `build/` a link to scratch space before the first build.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: model tests, sign-off's lock, design, bench and mutant checks at both levels, the RTL at C = 2 to 5, both levels synthesized, placed and routed at full size, the early sign-off, the flow and floorplan checks and equivalence at both levels |
| `make test` | the testbench's twelve runs in the simulator at the package's C |
| `make test-channels` | the RTL at C = 2, 3, 4 and 5 against the model's cases |
| `make handoff` | the tile's GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, and the top's GDS, netlist, SPEF and SDC |
| `make signoff` | every level from RTL to GDS, then the whole sign-off of the tile and of the top |
| `make tile-route`, `make engine-route` | one level's flow up to the routed database |

## Sign-off status

Neither level is signed off. `signoff/pending` lists every open item with its figure:

- the top's clock skew over the hierarchy reads 148 ps on the flow's derated report against 120 ps;
- the flow's own timing of the routed top reads -0.1 ps at SS, where sign-off's slack check passed;
- the flat-against-views comparison of the timing-model requirement, the scan shift simulation through every chain and
  the four-state reset simulation have not been run;
- the top's whole sign-off run did not finish DRC, levels, goals, faults and record, and the tile has no recorded run.

One item is a fault of the sign-off command, with its row starting with `tool:`: the 140 shift and scan links between
abutted tiles are joined pin to pin with no wire, and the extractor reports them as nets without parasitics. The
project's flow check stands in for it: its routing report counts two abutting pins as a joined net and fails on any net
that is neither routed nor abutted (`scripts/check_flow.py`).

The requirements estimate 34,000 cells per tile; the tile has 23,041 at C = 4 and 29,835 at C = 5, and C = 4 came
nearest the estimate over both levels (`runs/synthesis_1.rst`). The locked limits give the tile a planned size of
68,000 cells, twice the requirement's estimate, and so does the top's; the size check has only an upper bound, so it does not bind here. Both stand in `signoff/pending`.
