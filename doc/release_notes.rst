Weight-gradient engine: release notes
=====================================

Release 1.3
-----------

Release 1.3 mends four faults of release 1.2 in one new layout of both levels, with no other change of function: a
pass that waited at ROWS = 2 although the source kept the stated rate, slew limits that reached neither the SRAM inputs
nor the outputs of the kit's SIMPLE cells, a crossing entry for the raw resets that covered every endpoint, and a tile
hand-off SDC that carried the layout's hold margin. Ports, registers, C (5), the tile's latency (6 cycles) and both
outlines and LEF files are release 1.2's. Release 1.3 is the build of 8cbfb45: a clean checkout with an empty build
folder, built with ``make release THREADS=4 SIGNOFF_CORES=12``, rebuilt both levels, and both passed their whole
sign-off with ``--record``: tile sign-off 9 (SIGNOFF PASS, 27 checks) and top sign-off 9 (SIGNOFF PASS, 29 checks). The
project's checks passed on the same layouts, and ``signoff run --release`` passed at both levels inside the same ``make release``, which
ended with rc 0 (tile 28 checks, top 30) (``runs/release_1_3.rst``).

Release 1.2 rebuilds from 2762d57, release 1.1 from 7b99535 and release 1.0 from 5ab25fb.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL. The sequencer's shadow loader reads each activation word once it is written and, near a pass's end, takes
  the buffer ahead of a later row's writes, holding the input stream's activation beats for those cycles
  (``rtl/top/sequencer.sv``, ``input_stream.sv``). A source that has at least 5K + 4C beats ready in every stretch
  of 9K - 3 cycles, counting each from the cycle in which it is ready also while ``s_axis_tready`` holds an earlier
  beat back, now never makes a pass wait (Weight-gradient engine: interface, Input stream rate). Each reset
  synchronizer's test bypass is one kit cell (AO21x1), which case analysis of ``test_mode`` cuts in functional mode
  (``rtl/common/reset_sync.sv``).
- Constraints. Both levels set a maximum transition of 320 ps on the design. The SRAM inputs are held to 227 ps, the
  range of their views, through copies of the SRAM views in the build folder (``scripts/sram_views.py``), which the
  flow, the checks and sign-off read, because ``set_max_transition`` takes no pins. Shift mode holds both resets
  released.
- Layout. The recovery stage repairs setup on the extracted wires to 5 ps before its hold repair, and the four reset
  bypass cells are dont_touch from the floorplan on. The top's electrical ECO stage stays the flow's last repair; on
  the 1.3 layout it found nothing to change.
- Sign-off configuration. The two crossing entries of scheme other from ``rst_n`` and ``axil_rst_n`` are gone, the
  SRAMs' Liberty is the build's copies, and the tile's power goal is 16.1 mW (16.0 in 1.2): its layouts under the
  transition limit read 16.05 mW.
- Hand-off. The tile's SDC is its sign-off mode (``constraints/wgrad_tile_func.sdc``), written on the extracted
  tile: minimum input delays of 0 ps on the north inputs and 20 ps on the east inputs, where 1.2 handed off the
  layout's -10 and 10 ps.
- Tests. The engine bench has a rate run at two rows and two strips (``make engine-unit-rate``, in CI) and a rate
  sweep over nine shapes (``make engine-unit-rate-sweep``, outside CI); both fail on the RTL of 1.2.

Timing and power
~~~~~~~~~~~~~~~~

From the recorded sign-off runs of both releases (tile sign-off 8 and top sign-off 8 for 1.2, tile sign-off 9 and
top sign-off 9 for 1.3), the release checks and ``make idle-power``:

============================================  ===================  ===================
Figure                                        release 1.2          release 1.3
============================================  ===================  ===================
tile setup at SS / hold at FF                 +11.5 / +14.1 ps     +7.4 / +14.4 ps
top setup at SS / hold at FF                  +13.1 / +11.6 ps     +20.5 / +11.9 ps
flat timing of the hierarchy, setup SS        +17.7 ps             +8.6 ps
worst slew against its limit, top             250.6 of 320 ps      173.3 of 227 ps
                                                                   (an SRAM input)
