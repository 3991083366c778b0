Release 1.2: build and sign-off
===============================

Release 1.2 is power recovery 1 (``runs/power_1.rst``). It was built from a clean clone of 2762d57 with an empty
build folder, at four threads, by ``make release`` with ``SIGNOFF_CORES=8``:

::

    make release THREADS=4 SIGNOFF_CORES=8

The build rebuilt the tile and the top from the RTL: the tile of power-route-3 and the top of power-route-5, which
is power-route-3's top with the electrical ECO stage below. Its built Liberty views and LEF files equal the
committed ones (``make handoff``'s comparison and sign-off's rebuilt check), and its hand-off manifest equals that
of the CI run of the same commit.

Earlier attempts
----------------

- 103e137 (power-route-3). The tile passed its whole sign-off (tile sign-off 7) and its release run. The top's
  whole sign-off (top sign-off 7) failed one item of its electrical check: the slew at ``hold26684/A``, the input
  of a hold buffer, read 320.7 ps at SS in both modes against the kit's limit of 320 ps. Every other check of the
  top passed. Its figures are kept below for comparison.
- bb69a60 (power-route-5, first build). It stopped at ``make handoff``'s comparison of the committed views: the
  top's six Liberty views had not been updated for the ECO's buffer. Its built views equal the main build
  folder's byte for byte; they were committed (2762d57), and the build was started again from a new clone.
- Two earlier attempts, of 8a7bd3b and 092f197, were stopped by hand before their sign-off (``runs/power_1.rst``,
  item 7).

The electrical ECO
------------------

``hold26684`` stood at (44, 159) um and its driver, ``rebuffer29162`` (a ``BUFx5``), at (215, 167) um; their net
ran 170 um west with a detour north to y = 238 um on M6 and M7, 47 fF of wire. The flow's own extraction read
314.4 ps of slew at the pin, 2% below sign-off's 320.7 ps, and no other cell input above 280 ps. The flow's list of
highest slews is led by ``_051916_/Y`` (385 ps) and ``u_gradient_ram.u_row_ram_6/ce_in`` (290 ps), the driver and
the pin of one SRAM enable net, which neither the flow's limit check nor sign-off's flags; which limit applies
there was not read. The earlier runs of power-route-3 ran only sign-off's power and slack checks, which do not
judge slew.

The top's flow now has an electrical ECO stage between recovery and fill (``flow/common/electrical.tcl``,
bb69a60). On the extracted wires it repairs slew and capacitance 10% inside their limits
(``eco_slew_margin``, ``eco_cap_margin`` in ``flow/engine/settings.tcl``), legalizes the new and resized cells
(legal cells stay unless they must give way), routes again only the nets that it touched, and stops if the router
leaves a violation. It writes the slack, the
instance count and the 20 highest slews before and after (``reports/electrical_*.txt``). The tile's flow does not
run it; the tile's worst slew is 206.4 ps at SS (tile sign-off 8).

On power-route-3's routed top it found one net, added one buffer and resized one cell; the router finished with no
violation:

===============================  ==========================  ==========================
Figure (flow, both corners)      before (power-route-3)      after (power-route-5)
===============================  ==========================  ==========================
setup / hold                     +30.8 / +12.4 ps            +30.5 / +12.4 ps
instances                        67,900                      67,901
slew at hold26684/A              314.4 ps                    repaired; sign-off's worst 250.6 ps
===============================  ==========================  ==========================

``signoff run --only slack,electrical`` on power-route-5 in the main build folder then passed: setup +13.1 ps at
SS, hold +11.6 ps at FF, worst slew ``hold20941/Y`` 250.6 ps at SS. The top's flow check, hierarchy timing and the
view check passed on it with the figures of power-route-3 (below).

Recorded runs
-------------

