Release 1.0: build and sign-off
===============================

The release was built from a clean clone of ad1e43e with an empty build folder, at four threads. ``make release``
of that commit asked for ``--release`` and ``--record`` in one run, which sign-off refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``), so the runs were started one at a time
with the commands that ``make release`` of 7c06294 now runs. A first attempt stopped when the disk filled with the
layout trials of engine-route-10; the clone was removed and the build started again from an empty folder.

::

    make handoff THREADS=4
    signoff run signoff/wgrad_tile.toml --record -j 10
    signoff run signoff/wgrad_engine.toml --record -j 12
    make signoff-checks THREADS=4 PENDING=<signoff/pending of 6aa26de>
    signoff run signoff/wgrad_tile.toml --release -j 10
    signoff run signoff/wgrad_engine.toml --release -j 12

The build rebuilt the tile (tile-route-4) and the top (engine-route-10) from synthesis. Its hand-off views equal the
committed LEF and Liberty of both levels, and its manifest equals the one of the main build folder and of the CI run
of 6aa26de, byte for byte.

Recorded runs
-------------

Tile sign-off 4 and top sign-off 5 are the ``--record`` runs.

::

    SIGNOFF PASS wgrad_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS wgrad_engine: 30 passed; not applicable: frozen, antenna, faults, record

    PASS  slack        42 of 42 items passed, 1987 s            (top)
    PASS  goals        2 of 2 items passed                       (top: die_area_um2 1.274e+05, at most 1.284e+05)
    PASS  goals        1 of 1 items passed                       (tile: die_area_um2 6483.3, at most 6550)
    PASS  levels       1 of 1 items passed                       (build/signoff/wgrad_tile/report.json says PASS)

========================================  ==========================  ==========================
Figure                                    Tile sign-off 3 / 4         Top sign-off 4 / 5
========================================  ==========================  ==========================
setup at SS, func                         +19.9 / +19.9 ps            +4.2 / +45.0 ps
setup at TT / FF, func                    +71.1 / +94.6 ps (both)     +131.2 / +201.4, now +166.5 / +225.5 ps
hold at FF, both modes                    +10.9 / +10.9 ps            +6.5 / +13.2 ps
setup at SS, shift                        +4.12 / +4.12 ns            +1.91 / +1.92 ns
power on the workload window (TT)         16.63 / 16.63 mW            316.4 / 318.5 mW
static IR drop                            0.37 / 0.37%                1.59 / 1.59%
cells, buffers and ties aside             28,808 / 28,808             42,979 / 43,462
die area                                  6,483.3 um2                 127,395 um2
mutants caught, all / control             30 of 30, 19 of 20          28 of 30, 19 of 20
========================================  ==========================  ==========================

The top's worst setup path at SS is ``m_axis_tready`` to the drain queue's ``read_pointer[1]``, +45.0 ps, where
top sign-off 4 read +4.2 ps on ``m_axis_tready`` into the old queue. The worst hold path at FF is a scan hop in the
reduction, +13.2 ps.

Project checks
--------------

``make signoff-checks`` ran on the same layouts and passed. It was given the pending list of 6aa26de, which holds the
row for the hierarchy timing's three open port checks; with the empty list of ad1e43e that check fails on them.

=======================================  ==========================================================================
Check                                    Result
=======================================  ==========================================================================
tile targets                             insertion 191.9 ps, skew 42.4 ps at SS, SLVT 0%
tile latency on the routed netlist       6 cycles in 8 operations
hierarchy timing                         clk insertion / skew 378.3 / 112.5 ps at SS, 237.1 / 61.5 ps at FF;
                                         port checks within 10.7 ps at SS (3 of 6,002 over 10 ps, open) and 8.3 ps
                                         at FF; flat setup +12.7 ps at SS, flat hold +12.2 ps at FF
top view check                           all 962 checks of each session within 2.9 ps
scan shift                               8 chains: 8,512, 8,512, 8,512, 8,496, 3,884, 3,884, 3,882 and 199 flops
four-state reset                         11 ports known after the release, RTL and routed netlist
flow check, tile / top                   18 passed / 18 passed (top setup +40.7 ps, hold +29.9 ps)
floorplan check, tile / top              9 passed / 9 passed (utilization 68.9% / 61.9%)
=======================================  ==========================================================================

The three open port checks are tile 0's ``scan_out[0]`` to ``[2]`` into the top's ``scan_out`` ports, 10.0 to
10.7 ps better flat than on the views at SS in both modes. The ports sit on the tile's west edge and drive 93 um of M5
along the die's margin to the first buffer above the tile row. On engine-route-9 every check was within 9.0 ps. No
layout was tried to recover the margin.

Release runs
------------

::

    SIGNOFF PASS wgrad_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  record       18 of 18 items passed                     (tile)

::

    SIGNOFF PASS wgrad_engine: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       20 of 20 items passed                     (top)

Both release runs passed with sign-off's pending list empty and the same figures as the recorded runs.

Not run
-------

``make handoff-repeat`` in the release build folder: the repeat ran in the CI run of 6aa26de, whose layouts and
manifest equal the release's.
