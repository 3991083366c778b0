Release 1.2: build and sign-off
===============================

Release 1.2 is power recovery 1 (``runs/power_1.rst``). It was built from a clean clone of 103e137 with an empty
build folder, at four threads, by ``make release`` with ``SIGNOFF_CORES=8``:

::

    make release THREADS=4 SIGNOFF_CORES=8

The build rebuilt the tile and the top from the RTL. Its tile's routed DEF equals the main build folder's byte for
byte, and its built Liberty views and LEF files equal the committed ones of power-route-3 (``make handoff``'s
comparison and sign-off's rebuilt check), so its layouts are power-route-3's. The tile passed; the top's recorded sign-off failed one electrical item, and the build stopped there.

Two earlier attempts were stopped by hand before their sign-off: one of 8a7bd3b, when the top was found to hold 77
spare clusters where the integration notes gave 85, and one of 092f197 (power-route-4, 85 clusters), when hierarchy
timing in the main build folder read -3.7 ps of setup on the same layout. Both are in ``runs/power_1.rst``.

Recorded runs
-------------

Tile sign-off 7 and top sign-off 7 are the ``--record`` runs. The top's failed one item of its electrical check:

::

    FAIL  electrical   11 of 13 items passed, 2598 s
            fail slew/func/SS: 1 pins over; worst hold26684/A 0.3207 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold26684/A 0.3207 ns (at most 0.32)

The pin is the input of a hold buffer (``hold26684``). The earlier runs of power-route-3 ran only sign-off's power
and slack checks, which do not judge slew, so the miss was first seen here; which stage placed the buffer was not
traced. The fix (a repair of that net's
driver, as a scripted stage on the routed top, or a slew margin in the recovery stage's hold repair) and a new release
build are open. Both levels wrote their figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS wgrad_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF FAIL wgrad_engine (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record

========================================  ==========================  ============================================
Figure                                    Tile sign-off 7             Top sign-off 7
========================================  ==========================  ============================================
layout                                    power-route-3               power-route-3
setup at SS / TT / FF, func               +11.5 / +62.8 / +87.9 ps    +13.1 / +152.4 / +216.2 ps
hold at SS / TT / FF, both modes          +37.7 / +23.8 / +14.1 ps    +33.1 / +20.9 / +11.6 ps
setup at SS, shift                        +4.11 ns                    +1.84 ns
power on the workload window (TT)         15.97 mW                    306.06 mW with the copies
goals                                     die 6,483.3 um2, power      mac_rate 1, die 124,156 um2, own
                                          15.973 mW (at most 16)      cells 47.451 mW (at most 48)
static IR drop                            0.39% (2.74 mV)             1.69% (11.9 mV)
placed cells / synthesized cells          33,025 / 29,048             63,766 / 44,381
mutants caught, all / control             30 of 30, 19 of 20          28 of 30, 19 of 20
DRC windows                               36 of 77                    250 of 1,250
========================================  ==========================  ============================================

The tile's one surviving control mutant holds ``u_gradient_gate.enable`` at 1, a clock gate held open, which changes
power and no port. The top's survivor 8 (``rtl/top/accum_channel.sv:106``, a term of a clock gate's enable stuck at 1), survivor 28 (the core reset synchronizer's first stage stuck at 1) and control survivor 102 (``u_tile_4.product_valid`` stuck at 1) (top sign-off 7). None of them was given a better test in this release.

Project checks
--------------

``make release`` stopped before ``make signoff-checks``. The project's checks ran on power-route-3 in the main build
folder (flow of f93c7d8, whose layouts the release build reproduced), and ``make ci`` ran its checks on the layouts
of its own clean clone of 103e137 (below); both passed:

=======================================  ==========================================================================
Check                                    Result on power-route-3 (main build folder)
=======================================  ==========================================================================
tile targets                             insertion 204.5 ps, skew 51.3 ps at SS, SLVT 0%
tile latency on the routed netlist       6 cycles in 8 operations
hierarchy timing                         every tile port within 3.8 ps at SS and 1.7 ps at FF; clk insertion /
                                         skew 414.7 / 107.9 ps at SS, 257.5 / 58.6 ps at FF; axil_clk 104.6 /
                                         44.6 ps at SS; flat setup +17.7 ps at SS, flat hold +11.9 ps at FF;
                                         adjacent tiles' clock pins within 4.3 ps at FF
top view check                           all 962 checks of each session within 1.1 ps at SS, 0.8 ps at FF
scan shift                               8 chains: 8,512, 8,512, 8,512, 8,496 through the tile row, 3,884,
                                         3,884, 3,882 and 200 at the top, none inverted
four-state reset                         11 ports known after the release, RTL and routed netlist
TLAST_ERR set and cleared in one cycle   6 trials, TLAST_ERR and ``irq`` stay 1, RTL and routed netlist
flow check, tile / top                   18 passed / 18 passed (setup +7.8 / +16.6 ps, hold +28.7 / +33.6 ps)
floorplan check, tile / top              9 passed / 9 passed (utilization 68.6% / 61.7%)
equivalence, tile / top                  ``make tile-equiv``, ``make engine-equiv``: pass
power target                             OPEN under ``power.wgrad_engine.std_cells``: 175.24 mW against at
                                         most 167.76 mW
idle power                               engine 135.44 mW (tile 0.236 mW, top's own cells 3.704 mW)
=======================================  ==========================================================================


Release runs
------------

The tile's release run was started by hand, with its own output folder, as soon as tile sign-off 7 had recorded,
beside the top's recorded run: ``signoff run signoff/wgrad_tile.toml --release -j 4``. It passed with the two project
rows in the pending list, which name no sign-off check:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wgrad_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's release run was not made: its recorded run failed (above).

Hand-off
--------

The hand-off of the release build (``make handoff``, inside ``make release``) is listed in ``doc/release_notes.rst``.
Only the tile's LEF equals release 1.1's. The CI run below gave the same manifest.

Continuous integration
----------------------

The CI command (``.ci/run``, which calls ``make ci``) ran on a clean clone of 103e137 with an empty ``HOME``, beside
the release build: rc 0 in 3,268 s. Its hand-off manifest equals the release build's.
