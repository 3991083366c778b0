Release 1.0: build and sign-off
===============================

The release was built from a clean clone of 5ab25fb with an empty build folder, at four threads, by ``make release``
(``make signoff`` with ``--record``, the project's checks, then ``signoff run --release`` at both levels), with
``SIGNOFF_CORES=12``:

::

    make release THREADS=4 SIGNOFF_CORES=12
    make handoff-repeat THREADS=4

The build rebuilt the tile (tile-route-4) and the top (engine-route-11) from synthesis. The tile's layout and views
came out byte for byte those of the earlier release build below. The top's routed DEF equals the main build folder's,
and the release build's hand-off manifest equals the main build folder's.

Recorded runs
-------------

Tile sign-off 5 and top sign-off 6 are the ``--record`` runs.

::

    SIGNOFF PASS wgrad_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS wgrad_engine: 30 passed; not applicable: frozen, antenna, faults, record

    PASS  slack        42 of 42 items passed, 903 s                  (top)
    PASS  goals        2 of 2 items passed                           (top: die_area_um2 1.274e+05, at most 1.284e+05)
    PASS  goals        1 of 1 items passed                           (tile: die_area_um2 6483.3, at most 6550)
    PASS  levels       1 of 1 items passed                           (top)

========================================  ==========================  ============================================
Figure                                    Tile sign-off 4 / 5         Top sign-off 5 / 6
========================================  ==========================  ============================================
layout                                    tile-route-4 / same         engine-route-10 / engine-route-11
setup at SS, func                         +19.9 / +19.9 ps            +45.0 / +32.7 ps
setup at TT / FF, func                    +71.1 / +94.6 ps (both)     +166.5 / +225.5, now +153.7 / +219.0 ps
hold at FF, both modes                    +10.9 / +10.9 ps            +13.2 / +21.9 ps
setup at SS, shift                        +4.12 / +4.12 ns            +1.92 / +1.93 ns
power on the workload window (TT)         16.63 / 16.63 mW            318.5 / 317.3 mW
static IR drop                            0.37 / 0.37%                1.59 / 1.59% (11.1 mV)
cells, buffers and ties aside             28,808 / 28,808             43,462 / 43,462
placed cells                              33,270 / 33,270             89,498 / 87,865
die area                                  6,483.3 um2                 127,395 um2
mutants caught, all / control             30 of 30, 19 of 20          28 of 30, 19 of 20
========================================  ==========================  ============================================

The top's worst setup path at SS runs from ``s_axis_tvalid`` to the sequencer's ``shadow_state[1]``, +32.7 ps; the
drain's output path, the worst of top sign-off 5, now reads +73.0 ps. The worst hold path at FF is a hop in the
reduction (``sum_1[64]`` to ``sum_2[64]`` of channel 2), +21.9 ps.

Project checks
--------------

``make signoff-checks`` ran on the same layouts, inside ``make release``, with the release commit's empty pending
list, and passed.

=======================================  ==========================================================================
Check                                    Result
=======================================  ==========================================================================
tile targets                             insertion 191.9 ps, skew 42.4 ps at SS, SLVT 0%
tile latency on the routed netlist       6 cycles in 8 operations
hierarchy timing                         every tile port within 2.2 ps at SS and 1.1 ps at FF; clk insertion /
                                         skew 383.4 / 106.6 ps at SS, 237.4 / 66.7 ps at FF; flat setup +12.7 ps
                                         at SS, flat hold +16.4 ps at FF
top view check                           all 962 checks of each session within 2.4 ps at SS, 1.8 ps at FF, on
                                         the view of each mode
scan shift                               8 chains, 45,881 scan flops: 8,512, 8,512, 8,512, 8,496 through the
                                         tile row, 3,884, 3,884, 3,882 and 199 at the top
four-state reset                         11 ports known after the release, RTL and routed netlist
flow check, tile / top                   18 passed / 18 passed (top setup +19.3 ps, hold +47.1 ps)
floorplan check, tile / top              9 passed / 9 passed (utilization 68.9% / 61.8%)
=======================================  ==========================================================================

Release runs
------------

Both release runs passed with sign-off's pending list empty and the figures of the recorded runs:

::

    SIGNOFF PASS wgrad_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  record       18 of 18 items passed                     (tile)

::

    PASS  drc          3 of 3 items passed, 1805 s               (top; the deck on 260 of the die's 1,300 windows)
    PASS  record       20 of 20 items passed                     (top)
    SIGNOFF PASS wgrad_engine: 31 passed; not applicable: frozen, antenna, faults

Hand-off
--------

``make handoff-repeat`` in the release build folder merged both GDS files again and wrote the hand-off folder anew:
``pass: the repeated hand-off gives the same manifest``. The CI run of a clean clone of b0b20f6 (its
layouts and scripts are the release's) gave the same manifest once more. The manifest is listed in ``doc/release_notes.rst``.

Earlier release build
---------------------

A first release build, of ad1e43e with engine-route-10, passed the same runs: tile sign-off 4 and top sign-off 5 with
``--record`` (SIGNOFF PASS, 28 and 30 checks) and ``signoff run --release`` at both levels (29 and 31 checks). It left
two items of the release open, and is not the release:

- global routing of the top ended with 51 tracks over the adjusted capacity before detailed routing
  (``runs/engine_route_10.rst``); engine-route-11 ends with none (``runs/engine_route_11.rst``);
- the project's hierarchy timing read tile 0's ``scan_out[0]`` to ``[2]`` 10.0 to 10.7 ps apart, flat against views,
  over its 10 ps bound, and its checks ran with a pending row. The record then put the cause in the 93 um wire from
  the tile's west edge; it lay in the port budget's reference register, which flat timing picked among the tiles'
  registers, so that the common-path credit differed (c9ef50c). With one reference for both sessions the same
  layout read 2.7 ps.

``make release`` of ad1e43e asked for ``--release`` and ``--record`` in one run, which sign-off refuses, and a first
attempt stopped when the disk filled with layout trials; 7c06294 split the runs, and the build was started again.