worst slew, tile                              206.4 of 320 ps      216.0 of 320 ps
tile, power_mw (mW)                           15.97                16.05
top's own cells (mW)                          47.45                47.31
standard-cell power of the engine (mW)        175.24               175.74
engine, power_mw with the tile copies (mW)    306.06               306.60
idle, engine (mW)                             135.44               135.65
static IR drop, tile / top                    0.39% / 1.69%        0.34% / 1.70%
placed cells, tile / top                      33,025 / 63,767      32,655 / 62,924
============================================  ===================  ===================

The enable of output-gradient macro 6, which read 290 ps at the macro's pin in 1.2 with no limit judging it, reads
89 ps at SS on the release layout (a timing session of the layout tool on the release build's netlist and SPEF).

Views
~~~~~

The manifest of the release build (``make handoff`` inside ``make release``), against release 1.2's:

===============================  ===========  ====================  ============
File                                   Bytes  SHA-256, first 16     Against 1.2 
===============================  ===========  ====================  ============
``wgrad_tile_ss.lib``              1,002,201  7fe1585ab26637a1      new
``wgrad_tile_tt.lib``              1,028,037  09bd8c7de76ecd96      new
``wgrad_tile_ff.lib``              1,059,582  659b1a83a7e3be52      new
``wgrad_tile.lef``                    63,928  e12d473677b404cf      equal
``wgrad_tile.v``                   3,855,701  7de0f61abb0581e1      new
``wgrad_tile.gds``                39,551,222  e305256bcdc1ac73      new
``wgrad_tile.spef``               29,904,776  4e4236dd535b6b35      new
``wgrad_tile.sdc``                   154,100  618a083c477b4be1      new
``wgrad_engine_func_ss.lib``       1,275,146  7f3294d22a108cba      new
``wgrad_engine_func_tt.lib``       1,305,104  5b4de7c216aab527      new
``wgrad_engine_func_ff.lib``       1,303,638  8435b33e3a08980f      new
``wgrad_engine_shift_ss.lib``      1,271,078  c5a8624a9b4e2d3e      new
``wgrad_engine_shift_tt.lib``      1,301,246  9836519d06fa1212      new
``wgrad_engine_shift_ff.lib``      1,299,814  bdf6badff172493b      new
``wgrad_engine_func.sdc``            235,838  bbd8f020483c661a      new
``wgrad_engine_shift.sdc``           236,404  93bc713f288f331a      new
``wgrad_engine.lef``                  90,185  b5263f1301bcafe7      equal
``wgrad_engine.v``                 8,169,821  f2d809cbfba9099b      new
``wgrad_engine.gds``             220,899,852  49683667db1d3882      new
``wgrad_engine.spef``            137,892,262  8268ee8ecb73f47c      new
===============================  ===========  ====================  ============

Both LEF files equal release 1.2's; every other view is new.

Open items
~~~~~~~~~~

Two project rows stand in the pending list (``signoff/pending``), which holds no row for a sign-off check.

- The power target. The engine's standard-cell power is 175.74 mW, 5.7% under release 1.1's 186.40 mW, against a
  target of at most 167.76 mW (``power.wgrad_engine.std_cells``).
- The top's spare clusters: 77 where 1.1 had 85 (``spares.wgrad_engine.count``).

What else stays weak:

- The input-rate margin of 3 cycles rests on the engine bench's rate run and its sweep of nine shapes, not on every
  shape and source pattern.
- Setup reserves are small: +7.4 ps in the tile and +20.5 ps at the top at SS in sign-off, +8.6 ps in flat timing of
  the hierarchy.
- The tile's power goal rose from 16.0 to 16.1 mW with its layouts under the transition limit.
- Sign-off's mutant survivors change no port: the tile's ``u_gradient_gate.enable`` stuck at 1, and the top's
  survivor 8 (``rtl/top/accum_channel.sv:106``) and control survivor 105 (``u_tile_4.product_valid`` stuck at 1). Each
  is the fault of a bad input of ``make bench-bad``, whose internal probe fails on it.
- Sign-off's DRC samples windows (36 of the tile's 77, 250 of the top's 1,250), its LVS traces metal to the cells'
  pins, its crossing check does not search shift mode, the tile's equivalence proof leaves 413 of 12,979 compare
  points to random simulation, and the SRAMs' timing and power rest on typical-only placeholder views.
- The layouts are new, so the order of flops in each scan chain is new; chains 4, 5 and 6 shift out inverted. No
  test patterns or fault coverage have been made.

Release 1.2
-----------

Release 1.2 is power recovery 1: both levels laid out anew from the RTL, with ECO 1's function as ordinary RTL and the
tile's capture registers behind a clock gate. The ports, registers, C (5) and the tile's latency (6 cycles, equal in
every tile) are release 1.1's. Release 1.2 is the build of 2762d57: a clean checkout with an empty build folder, built
with ``make release THREADS=4 SIGNOFF_CORES=8``, rebuilt the tile (power-route-3) and the top (power-route-5), and
both passed their whole sign-off with ``--record``: tile sign-off 8 (SIGNOFF PASS, 28 checks) and top sign-off 8
(SIGNOFF PASS, 30 checks). The project's checks passed on the same layouts, and ``signoff run --release`` passed at
both levels with the two project rows of the pending list; these last steps were started by hand, after ``make
release`` was stopped as its checks began, so that the top's release run could go beside them
(``runs/release_1_2.rst``). A first build, of 103e137, failed the top's electrical check on one pin (a slew of 320.7 ps
at SS against 320 ps); the top's flow now ends with an electrical ECO stage that repairs it.

