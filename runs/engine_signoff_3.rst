Sign-off 3: the held start command, the sustained power window and both levels signed off again
================================================================================================

A second reading of the plan raised four cases (design review R14 to R17). One of them, R17, was a fault of the RTL
and reopened the freeze. This record covers the fix, the routed top that carries it (engine-route-6, 67a9f91, four
threads), the hierarchy timing of that top, and the whole sign-off runs of both levels that followed.

Start command (R17)
-------------------

The core took K, ROWS and STRIPS straight from the register file at the synchronized start request. A register reset
clears those registers at the next axil_clk edge, while the core's synchronizer may still show the request. What kept
the core from taking it was the gate on the request, driven by the copy of ``axil_rst_n`` that asserts asynchronously
in the clk domain. That path races a clk edge that closely follows an axil_clk edge, so at some phases the core could
start a job with reset or mixed settings.

A zero-delay simulation cannot show the race itself. The new assertion ``a_start_command_held`` in ``wgrad_engine``
states the rule that makes the crossing safe at every phase. The command must be stable at every clk edge at which the
core's synchronizer shows the request untaken, whatever the reset gate does. The bench's start trials gained a sweep
with the reset 0.02 clk periods after a clk edge, which is before the axil_clk edge that follows 0.05 periods after it.
That sweep runs on a case whose K and ROWS differ from the reset values. On 65697bc, which has the assertion but not the
fix, the sweep fails once:

::

    %Error: wgrad_engine.sv:564: Assertion failed in wgrad_tb.dut.a_start_command_held: 'assert' failed.

(axil_rst_n alone, offset 6, reset at 67,095.468 ns). With the bench's own checks alone (assertions off) that design
passed every trial, so the bench had not seen a wrong job. In 67a9f91 an accepted START copies the settings into
command registers that have no reset and change only with the next accepted START. The assertion then holds in every
trial. The outcome counts at C = 4 are the same in both sweeps: with ``rst_n`` 6 and 7 starts refused, the rest dropped
by the core reset; with ``axil_rst_n`` 23 jobs ran once and 9 starts were lost with the register reset; with both, all
32 were dropped.

The performance counts cross the other way with the done event. They already had no reset and are cleared only by a
start, and the matching assertion ``a_done_counts_held`` holds.

Stream rate at K = 8 (R16)
--------------------------

The bench run ``rate`` (K = 8, H = 20, S = 2, 40 passes, the stream at one beat a cycle) ended with ACTIVE equal to TAPS
(2,880) at C = 2 to 5 in ``make test-channels``. The run also counts the cycles in which the stream offered a beat and
was refused:

===  ==============  ==============
C    beats accepted  refused cycles
===  ==============  ==============
2    1,920           889
3    2,080           737
4    2,240           585
5    2,400           433
===  ==============  ==============

Beats and refusals together come to about the 2,880 cycles of the taps, so the refusals are the engine holding back a
stream that runs ahead, and not a shortfall. Two probes in scratch copies, not kept, showed where the margin lies.
With the source throttled at random, ``rate`` failed from an 18% gap at C = 4 and from 11% at C = 5. With the
design's ``s_axis_tready`` dropped one cycle in N, it failed at C = 4 for N of 6 or less, and at C = 5 for N of 7 or
less and at N = 10, though it passed at N = 8. The margin at C = 5, which this design does not build, is thin. In these
probes ``workload`` failed and passed at the same settings as ``rate``.

Routed top (engine-route-6)
---------------------------

The whole top flow ran again from synthesis (5 minutes). The register file has 25 more flops, and the axil_clk scan
chain grew from 174 to 199 flops.

======================================  ======================================  ======================================
Figure                                  engine-route-5 (a7e8d2a)                engine-route-6 (67a9f91)
======================================  ======================================  ======================================
synthesized cells                       35,914                                  36,094
flow report, setup / hold               +8.9 ps / +5.1 ps                       +6.2 ps / +11.6 ps
global route overflow                   2 tracks on 2 gcell edges               2 tracks on 2 gcell edges
router violations                       0                                       0
utilization (cells, taps, macros)       63.5%                                   63.5%
flat setup, SS func                     +0.8 ps                                 +16.0 ps
flat hold, SS / FF                      +25.6 ps / +9.0 ps                      +25.6 ps / +9.0 ps
tile ports, largest flat-views gap      13.8 ps SS, 13.2 ps FF                  5.3 ps SS, 3.1 ps FF
clk insertion / skew, SS                364.4 ps / 108.8 ps                     383.7 ps / 105.5 ps
clk insertion / skew, FF                225.9 ps / 59.9 ps                      237.3 ps / 56.4 ps
axil_clk insertion / skew, SS           97.3 ps / 20.9 ps                       101.2 ps / 42.9 ps
======================================  ======================================  ======================================

