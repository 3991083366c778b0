Tile sign-off 1: the whole sign-off of the routed tile
======================================================

``signoff run signoff/wgrad_tile.toml -j 4 --record`` on the routed tile of the flow at d15580e (run tile-route-3, four
threads), with both modes at SS, TT and FF. It took 24 minutes.

Verdict
-------

::

    SIGNOFF PASS wgrad_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every judged check passed: lock, placement, design, size, structure, equiv, lvs, grid, parasitics, electrical, slack,
corners, crossings, routing, rtl, exceptions, constrained, clocks, sdc, bench, coverage, power, ir, gatesim, drc and
mutants. The run wrote the tile's rows of ``signoff.csv``, so record had nothing to compare.

Notes the run gave
------------------

- drc: the deck ran on 36 of the die's 60 windows, and 13,197 markers of ten rules that the kit's own cells break are
  not judged.
- rtl: compared with scan_en at 0, scan outputs left out; 331 of 10,548 compare points rest on 20,000 random cycles
  rather than a proof (product bits of the lane multipliers).
- mutants: one control survivor, the gradient clock gate's enable stuck at 1 (see ``mutants_1.rst``).
- bench: the tile is tested where it stands, as the eight tiles of the engine bench.

Figures
-------

==================================  ===========================
Figure                              Value
==================================  ===========================
setup slack, func, SS / TT / FF     +31.0 / +78.2 / +100.1 ps
hold slack, func, SS / TT / FF      +11.5 / +9.6 / +5.5 ps
hold slack, shift, SS / TT / FF     +11.5 / +9.6 / +5.5 ps
setup slack, shift, SS              +4,131 ps (5 ns period)
clock latency, SS                   165.5 ps
clock skew                          15.1 ps
port skew                           10.0 ps
utilization                         70.0%
IR drop                             0.39% (2.75 mV)
power, workload                     10.86 mW
cells (synthesis / placed)          23,041 / 25,939
router violations, DRC violations   0, 0
==================================  ===========================

Shift-mode hold at FF (design review R7) is +5.5 ps, the same path as in functional mode: no scan shift path is the
worst hold path of the tile.