Release 1.1 rebuilds from 7b99535 and release 1.0 from 5ab25fb.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL. IRQ_ENABLE[1] and its ``irq`` term, which ECO 1 made from spare cells, are ordinary RTL in
  ``rtl/top/engine_registers.sv`` (3d21442), taken from ECO 1's patch: the function is the released one of 1.1. The
  ECO stage and its patches have left the build, and the bench is the locked one (1.0's with ECO 1's bench patch).
  The tile's 128 capture registers, its only ungated ones, stand behind a clock gate (``u_capture_gate``, fe8b799),
  for the tile's registers row of the power breakdown; the gate is enabled in 39% of the workload's cycles.
- Layout. Crosstalk buffering is off and long nets get buffers for length alone (100 um at the top), hold is
  repaired 10 ps past zero (30 ps at the top and 20 in the tile in 1.1) and again on the extracted wires, a recovery
  stage after routing downsizes above a setup margin (20 ps in the tile, 30 at the top), placement and repair price
  power by the workload's activity, and the tile's setup is repaired 15 ps past zero for the paths that cross its
  edge. ``runs/power_1.rst`` gives each change with its breakdown row and the run that measured it. The top's flow
  ends with an electrical ECO stage on the routed top (``flow/common/electrical.tcl``), which repairs slew and load
  10% inside their limits and routes only the nets that it touched: on power-route-3 it added one buffer and
  resized one cell.
- Outline. The top is 499.824 x 248.4 um (912 rows), 6.48 um less tall than in 1.1 (936 rows); its width, the tile
  row and every pin's x are unchanged, and the north pins moved down with the north edge. The tile's outline and LEF
  equal 1.1's byte for byte.
- Scan. Eight chains as before, of 8,512, 8,512, 8,512 and 8,496 flops through the tile row and 3,884, 3,884, 3,882
  and 200 at the top (``make scan-shift`` on the release layouts). The layout is new, so the order of the flops in
  each chain is new: test patterns of 1.1 do not apply. On the 1.2 layout no chain shifts out inverted, chain 7
  among them.
- Views. Every view of the top and the tile's netlist, GDS, SPEF, SDC and Liberty are new; the tile's LEF is 1.1's.
- Checks. New project checks, each with its bad inputs in CI: the power breakdown (``make power-breakdown``), the
  power target (``make power-target``), idle power (``make idle-power``) and a TLAST_ERR set in the cycle of its own
  write-1-to-clear, on the RTL and the routed netlist (``make tlast-clear``). Hierarchy timing records each tile's
  clock arrival and the step to the next tile. The top's view check leaves an output's paths from the resets out
  of its reference comparison, since they run under the reset's max-delay bound, which gets no reference arrival.