The flow's own check passed at 3.5 ps setup and 26.6 ps hold with the routed parasitics, and the floorplan and scan
checks passed. ``make scan-shift`` shifted all eight chains clean (37,475 scan flops), and ``make reset-four-state``
found all 11 control outputs known after reset, on the RTL and on the routed netlist.

All 5,362 port checks of ``make hierarchy-timing`` are within 10 ps of flat timing in every session, so the pending rows
for the top's scan pins were removed. Their paths count the port budget from the register nearest the mean clock
arrival, which flat timing picks over the tiles' registers as well. Those reference registers now arrive 5.6 ps apart
late at SS (357.9 ps flat, 363.5 ps on the views), against 12.3 ps on engine-route-5, and the gap at the scan pins
follows. The hold checks at the shift inputs, where a view with the late clock-to-output would read optimistic (R14),
are within 0.4 ps at FF and 0.7 ps at SS.

Tile sign-off 2
---------------

The tile's layout is unchanged (tile-route-3). Both levels now take the workload's activity over its sustained part,
from the first pass's last input beat to the first gradient beat (150.75 to 1,345.05 ns of 1,465.65 ns). The first
whole run failed record alone, because its power (13.17 mW) was no longer the recorded 10.86 mW and the two window
figures were new:

::

    FAIL  record       14 of 16 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_sustained_from_ns, bench_sustained_to_ns
            fail power_mw: 13.167, recorded as 10.857 (within 0.217)

Both tile runs and the top's run below were made at 8dd2a6a. The second tile run, with ``--record`` at eight jobs
(14 minutes), passed:

::

    SIGNOFF PASS wgrad_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup, hold, latency and skew are those of ``tile_signoff_1.rst`` (+31.0 ps SS, +5.5 ps FF in both modes). The IR drop
rose with the power from 0.39% to 0.48% (3.36 mV on VSS). The mutants' one control survivor is the gradient clock
gate's enable stuck at 1, as before.

Top sign-off 3
--------------

``signoff run signoff/wgrad_engine.toml -j 14 --record`` on engine-route-6, with the tile's views and GDS of
tile-route-3, took 49 minutes:

::

    PASS  power        4 of 4 items passed, 882 s
            note: activity is counted from 150.75 to 1345.05 ns of the run's 1465.65
            note: each wgrad_tile counts with the 13.17 mW of its own run
    PASS  ir           2 of 2 items passed, 1703 s
    SIGNOFF PASS wgrad_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR analysis counts each of the eight tiles at 13.17 mW (R15). Its worst drop is still at a gradient bank,
away from the tile row, so it barely moved.

==================================  ================================  ================================
Figure                              top sign-off 2                    top sign-off 3
==================================  ================================  ================================
setup slack, func, SS / TT / FF     +16.5 / +143.9 / +211.2 ps        +10.6 / +136.2 / +197.4 ps
hold slack, func, SS / TT / FF      +33.3 / +19.4 / +9.1 ps           +29.7 / +20.0 / +12.1 ps
hold slack, shift, FF               +9.1 ps                           +12.1 ps
IR drop                             1.56% (10.9 mV)                   1.56% (10.9 mV)
power, workload                     257.8 mW (whole run)              283.3 mW (sustained window)
cells (synthesis)                   35,914                            36,094
cells of all levels                 220,110                           220,269
mutants caught, all / control       29 of 30 / 19 of 20               29 of 30 / 19 of 20
==================================  ================================  ================================

The worst setup path at SS runs from ``m_axis_tready`` into the drain queue. The worst hold path at FF is a scan path
between two reduction registers. The survivors are those of ``mutants_1.rst``: the core reset synchronizer's first
stage stuck at 1, and tile 4's ``product_valid`` stuck at 1. Both levels' figures are in ``signoff.csv``. The IR drops of
the two levels add to 0.48% + 1.56% = 2.04% of the 3% per rail.

Not run or not changed
----------------------

- No ECO was needed at either level.
- The sign-off bench runs are still the twelve of ``designs/wgrad_engine.json``, its maximum. ``rate`` runs in
  ``make test`` and ``make test-channels`` only, so sign-off's gate-level and mutant runs do not include it.
- The longer start trials make ``reset_start`` about four times as long in simulation (23 s in the simulator at C = 4).
- After these runs the clock tree script and the scan-chain connection of both levels moved to ``flow/common``
  (88d3fc6). Both levels rebuilt from synthesis at four threads in a fresh build folder gave the same scan-stitched and
  final DEFs, netlists, SPEF, LEF and Liberty views, byte for byte, so the sign-off runs above stand for that commit.
