Tile run 1: clock tree, routing and the first whole sign-off
============================================================

The tile was taken from the placed database (setup WNS -19.9 ps at SS on estimated wires) through the clock tree,
global and detailed routing and fill to GDS and views, on the netlist of the committed synthesis (23,041 cells). Each
stage from the clock tree on loads the SS and FF libraries as two corners, repairs setup at SS with 5 ps of margin and
hold at FF with 10 ps.

The clock tree is built of BUFx16f and BUFx12f/BUFx8 buffers with a skew bound of 40 ps. It has 119 buffers and five
levels over 3,457 registers and ten clock gates. The worst placed path, scan_en into the SE pins with 585 ps of input
delay, was closed by the repair after the tree. scan_en reaches its 3,467 SE pins through a buffer tree of eight levels,
at most 32 pins a net.

.. code-block:: text

   [INFO CTS-0901]  Latency 179.4 - 189.6 ps, skew 10.2 ps, largest slew at a register 59.8 ps, wire 6246 um
   [INFO GRT-9038] Overflow of the first routes: 12 tracks on 7 gcell edges, 7 edges short of tracks.
   Total              853018        204010           23.92%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.

Global routing ended with no overflow at 70% utilization, so the core was left at its placed size (53.1 x 90.2 um).
Detailed routing was clean after five iterations.

===================  ==========  ======  =========  ========  ===  ===========
Stage                WNS (ps)    TNS     hold (ps)  overflow  DRC  area (um2)
===================  ==========  ======  =========  ========  ===  ===========
place (SS, ideal)    -19.9       -2280   20.2       ..        ..   3280
clock tree           0.7         0       10.0       ..        ..   3322
global route         7.0         0       10.2       0         ..   3356
detailed route       11.6        0       5.0        0         0    3356
sign-off             31.0        0       5.5        0         0    3356
===================  ==========  ======  =========  ========  ===  ===========

Hold is at FF from the clock tree on. The stage runs took 34 s for the tree and its repair, 12 s for global routing
and 7 s for detailed routing, at four threads.

Sign-off
--------

The whole run took 9 minutes 38 seconds and ended in FAIL with 25 checks passed. Setup slack is 31 ps (func, SS) and
hold slack 5.5 ps (func, FF, op_data[0] to its capture register). Clock slew at TT is 39 ps, port skew 10 ps, the
static drop 0.36% and power 9.76 mW. DRC found no marker outside the rules that stock blocks break.

.. code-block:: text

   FAIL  gatesim      0 of 2 items passed, 325 s
           fail synth/default: fails from seed2, seed3, ones: %Error: wgrad_engine.sv:548: Assertion failed in
           wgrad_tb.dut.g_latency_check[0].a_tile_latency: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wgrad_tile: run once with --record, and commit it

The gate-level failure is the same on the synthesized netlist as on the final one, so the layout is not its cause. The
top's tile latency assertion fires at 0 ns, because its disable term reads tile_rst_n, a register that a random or
all-ones start sets to 1 before any reset. Both failures stand in the pending list.

The project's own check of the clock targets gave insertion 191 ps at SS (at most 380) and skew 44 ps (at most 60),
derates included, and no SLVT cell.