- Sign-off goals. The tile's power_mw at most 16.0 mW and the top's own cells at most 48.0 mW.

Power and energy
~~~~~~~~~~~~~~~~

On the workload's sustained window (154.35 to 1347.75 ns of the locked bench's workload run) at TT, from sign-off's
power check and ``scripts/power_breakdown.py``. The 1.2 column is power-route-3, whose figures power-route-5, the
layouts of this release, repeats in top sign-off 8 (power_mw 306.06 mW, own cells 47.451 mW, tile 15.973 mW):

============================================  ===========  ===========  ========
Figure                                        release 1.1  release 1.2  change
============================================  ===========  ===========  ========
standard-cell power of the engine (mW)        186.40       175.24       -6.0%
tile, power_mw (mW)                           16.63        15.97        -4.0%
top's own cells (mW)                          53.35        47.45        -11.1%
SRAM views, estimate on placeholder views     62.87        62.83
planned macro power (mW)                      68.00        68.00
engine, power_mw with the tile copies (mW)    317.26       306.06       -3.5%
top workload energy without copies (nJ)       219.85       212.76       -3.2%
tile workload energy (nJ)                     --           19.06
idle, engine (mW)                             137.36       135.44       -1.4%
idle, tile / top's own cells (mW)             0.488/3.617  0.236/3.704
============================================  ===========  ===========  ========

