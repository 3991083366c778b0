Top sign-off 2: the whole sign-off of the routed top
====================================================

Two whole runs of ``signoff run signoff/wgrad_engine.toml -j 10 --record`` on the routed top of engine-route-5
(a7e8d2a, the frozen RTL), with the tile's views and GDS of tile-route-3, whose own whole run had passed
(``tile_signoff_1.rst``). Both modes at SS, TT and FF. The runs took 63 and 62 minutes, DRC most of each.

First run: crossings
--------------------

::

    FAIL  crossings    7 of 8 items passed, 220 s
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL wgrad_engine (not signed off): 28 passed; failed: crossings

The configuration listed both raw resets as reaching logic beyond their synchronizers in functional mode. On this
netlist only axil_rst_n does: synthesis folded the test_mode bypass of the axil_clk synchronizer into an OA222 that
keeps the raw reset on an input, which case analysis of test_mode cannot disable (116 flops of the register file and
the crossings; with test_mode at 0 the gate passes the synchronized reset alone). The clk synchronizer's bypass maps
to gates that case analysis cuts, so rst_n reaches only its four synchronizer flops. The entry now names axil_rst_n
with that reason (86bef16), and ``--only crossings`` passed 8 of 8.

Second run
----------

::

    SIGNOFF PASS wgrad_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every judged check passed: lock, size, structure, design, bench, equiv, crossings, coverage, rtl, gatesim, placement,
power, grid, parasitics, electrical, slack, corners, mutants, lvs, ir, macros, exceptions, constrained, clocks, sdc,
routing, drc, levels and goals. The run wrote the top's rows of ``signoff.csv``.

Notes the run gave
------------------

- slack: the top is timed on the tile's Liberty views, not flat (``make hierarchy-timing`` does the flat timing);
  paths through the SRAMs are estimates, their views being typical only.
- drc: the deck ran on 216 of the die's 1,080 windows; 159,707 markers of 16 rules that the kit's own cells break are
  not judged.
- lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the cells' pins, the tiles to their pins.
- power and ir: the SRAMs' power is what their Liberty states, so both are estimates; each tile counts with the
  10.86 mW of its own run.
- mutants: survivors are the core reset synchronizer's first stage stuck at 1 and tile 4's product_valid stuck at 1,
  as in ``mutants_1.rst``.

Figures
-------

==================================  ================================
Figure                              Value
==================================  ================================
setup slack, func, SS / TT / FF     +16.5 / +143.9 / +211.2 ps
hold slack, func, SS / TT / FF      +33.3 / +19.4 / +9.1 ps
hold slack, shift, SS / TT / FF     +33.3 / +19.4 / +9.1 ps
setup slack, shift, SS              +1,855 ps (5 ns period)
clock latency of clk, SS            313.7 ps (the top's registers)
clock skew, the top's registers     23.2 ps
IR drop                             1.56% (10.9 mV)
power, workload                     257.8 mW, 217.5 mW of it SRAMs
cells (synthesis / placed)          35,914 / 71,893
cells of all levels                 220,110
router violations, DRC violations   0, 0
==================================  ================================

Shift-mode hold at FF (design review R7) is +9.1 ps, the same path as in functional mode. Clock latency and skew here
count the top's own registers only; over every register of the hierarchy they are 364.4 ps and 108.8 ps at SS
(``engine_route_2.rst``).