Tile sign-off 8 and top sign-off 8 are the ``--record`` runs of the release build, inside ``make release``; both
wrote their figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS wgrad_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS wgrad_engine: 30 passed; not applicable: frozen, antenna, faults, record

    PASS  electrical   13 of 13 items passed, 1987 s                (top; worst slew hold20941/Y 0.2506 ns at SS)
    PASS  drc          3 of 3 items passed, 4906 s                  (top; the deck on 250 of the die's 1,250 windows)

The tile's layout and figures are those of tile sign-off 7. The top differs from top sign-off 7's layout only in the
ECO's net: its power, IR drop, clock and size figures read the same to the digits below, its slack within 0.4 ps.

========================================  ==========================  ============================================
Figure                                    Tile sign-off 8             Top sign-off 8 (top sign-off 7)
========================================  ==========================  ============================================
layout                                    power-route-3               power-route-5 (power-route-3)
setup at SS / TT / FF, func               +11.5 / +62.8 / +87.9 ps    +13.1 / +152.0 / +216.1 ps
                                                                      (+13.1 / +152.4 / +216.2)
hold at SS / TT / FF, both modes          +37.7 / +23.8 / +14.1 ps    +33.1 / +20.9 / +11.6 ps (same)
setup at SS, shift                        +4.11 ns                    +1.84 ns (same)
worst slew at SS, limit 320 ps            206.4 ps                    250.6 ps (320.7 ps, failed)
power on the workload window (TT)         15.97 mW                    306.06 mW with the copies (same)
goals                                     die 6,483.3 um2, power      mac_rate 1, die 124,156 um2, own
                                          15.973 mW (at most 16)      cells 47.451 mW (at most 48) (same)
static IR drop                            0.39% (2.74 mV)             1.69% (11.9 mV) (same)
placed cells / synthesized cells          33,025 / 29,048             63,767 / 44,381 (63,766 / 44,381)
mutants caught, all / control             30 of 30, 19 of 20          28 of 30, 19 of 20 (same)
DRC windows                               36 of 77                    250 of 1,250 (same)
========================================  ==========================  ============================================

The worst paths of the top: setup at SS from ``scan_in[2]`` to ``u_tile_7/scan_in[2]`` (functional mode, where the
scan ports keep a small budget), at TT and FF from ``s_axis_tvalid`` to the input stream's ``tready_q``; hold at FF
from ``scan_in[7]`` to the scan input of ``u_registers.busy``. The tile's worst setup path runs from ``sh_in[0]``.

Mutant survivors: the tile's control survivor 92 holds ``u_gradient_gate.enable`` at 1. The top's survivor 8
(``rtl/top/accum_channel.sv:106``, a term of a clock gate's enable stuck at 1), survivor 28 (the core reset
synchronizer's first stage stuck at 1) and control survivor 102 (``u_tile_4.product_valid`` stuck at 1). None of
them changes a port. Each is the fault of a bad input of ``make bench-bad`` whose internal probe fails on it
(run record Mutants 2); ``make bench-bad`` caught all seven bad inputs on bb69a60, and CI runs it. Sign-off builds
its bench without the probes.

Project checks
--------------

``make release`` was stopped by hand once top sign-off 8 had recorded, as ``make signoff-checks`` began, so that the
top's release run could go beside the checks and end within the working session; nothing else was changed. The
checks were started again by hand in the same clone and build folder (``make signoff-checks THREADS=4``) and passed
on the release layouts, with the commit's pending list:

=======================================  ==========================================================================
Check                                    Result in the release build
=======================================  ==========================================================================
tile targets                             insertion / skew 204.5 / 51.3 ps at SS, 148.8 / 37.1 at TT, 120.3 / 30.9
                                         at FF; SLVT 0%
tile latency on the routed netlist       6 cycles in 8 operations
hierarchy timing                         every tile port within 3.8 ps at SS and 1.7 ps at FF (6,002 checks a
                                         session); clk insertion / skew 414.7 / 107.9 ps at SS, 257.5 / 58.6 ps
                                         at FF; axil_clk 104.6 / 44.6 ps at SS; flat setup +17.7 ps at SS, flat
                                         hold +11.9 ps at FF; adjacent tiles' clock pins within 4.3 ps at FF
top view check                           all 962 checks of each session within 1.1 ps at SS, 0.8 ps at FF
scan shift                               8 chains: 8,512, 8,512, 8,512, 8,496 through the tile row, 3,884,
                                         3,884, 3,882 and 200 at the top, none inverted; 45,882 scan flops
four-state reset                         11 ports known after the release, RTL and routed netlist
TLAST_ERR set and cleared in one cycle   6 trials on the routed netlist, TLAST_ERR and ``irq`` stay 1
flow check, tile / top                   18 passed / 18 passed (setup +7.8 / +16.6 ps, hold +28.7 / +33.6 ps)
floorplan check, tile / top              9 passed / 9 passed (utilization 68.6% / 61.7%, 77 spare flops at the
                                         top off the chains)
power breakdown                          both levels' rows within 1% of sign-off's figures (306.062 mW at the
                                         top, 15.973 mW in the tile)
power target                             OPEN under ``power.wgrad_engine.std_cells``: 175.24 mW against at
                                         most 167.76 mW
=======================================  ==========================================================================

Equivalence of the routed netlists against the RTL ran in sign-off (equiv, both levels) and in the CI run below
(``make tile-equiv engine-equiv``). Idle power is not part of the release build; ``make idle-power`` on
power-route-5 in the main build folder gave 135.44 mW (``runs/power_1.rst``).

Release runs
------------

Both release runs were started by hand in the release clone, each with an output folder of its own so that the
recorded runs' folders, which the checks read, stayed as they were; the top's beside ``make signoff-checks`` at 12
jobs, the tile's after it:

::

    signoff run signoff/wgrad_engine.toml --release -j 12 --out build/signoff_release/wgrad_engine
    signoff run signoff/wgrad_tile.toml --release -j 8 --out build/signoff_release/wgrad_tile

Both passed with the commit's pending list, whose two project rows name no sign-off check (lock: "0 pending rows
are not on the locked list"), and each compared its figures with ``runs/signoff.csv`` as the recorded run wrote it:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wgrad_engine: 31 passed; not applicable: frozen, antenna, faults          (3,982 s; DRC 3,481 s)

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wgrad_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Hand-off
--------

The hand-off of the release build (``make handoff``, inside ``make release``) is listed in the release notes. Only
the tile's LEF equals release 1.1's. Against the first build of 103e137, the top's six Liberty views, netlist, GDS
and SPEF are new (the ECO's buffer); every other file is equal. The CI run of 2762d57 below, which also runs
``make handoff-repeat``, gave the same manifest.

Continuous integration
----------------------

The CI command (``.ci/run``, which calls ``make ci``) ran on a clean clone of 2762d57 with an empty ``HOME``, beside
the release build: rc 0 in 3,231 s. Its hand-off manifest equals the release build's. The same command ran on a clean clone of ca1fbd0,
whose flow differs from 2762d57's only by the spare stage's optional grid (unused by default; the spare DEF of both
levels byte-equal with and without it) and a settings comment: rc 0 in 4,016 s, run at the lowest priority beside
the release runs, with the same manifest.