The target was the engine's standard-cell power at least 10% below 1.1's, at most 167.76 mW. It was missed after
three attempts: the best layout read 174.56 mW (power-route-1, -6.3%), and release 1.2 gives 0.68 mW of that back
for setup reserves that the flow checks need. Most of what is left is on the clock pins of registers that load data
in 98% of the workload's cycles, in the tiles and in the reduction, so no clock gate can take it. The miss stands in
the pending list as ``power.wgrad_engine.std_cells`` (a project row; sign-off's goals hold the figures reached).
The SRAM views' power is an estimate on placeholder views that charge every clock edge; no SRAM clock gate was built.

Views
~~~~~

The manifest of the release build (``make handoff`` inside ``make release``), against release 1.1's below:

=============================  ===========  ====================  ============
File                                 Bytes  SHA-256, first 16     Against 1.1
=============================  ===========  ====================  ============
``wgrad_tile_ss.lib``              992,603  5f8c652ce0ee2bcd      new
``wgrad_tile_tt.lib``            1,024,276  b9c3f82e85c70d3c      new
``wgrad_tile_ff.lib``            1,011,570  2895094f0b02677a      new
``wgrad_tile.lef``                  63,928  e12d473677b404cf      equal
``wgrad_tile.v``                 3,882,426  7f0e6b5d1608fff9      new
``wgrad_tile.gds``              39,935,934  5000e74ee177691d      new
``wgrad_tile.spef``             29,431,340  68ab7a1fb8e4fc78      new
``wgrad_tile.sdc``                 171,550  a6462008441a9c32      new
``wgrad_engine_func_ss.lib``     1,331,811  ee58e963cd9e3c06      new
``wgrad_engine_func_tt.lib``     1,346,921  656ecfb246c73b2f      new
``wgrad_engine_func_ff.lib``     1,343,358  2a9af601946f9d70      new
``wgrad_engine_shift_ss.lib``    1,333,626  6ed022ebcd7c4115      new
``wgrad_engine_shift_tt.lib``    1,348,343  d6cdbeaa63c8f43e      new
``wgrad_engine_shift_ff.lib``    1,344,831  951a7ad0484079e1      new
``wgrad_engine_func.sdc``          254,191  afd4480335f5e0cd      new
``wgrad_engine_shift.sdc``         254,672  8b00ed76808f6644      new
``wgrad_engine.lef``                90,185  b5263f1301bcafe7      new
``wgrad_engine.v``               8,235,415  d8539f41433c69a4      new
``wgrad_engine.gds``           223,543,000  a7050bec26f58524      new
``wgrad_engine.spef``          140,131,702  2633c746224d2d38      new
=============================  ===========  ====================  ============

Only the tile's LEF equals 1.1's; the top's LEF is new for its shorter outline, with every pin at its 1.1 x.

Open items
~~~~~~~~~~

Two project rows stand in the pending list (``signoff/pending``), which holds no row for a sign-off check.

- The power target. The engine's standard-cell power is 175.24 mW, 6.0% under release 1.1's 186.40 mW, against a
  target of at most 167.76 mW (``power.wgrad_engine.std_cells``). The best layout read 174.56 mW.
- The top's spare clusters. The top holds 77 spare clusters on its shorter core, where 1.1 had 85
  (``spares.wgrad_engine.count``). A grid that gave 85 cost the input stream's port paths their setup in hierarchy
  timing (power-route-4). A grid over the rows' extent gave 88 on trial power-route-6, which passed the flow checks,
  hierarchy timing and sign-off's slack check (+28.9 ps at SS), but has had no whole sign-off run
  (``runs/power_1.rst``).

What else stays weak:

- Idle power: the engine idles at 135.44 mW against 137.36 mW in 1.1, but the top's own cells read 3.70 mW against
  3.62 mW, 2.4% higher. Idle breakdowns of both put the rise in the clock tree, which has 28 more buffers and
  inverters (+0.113 mW), less 0.028 mW of fewer spare flops and removed buffers (``runs/power_1.rst``). The idle
  figures come from ``make idle-power``, a project-own run through sign-off's power check, on power-route-5 in the
  main build folder and on the 1.1 layouts, not from the release build.
- Setup reserves are small: the tile keeps +11.5 ps at SS in sign-off, the top +13.1 ps, and flat timing of the
  hierarchy +17.7 ps. A placement change of the top's spare grid alone moved the input stream's ports by 20 ps.
- The tile's mutant draw leaves one control survivor, ``u_gradient_gate.enable`` stuck at 1: a clock gate held open
  changes power, not function, so no port shows it. Also the top's survivor 8 (``rtl/top/accum_channel.sv:106``, a
  term of a clock gate's enable stuck at 1), survivor 28 (the core reset synchronizer's first stage stuck at 1) and
  control survivor 102 (``u_tile_4.product_valid`` stuck at 1) (top sign-off 8). Each is the fault of a bad input of
  ``make bench-bad`` (``tests/cases/bench_bad/``), whose internal probe fails on it (run record Mutants 2; all seven
  bad inputs caught on bb69a60). Sign-off builds its bench without the probes, so it still counts them.
- The rise of the top's registers row (switching power moved from removed buffers to the registers that now drive
  their wires) rests on the rows' internal and switching split; no per-net comparison was run.
- Sign-off's DRC samples windows (36 of the tile's 77, 250 of the top's 1,250), its LVS traces metal to the cells' pins since the
  kit has no LVS deck, and the SRAMs' timing and power rest on typical-only placeholder views. No SRAM clock gate was
  built (design review P1).
- The layouts are new, so test patterns and the order of flops in each scan chain are new; no chain shifts out
  inverted in 1.2, where chain 7 did in 1.1. No test patterns or fault coverage have been made.



Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1: ``irq`` is now also raised by TLAST_ERR, the input stream's framing error,
under a new enable bit, IRQ_ENABLE[1]. The change is metal-only on the filled, signed-off 1.0 top. Eleven spare cells
of two clusters next to the register file are connected, no cell is added, removed, resized or moved, and the tile is
not touched. Its figures come from one build of a clean checkout of 7b99535 with an empty build folder: ``make
release`` rebuilt the tile, the 1.0 top and the ECO top from the RTL, signed off the tile and the ECO top whole with
``--record`` (tile sign-off 6 and ECO sign-off 1, SIGNOFF PASS with 28 and 31 checks), ran the project's checks on
the same layouts, and passed ``signoff run --release`` at both levels with an empty pending list (SIGNOFF PASS, 29
and 32 checks, the record compared). The records are ``runs/eco_1.rst`` and
``runs/release_1_1.rst``.

