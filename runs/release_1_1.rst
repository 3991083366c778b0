Release 1.1: build and sign-off
===============================

Release 1.1 is release 1.0 with ECO 1 (``runs/eco_1.rst``). It was built from a clean clone of 7b99535 with an empty
build folder, at four threads, by ``make release`` with ``SIGNOFF_CORES=12``:

::

    make release THREADS=4 SIGNOFF_CORES=12
    make handoff-repeat THREADS=4

The build rebuilt the tile (tile-route-4), the 1.0 top (engine-route-11) and ECO 1 on it from the RTL and the
patches. The 1.0 top's routed DEF equals the main build folder's, byte for byte, and so does the ECO top's. A first
attempt, of 16bc73e, stopped at the ECO's sign-off, which found neither the patched sources nor their synthesis:
nothing in ``make signoff`` built them in an empty build folder. 7b99535 makes them part of ``make signoff``, and the
build was started again from a new clone.

Recorded runs
-------------

Tile sign-off 6 and ECO sign-off 1 are the ``--record`` runs:

::

    SIGNOFF PASS wgrad_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS wgrad_engine-eco1: 31 passed; not applicable: antenna, faults, record

    PASS  frozen       9 of 9 items passed, 489 s               (ECO; against the filled 1.0 top)
    PASS  gatesim      24 of 24 items passed, 448 s             (ECO; the patched bench on both netlists)
    PASS  rtl          7 of 7 items passed, 968 s               (ECO; irq and rdata[1] on random runs)
    PASS  drc          3 of 3 items passed, 2336 s              (ECO; the deck on 260 of the die's 1,300 windows)
    PASS  levels       1 of 1 items passed, 0 s                 (ECO)
    PASS  goals        6 of 6 items passed, 0 s                 (ECO; no cell added, removed, resized or moved)

========================================  ==========================  ============================================
Figure                                    Tile sign-off 5 / 6         Top sign-off 6 / ECO sign-off 1
========================================  ==========================  ============================================
layout                                    tile-route-4 / same         engine-route-11 / ECO 1 on it
setup at SS, func                         +19.9 / +19.9 ps            +32.7 / +32.7 ps
setup at TT / FF, func                    +71.1 / +94.6 ps (both)     +153.7 / +219.0 ps (both)
hold at FF, both modes                    +10.9 / +10.9 ps            +21.9 / +21.9 ps
setup at SS, shift                        +4.12 / +4.12 ns            +1.93 / +1.92 ns
power on the workload window (TT)         16.63 / 16.63 mW            317.3 / 317.3 mW
static IR drop                            0.37 / 0.37%                1.59 / 1.59% (11.1 mV)
placed cells                              33,270 / 33,270             87,865 / 87,865
frozen: cells added, removed, resized,    \-                          \- / 0, 0, 0, 0, 26 nets rerouted
moved
mutants caught, all / control             30 of 30, 19 of 20          28 of 30, 19 of 20 / same
========================================  ==========================  ============================================

The worst paths of the top are those of 1.0: setup from ``s_axis_tvalid`` to the sequencer's ``shadow_state[1]``,
hold on a reduction hop of channel 2 at FF. In shift mode ``irq`` is the worst output, +1.92 ns at SS. Sign-off counts
44,952 synthesized cells at the top, from the synthesis of the patched RTL, which is the reference of equiv and is not
laid out; 1.0 counted 43,682 from its own synthesis.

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
                                         skew 383.4 / 106.6 ps at SS, 237.4 / 66.7 ps at FF; axil_clk 102.4 /
                                         45.0 ps at SS over 204 registers; flat setup +12.7 ps at SS, flat hold
                                         +16.4 ps at FF
top view check                           all 962 checks of each session within 2.4 ps at SS, 1.8 ps at FF, on
                                         the ECO's view of each mode
scan shift                               8 chains, 45,882 scan flops: 8,512, 8,512, 8,512, 8,496 through the
                                         tile row, 3,884, 3,884, 3,882 and 200 at the top; 11 used spares taken
                                         as ordinary cells
four-state reset                         11 ports known after the release, ``irq`` among them, RTL and routed
                                         netlist
flow check, tile / top                   18 passed / 18 passed (top setup +19.2 ps, hold +47.1 ps)
floorplan check, tile / top              9 passed / 9 passed, the top with the ECO's list of used spares
=======================================  ==========================================================================

Release runs
------------

Both release runs passed with sign-off's pending list empty and the figures of the recorded runs:

::

    PASS  record       18 of 18 items passed, 0 s                (tile)
    SIGNOFF PASS wgrad_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

::

    PASS  frozen       9 of 9 items passed                        (ECO)
    PASS  drc          3 of 3 items passed, 2354 s                (ECO; the deck on 260 of the die's 1,300 windows)
    PASS  record       20 of 20 items passed, 0 s                 (ECO)
    SIGNOFF PASS wgrad_engine-eco1: 32 passed; not applicable: antenna, faults

``make release`` ended with rc 0 after 6,771 s, beside the CI run below.

Hand-off
--------

``make handoff-repeat`` in the release build folder merged both GDS files again and wrote the hand-off folder anew:
``pass: the repeated hand-off gives the same manifest`` (105 s). The main build folder and the CI run of a clean
clone of 7b99535 gave the same manifest. It is listed, against release 1.0's, in ``doc/release_notes.rst``: the top's
GDS, netlist, SPEF and six Liberty views are new, and its LEF and two SDC files and the eight views of the tile equal
1.0's byte for byte.

Continuous integration
----------------------

The CI command (``.ci/run``, which calls ``make ci``) ran on a clean clone of 7b99535 with an empty ``HOME``, beside
the release build: rc 0 in 2,219 s. Its hand-off manifest equals the release build's. The equivalence of the ECO top
with the patched RTL ended EQUIVALENT there too.