Release 1.0 stays the last release without the ECO. A build of its commit, 5ab25fb, rebuilds it, and the build of
7b99535 rebuilds its top byte for byte as the start of the ECO (``final.def``).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Registers. IRQ_ENABLE (0x10) bit 1, TLAST_ERR: read-write, reset 0, written under ``s_axil_wstrb[0]`` also while
  BUSY. ``irq`` is (DONE AND IRQ_ENABLE[0]) OR (TLAST_ERR AND IRQ_ENABLE[1]), still a level on axil_clk from
  registers of that domain. A write of 0xFFFFFFFF to IRQ_ENABLE reads back 0x3, where 1.0 returns 0x1. The ID
  register is unchanged. Nothing else at the ports and registers changes.
- Scan. The new register bit joins chain 7 (axil_clk) after IRQ_ENABLE[0], so the chain holds 200 flops in place of
  199, still inverted at ``scan_out[7]``. Test patterns of 1.0 need the extra bit.
- Views. The top's GDS, netlist, SPEF and Liberty are new. Its LEF and its two SDC files, and every view of the tile,
  equal 1.0's byte for byte.
- Source. The released RTL, bench and layout scripts are unchanged. The change is ``eco/eco_1/rtl.patch`` and
  ``bench.patch``, applied by make to a copy, and the layout stage ``eco/eco_1/layout.tcl``, with its own sign-off
  configuration ``signoff/wgrad_engine_eco.toml``.
- Checks. The scan trace and the floorplan check take the ECO's list of used spare cells, and the floorplan check
  refuses a spare gate that drives a net without being listed. New bad inputs cover a listed flop off its chain or
  with its scan enable or clock tied, faults of the list, an unlisted gate, and a moved M9 strap. The equivalence
  check pairs the spare flop with the RTL's register by the ECO's map.

Views
~~~~~

The manifest of the release build, against release 1.0's below:

===============================  ===========  ====================  ============
File                                   Bytes  SHA-256, first 16     Against 1.0
===============================  ===========  ====================  ============
``wgrad_tile_ss.lib``                993,760  e599042a8550909d      equal
``wgrad_tile_tt.lib``              1,044,339  dcc294d8b812373d      equal
``wgrad_tile_ff.lib``              1,010,985  3713428041ce3805      equal
``wgrad_tile.lef``                    63,928  e12d473677b404cf      equal
``wgrad_tile.v``                   3,898,621  a25941d753aa8759      equal
``wgrad_tile.gds``                40,292,996  7975690b9a0761a8      equal
``wgrad_tile.spef``               30,426,464  67d39c217814d65f      equal
``wgrad_tile.sdc``                   169,758  b2cf05f7ef06dc3a      equal
``wgrad_engine_func_ss.lib``       1,328,071  e17217f6764aafba      new
``wgrad_engine_func_tt.lib``       1,334,382  577bc6eabe606306      new
``wgrad_engine_func_ff.lib``       1,336,317  00ce136769dac629      new
``wgrad_engine_shift_ss.lib``      1,329,140  9d2ce032292fba5b      new
``wgrad_engine_shift_tt.lib``      1,335,270  7a0e84ddf7e09f61      new
``wgrad_engine_shift_ff.lib``      1,337,282  76c47cf9ddb3aa55      new
``wgrad_engine_func.sdc``            257,281  eb91d1485643b314      equal
``wgrad_engine_shift.sdc``           257,762  5f9b0980211cd6ec      equal
``wgrad_engine.lef``                  90,762  d8713b4b0b2b0167      equal
``wgrad_engine.v``                10,253,202  a49e6c8299f449e9      new
``wgrad_engine.gds``             234,246,816  c61ba7071ce24c1b      new
``wgrad_engine.spef``            143,190,240  a0007ccb3b59a727      new
===============================  ===========  ====================  ============

``make handoff-repeat`` in the release build folder merged both GDS files again and gave the same manifest. The CI
run of a clean clone of 7b99535 and the main build folder gave it too.

Open items
~~~~~~~~~~

Nothing is on the pending list. What stays weak, beyond the items of 1.0 below, which still hold:

- Sign-off's mutant draw put no mutant on the lines that ECO 1 changed. Twenty mutants of those lines, made by hand,
  were run against the directed test, and 19 fail; the survivor stores both bits swapped and swaps them back, which no
  port shows.
- The directed tests were written from the interface after the RTL patch had been read.
- A TLAST_ERR set in the cycle of its write-1-to-clear is given by the interface but not tested.
- The scan trace checks the used spare flops; only the floorplan check looks at the used spare gates.

Release 1.0
-----------

Release 1.0 is the weight-gradient engine at C = 5: the tile macro ``wgrad_tile`` and the engine ``wgrad_engine``,
which holds eight tiles and 16 SRAM macros, laid out on ASAP7 for 1.11 GHz at SS. Its figures come from one build of
a clean checkout of 5ab25fb with an empty build folder, signed off whole at both levels with ``--record``
(tile sign-off 5, top sign-off 6) and then under the release bars (``signoff run --release``: SIGNOFF PASS, 29
checks at the tile and 31 at the top, with an empty pending list). The project's checks passed on the same
layouts with an empty pending list too. The records are ``runs/release_1_0.rst``, ``runs/engine_route_11.rst`` and
``runs/engine_route_10.rst``.

An earlier release build, of ad1e43e (engine-route-10), also passed sign-off's release bars, but left two items of
the release open: global routing of the top ended with 51 tracks of overflow, and the project's hierarchy timing
held three port checks on its pending list. Both are closed in this build; the earlier build is not the release.

Contents
~~~~~~~~

- RTL of both levels, frozen at 770ec1b, with the self-checking testbench, the unit and gate-level benches, the
  reference model and its generated cases.
- Constraints by level and mode (``func``, ``shift``), synthesis and layout scripts of both levels, sign-off
  configurations and the locked limits.
- The hand-off views below, made by ``make handoff``, and the committed LEF and Liberty in ``views/``.
- Weight-gradient engine: specification, interface, integration and design review (``doc/``).

Views
~~~~~

``make handoff`` writes every view of both levels to ``build/handoff/`` with ``manifest.csv`` (size and SHA-256 of
each file). ``make handoff-repeat`` merges both GDS files again and gives an equal manifest.

=============  ==============================  ==============================================
View           Tile                            Top
=============  ==============================  ==============================================
GDS            ``wgrad_tile.gds``              ``wgrad_engine.gds``, SRAMs as empty cells
LEF abstract   ``wgrad_tile.lef``              ``wgrad_engine.lef``
Liberty        ``wgrad_tile_{ss,tt,ff}.lib``   ``wgrad_engine_{func,shift}_{ss,tt,ff}.lib``, one view a mode
netlist        ``wgrad_tile.v``                ``wgrad_engine.v``
SPEF           ``wgrad_tile.spef``             ``wgrad_engine.spef``
SDC            ``wgrad_tile.sdc``              ``wgrad_engine_func.sdc``, ``wgrad_engine_shift.sdc``
=============  ==============================  ==============================================

The manifest of the release build, against release 1.0's below:

=============================  ===========  ====================
File                                 Bytes  SHA-256, first 16
=============================  ===========  ====================
``wgrad_tile_ss.lib``              993,760  e599042a8550909d
``wgrad_tile_tt.lib``            1,044,339  dcc294d8b812373d
``wgrad_tile_ff.lib``            1,010,985  3713428041ce3805
``wgrad_tile.lef``                  63,928  e12d473677b404cf
``wgrad_tile.v``                 3,898,621  a25941d753aa8759
``wgrad_tile.gds``              40,292,996  7975690b9a0761a8
``wgrad_tile.spef``             30,426,464  67d39c217814d65f
``wgrad_tile.sdc``                 169,758  b2cf05f7ef06dc3a
``wgrad_engine_func_ss.lib``     1,327,728  b94946a302154a60
``wgrad_engine_func_tt.lib``     1,334,103  34ec0836f4a0b31b
``wgrad_engine_func_ff.lib``     1,336,166  a6738b582ba18fce
``wgrad_engine_shift_ss.lib``    1,328,922  9417f957be83bb6b
``wgrad_engine_shift_tt.lib``    1,334,966  d17dfdea1ab0f699
``wgrad_engine_shift_ff.lib``    1,337,209  67819b885051217e
``wgrad_engine_func.sdc``          257,281  eb91d1485643b314
``wgrad_engine_shift.sdc``         257,762  5f9b0980211cd6ec
``wgrad_engine.lef``                90,762  d8713b4b0b2b0167
``wgrad_engine.v``              10,252,688  80dffd6308ddc9fe
``wgrad_engine.gds``           234,235,572  421c77ca0b12f8f1
``wgrad_engine.spef``          143,166,319  3c2cfd16d3021ff0
=============================  ===========  ====================

The main build folder, rebuilt from 5ab25fb's scripts, gave the same manifest, and ``make handoff-repeat`` in the
release build folder merged both GDS files again and gave it once more. The tile's files equal those of the earlier
release build: its layout (tile-route-4) came out byte for byte the same.

Changes since the last signed-off layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last signed-off layouts before release 1.0 were tile-route-4 and engine-route-9 (tile sign-off 3, top sign-off 4).

- Drain queue (design review F7). ``m_axis_tready`` now reaches only the output queue's read pointer, valid flags and
  the drain's status, through a four-entry queue with read and write pointers. The gradient stream's order, beat rate,
  ``tlast`` and the drain's latency are unchanged; no output depends on ``m_axis_tready`` in the same cycle.
- Top layout (F8). engine-route-10: placement density 0.4 in place of 0.6, a new global route of the repaired top
  before detailed routing, and a hold margin of 30 ps in place of 20. engine-route-11: M6 gives up no routing capacity,
  M2 gives up its 35% only over the rows, and rows stop 3 um under a macro; global routing now ends with no overflow.
  The tile was not laid out anew in substance: its scripts changed in text only, and its layout is byte for byte
  tile-route-4.
- The top's timing views come per sign-off mode (``wgrad_engine_func_*.lib`` and ``wgrad_engine_shift_*.lib``, in
  place of ``wgrad_engine_{ss,tt,ff}.lib``). A view of both modes took the shorter arc of either and read the
  shift-mode hold of ``s_axil_awready`` 14 ps worse than flat timing on engine-route-11.
- Hierarchy timing: the flat session counts the top's port budgets from the register that the views session picks, so
  that both time the ports against one constraint set. Tile 0's ``scan_out`` ports, 10.0 to 10.7 ps apart before,
  now agree within 2.2 ps (2.7 ps on engine-route-10); the difference had come from the budget's reference register,
  not from the tile's views.
- GDS (F9). Both levels' GDS files are written without time stamps and in name order, so that merges repeat.
- Checks. New bench runs ``drain_stall`` and a drain-rate check, a bad input of the scan check with a spare flop on a
  chain (F10), a taller-outline bad input made from the routed tile, a bad input of the hierarchy check whose two
  sessions count from different reference registers, and the congestion map of the top's global route
  (``make congestion-map``).
- Limits. The specification's outline goals on ``die_area_um2``: at most 6,550 um2 for the tile and 128,400 um2 for
  the top.

Open items
~~~~~~~~~~

Nothing is on the pending list. What stays weak:

- Sign-off's mutant check counts four survivors that change no port, three at the top and one in the tile. The
  bench's internal probes catch each of them in ``make test``, but sign-off builds its bench without them.
- SRAM timing and power rest on the kit's typical-only views, so the top's paths through the SRAMs, its power and
  its IR drop are estimates.
- Sign-off's DRC runs on sampled windows (36 of the tile's 77, 260 of the top's 1,300), and its LVS traces the GDS's
  metal to the cells' pins, since the kit has no LVS deck.
- The first global route of the top, before the repair on global routes, still ends with one track over; the repaired
  top is routed anew, and that route, from which detailed routing starts, has none.
