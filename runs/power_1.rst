Power recovery 1
================

Power of the engine on the workload's sustained window (154.35 to 1347.75 ns of the locked bench's workload run,
1,326 cycles of clk) at TT, as sign-off's power check gives it, broken down by ``scripts/power_breakdown.py`` (rows
and units) and ``scripts/access_rates.py`` (SRAM enables and clock gates). The CSV files in ``runs/power_1/`` are
written by ``scripts/power_breakdown.py`` from the runs named below; do not edit them.

Runs
----

==================  =========================================================================================
Run                 What it is
==================  =========================================================================================
release 1.1         Clean clone of 7b99535 rebuilt (``make eco-layout THREADS=4``: the tile and ECO 1's top),
                    ``signoff run --only power`` at both levels. The tile read 16.63 mW and the top's rows sum
                    to 317.263 mW, release 1.1's sign-off figure (317.26 mW). The top's run was a ``--only`` run,
                    which does not count the tile copies in power_mw (184.22 mW): the breakdown adds them from
                    the tile's run, so its own sum check reads the copies as a difference there.
power-route-1       The flow of 0802896 (the RTL of fe8b799), ``make engine-gds THREADS=4``, then
                    ``signoff run --only power,slack`` at both levels. The same ``--only`` remark holds.
power-route-2       The flow of 92c7890: the tile's setup repaired 15 ps past zero (5 before), the top laid out
                    anew on the new tile views. ``signoff run --only power,slack`` at both levels. The top's
                    flow check read -9.2 ps of setup in its own session; the top was not kept.
power-route-3       The flow of f93c7d8: power-route-2's tile, and the top's recovery stage keeping 30 ps of
                    setup (10 before). ``signoff run --only power,slack`` at the top; the tile's run is
                    power-route-2's. Its top sign-off (top sign-off 7) failed one slew, which power-route-5 mends. The
                    same ``--only`` remark holds; ``runs/power_1/*_route_3.csv`` come from these two runs.
power-route-4       The flow of 98e167c: power-route-3 with the top's spare grid of 10 by 23 (85 clusters).
                    ``signoff run --only slack`` at the top and ``make hierarchy-timing``; dropped (item 7).
power-route-5       The flow of bb69a60: power-route-3 with the top's electrical ECO stage, which repaired slew and
                    load 10% inside their limits on the routed top (one buffer added, one cell resized) after top
                    sign-off 7 read 320.7 ps of slew at one pin against 320 ps. The tile is power-route-3's. These
                    are the layouts of release 1.2; its release build signed them off (``runs/release_1_2.rst``), and its
                    ``make power-breakdown`` wrote ``runs/power_1/engine_power_route_5.csv``: every row within
                    0.001 mW of power-route-3's, with 11,555 repair buffers for 11,554.
power-route-6       Trial: the flow of fd78205 with the top's spare grid set to 8 by 17 over the rows' extent
                    (``spare_rows 8``, ``spare_columns 17``, ``spare_grid_span rows``; 88 clusters), ``make hierarchy-timing engine-check`` and ``signoff run --only slack,electrical``
                    at the top (item 7). Not released.
trials T1 to TF     Earlier trial layouts, each with ``signoff run --only power`` (figures below; their
                    breakdowns were not kept).
==================  =========================================================================================

Target and result
-----------------

The target is the engine's standard-cell power (eight tile copies and the top's own cells, the SRAM views and the
planned macro powers apart) at least 10% below release 1.1's. ``make power-target`` (``scripts/power_target.py``)
compares the two breakdowns.

============================================  ===========  =============  =============  ========
Figure                                        release 1.1  power-route-1  power-route-3  change
============================================  ===========  =============  =============  ========
standard-cell power of the engine (mW)        186.40       174.56         175.24         -6.0%
target (mW)                                                167.76         167.76         -10%
tile, sign-off power_mw (mW)                  16.63        15.88          15.97          -4.0%
tile copies (8 x tile) (mW)                   133.04       127.06         127.78         -4.0%
top's own cells (mW)                          53.35        47.51          47.45          -11.1%
SRAM views, estimate on placeholder views     62.87        62.82          62.83
planned macro power (mW)                      68.00        68.00          68.00
engine, sign-off power_mw with the copies     317.26       305.38         306.06         -3.5%
tile workload energy (nJ)                     --           18.95          19.06
top workload energy without copies (nJ)       219.85       212.82         212.76         -3.2%
tile setup / hold slack, SS / FF (ps)         +19.9/+10.9  +9.8/+14.7     +11.5/+14.1
top setup / hold slack, SS / FF (ps)          +32.7/+21.9  +12.4/+11.4    +13.1/+11.6
============================================  ===========  =============  =============  ========

The change column compares power-route-3 with release 1.1. The target is missed: 175.24 mW against at most
167.76 mW. The pending list holds the miss (``power.wgrad_engine.std_cells``), and the sign-off configurations bound
what was reached (goals: the tile's power_mw at most 16.0 mW, the top's own cells at most 48.0 mW). Energy over the
same window is down with the power, since the window and its beats are the locked bench's. Power-route-3 gives
0.68 mW of power-route-1's saving back for setup reserves that the project's flow checks need (item 6 below). The
whole sign-off of power-route-3 is release 1.2's (``runs/release_1_2.rst``).

Idle power (``make idle-power``: engine after reset, both clocks running, no job, 97.65 to 997.65 ns, TT). The
release 1.1 column is the same target on the 1.1 layouts of the rebuild of 7b99535 (the tile and ECO 1's top), run
again with ``IDLE_LAYOUTS`` and ``IDLE_TOP_LAYOUT`` pointed at them; it gave the figures of the first such run:

==========================  ===========  =============  =============
Figure (mW)                 release 1.1  power-route-1  power-route-5
==========================  ===========  =============  =============
tile                        0.488        0.236          0.236
top's own cells             3.617        3.639          3.704
SRAM views                  61.84        61.84          61.84
planned macro power         68.00        68.00          68.00
engine                      137.36       135.37         135.44
==========================  ===========  =============  =============

The engine idles 1.9 mW lower, all of it in the tile copies. The top's own cells idle 0.087 mW (2.4%) higher on
power-route-5 (power-route-3 read the same 3.704 mW). ``scripts/power_breakdown.py`` on both idle runs
(``runs/power_1/engine_idle_1_1.csv`` and ``engine_idle_route_5.csv``) puts the rise in the clock tree:

================================  =======================  =========================
Row (idle)                        release 1.1 (cells, mW)  power-route-5 (cells, mW)
================================  =======================  =========================
clock-tree buffers and inverters  460, 2.293               488, 2.406
clock gates                       114, 0.064               114, 0.065
registers                         11,857, 1.117            11,858, 1.119
spare flops                       85, 0.113                77, 0.104
repair and hold buffers           42,595, 0.024            18,345, 0.004
================================  =======================  =========================

The tree of 1.2 has 28 more buffers and inverters; their internal power rose by 0.064 mW and the tree's wire
switching by 0.050 mW. With no job the clock gates' row reads 0.065 mW against 0.721 mW on the workload window, so
few gated edges pass, and the idle figure is mostly the part of the tree above the gates, which switches every
cycle; the breakdown does not split the tree by gate, so which of the 28 cells stand above the gates was not counted.
On the workload window, where the gates are open, the same row reads 6.702 mW against 6.733 mW in 1.1 (below).
The fewer spare flops and the leakage of the removed buffers give back 0.028 mW.

Breakdown, top (mW)
-------------------

================================  =======================  =========================  =========================
Row                               release 1.1 (cells, mW)  power-route-1 (cells, mW)  power-route-3 (cells, mW)
================================  =======================  =========================  =========================
clock gates                       114, 0.560               114, 0.774                 114, 0.721
clock-tree buffers and inverters  460, 6.733               631, 7.063                 488, 6.702
registers                         11,857, 19.606           11,858, 21.614             11,858, 21.595
logic (not buffers)               31,332, 5.491            31,434, 6.740              31,523, 6.937
repair buffers                    30,703, 19.058           10,445, 10.039             11,554, 10.044
hold buffers                      11,892, 1.672            5,875, 1.079               6,790, 1.261
port buffers                      480, 0.117               483, 0.094                 485, 0.087
spare flops                       85, 0.113                77, 0.103                  77, 0.104
================================  =======================  =========================  =========================

Of the registers' power, their clock pins take an estimated 15.75 mW in 1.1 and 15.93 mW in power-route-1
(from the spare flops, which see only the clock). By unit the reduction fell from 24.87 to 22.13 mW (its buffers
from 8.83 to 3.62), the feeder from 5.95 to 5.26 and the accumulate channels from 5.60 to 5.29; the clock tree rose
from 6.73 to 7.06.

Breakdown, tile (mW)
--------------------

================================  =======================  =========================  =========================
Row                               release 1.1 (cells, mW)  power-route-1 (cells, mW)  power-route-3 (cells, mW)
================================  =======================  =========================  =========================
clock gates                       11, 0.039                12, 0.021                  12, 0.022
clock-tree buffers and inverters  141, 1.890               166, 1.749                 166, 1.753
registers                         4,254, 7.004             4,254, 6.628               4,254, 6.710
logic (not buffers)               24,449, 6.095            24,616, 6.008              24,578, 5.980
repair buffers                    1,304, 1.108             1,745, 1.171               2,104, 1.186
hold buffers                      2,444, 0.271             1,250, 0.082               1,244, 0.101
port buffers                      379, 0.181               379, 0.180                 379, 0.179
================================  =======================  =========================  =========================

Access rates (release 1.1 and power-route-1 alike)
--------------------------------------------------

- Banks (fakeregfile_128x64): read enable 0.578, write enable 0.611 of the cycles. Activation RAMs: chip enable
  0.513 (write 0.256). Output-gradient RAMs: chip enable 0.448 (write 0.109).
- Top: 92.7% of registers behind a clock gate, 78.8% of register clock edges pass. The reduction's and adders'
  gates are enabled in 0.977 of the cycles, the accumulator and drain gates in none of the window.
- Tile: 96.7% of registers behind a gate and 68.8% of edges passing in 1.1; 99.7% and 67.0% in power-route-1,
  with the capture gate enabled in 0.390 of the cycles. The shadow and activation gates are enabled in 0.013.

What each change gave
---------------------

1. Crosstalk buffering off (``tools/layout_hook.tcl``) and buffers for length only (100 um) at the top. Trial T1
   (crosstalk buffers off, no length buffers) left 23 buffers at global route instead of 21,183, but detailed
   routing stopped with 51 violations (27 after a second pass) at the banks' and SRAMs' pin columns: dropped.
   Trial E1 (with length buffers and the second pass) routed clean: top's own cells 54.27 -> 48.26 mW, logic and
   buffers 26.71 -> 19.47 mW, 19,096 buffers placed against 44,085.
2. Hold margin 10 ps at both levels (30 and 20 in 1.1) and a recovery stage after routing (downsizing above a
   setup margin, hold repaired on extracted wires). Trial E2: top 47.44 mW, tile 16.56 mW; hold buffers at the top
   11,892 -> 5,875 and in the tile 2,444 -> 1,250 in power-route-1.
3. Power priced by the workload's activity (``set_power_test`` on the workload VCD, 1% of power worth 1% of area)
   in every layout step. Tile trials: TA smaller clock buffers 16.64 mW (worse, dropped); TB random activity 16.08;
   TC clock power part 16.43; TE both 16.08; TD the workload VCD 16.03 (kept); TF the same with a price of 2, 16.06.
   At the top the VCD gave no saving (power-route-1 47.51 mW against 47.22 mW without it, trial B), but trial B
   missed setup at SS by 3.1 ps, and power-route-1 met it with +12.4 ps; so the VCD stays at both levels.
4. RTL: the tile's 128 capture registers behind a clock gate (fe8b799). They were the tile's only ungated
   registers and are read in 39% of cycles; the tile's registers row went from 7.00 to 6.63 mW with the VCD
   pricing.
5. Trial D: top placement density 0.5 (0.4): top's own cells 47.67 mW, setup +49.2 ps. No saving: dropped.
6. Setup reserves (power-route-2 and -3). The tile's flow check read -3.0 ps on power-route-1: its worst paths
   cross its edge (``gradient`` to ``sh_out``, ``ps_data``, ``sh_in`` to ``gradient``), and the repair on global
   routes left them 2.1 ps past zero with a margin of 5. With 15 (92c7890) the tile reads +7.4 ps after routing,
   +7.8 ps in the flow check and +11.5 ps in sign-off at SS, for 0.09 mW (registers 6.63 -> 6.71 mW, repair
   buffers 1,745 -> 2,104). On the new tile views the top's recovery stage, at a margin of 10, stopped at +12.1 ps,
   and the flow check's single-corner session read -9.2 ps on the drain's read pointer to ``m_axis_tdata``
   (power-route-2; sign-off +11.6 ps): the stage times the ports against reference registers picked with both
   corners loaded. With 30 (f93c7d8) the stage stops at +30.8 ps and the flow check reads +16.6 ps; the top's own
   cells read 47.45 mW against 47.44 on power-route-2, the clock tree 488 cells and 6.70 mW (631 and 7.06 on
   power-route-1), hold buffers 6,790 and 1.26 mW, repair buffers 11,554 and 10.04 mW.
7. Spare clusters (power-route-4, dropped). The grid of 10 by 20 that gave the top 85 spare clusters on 936 rows
   gives 77 on the 912 rows of power-route-3 (``make engine-check``, the power breakdown's spare flops row). A grid
   of 10 by 23, counted on power-route-3's placement, gives 85 again, and power-route-4 placed them. Its global route
   read -50.3 ps of setup from ``s_axis_tvalid``, the recovery stage ended at +0.1 ps, sign-off read +3.3 ps at SS
   and +11.2 ps of hold at FF, and hierarchy timing read -3.7 ps at SS, flat and on the views, from
   ``s_axis_tdata[1]`` to the input stream's ``in_data[129]``: its port budget counts from the views session's
   reference register, which differs from sign-off's. The grid went back to 10 by 20 (770090f); the count of 77
   stands in the pending list (``spares.wgrad_engine.count``). The grid spans the whole core, whose lower 108 um
   are the tile row, so which grid rows land on the top's rows depends on the core's height. Counted on
   power-route-5's placement with a scratch copy of the spare stage whose grid spans the rows' extent
   (y = 108.5 to 247.3 um) instead, grids of 6, 8 and 10 by 20 give 74, 102 and 131 clusters. None of them was
   laid out or timed. Power-route-6 laid out 8 by 17 over the rows' extent (``spare_grid_span`` in the spare stage,
   with the settings of power-route-5 otherwise), which gave 88 clusters. Its flow check read +26.5 ps of setup and
   +30.8 ps of hold; hierarchy timing read flat setup +17.7 ps at SS and hold +11.2 ps at FF, clk insertion and
   skew 387.9 / 110.2 ps at SS and 241.8 / 60.2 ps at FF, and adjacent tiles' clock pins within 8.5 ps at FF
   (4.3 ps on power-route-5); the floorplan check passed at 61.6% utilization. It has had no whole sign-off, and
   release 1.2 keeps power-route-5 with 77 clusters: the count stays pending.

What limits the figure
----------------------

- The tile copies are 73% of the standard-cell power. In the tile, 4,254 minimum-size scan flops take 6.6 mW,
  5.7 mW of it on their clock pins, and the product and alignment registers (2,300) are loaded in 97.7% of
  cycles: the workload computes every cycle, so there is no idle edge left to gate.
- At the top the registers take 21.6 mW, 15.9 of it on clock pins, and the reduction's 6,500 registers are loaded
  in 97.7% of cycles. The repair buffers' 10 mW is mostly the switching of the long tile-to-reduction and feeder
  wires they drive, which the floorplan fixes.
- The top's registers row rose by 2.0 mW and its logic by 1.25 mW from 1.1. In the registers row the internal
  power is unchanged (17.48 and 17.54 mW) and the switching power doubled (2.12 -> 4.07 mW): switching power is
  booked on the driver of a net, and with 20,000 fewer repair buffers the registers now drive the wires that those
  buffers drove in 1.1, so that power moved from the buffers' row to the registers'. This reading rests on the
  rows' internal and switching split; no per-net comparison was run.
- On power-route-1 the tile's flow check read -3.0 ps of setup, and the pending list held it
  (``flow.wgrad_tile.setup``). Item 6 gave the tile a reserve; the row is gone.
- On power-route-1 the top's view check (``make engine-views-check``) found five AXI4-Lite port checks a session at
  SS that read up to 19.2 ps better with the port budgets as numbers than against the reference registers, and the
  pending list held it (``views.wgrad_engine.reference``). Traced: the worst path to ``s_axil_awready`` (and
  ``s_axil_rvalid`` in shift) had become the one from ``axil_rst_n`` through the reset synchronizer's test bypass,
  which runs under the reset's max-delay bound. Such a path has no clock path on the capture side, so the timer
  applies the output budget there without the reference register's arrival (80.1 ps at SS), which the numbers
  analysis credits. The check now leaves an output's paths from the resets out of the reference side (bf5219d,
  ``flow/hierarchy/engine_ports.tcl``); it passes on power-route-1 and power-route-3, and the row is gone. The
  tables of the budgets as numbers, flat and on the view, keep these paths.

Hierarchy timing (P4)
---------------------

``make hierarchy-timing`` on power-route-1 and power-route-3, flat against views, every session passes:

==========  ==========  =========  ===========  ==========  =================  ==========  ===========
session     flat setup  flat hold  views setup  views hold  checks, max d      clk ins.    clk skew
==========  ==========  =========  ===========  ==========  =================  ==========  ===========
ss_func     +6.3        +32.3      +8.7         +32.3       6,002, 3.6 ps      389.9       110.9
ss_shift    +1768.3     +32.3      +1768.3      +32.3       6,002, 3.6 ps      389.9       110.9
ff_func     +200.9      +11.9      +200.9       +11.9       6,002, 1.7 ps      250.5       68.7
ff_shift    +2019.9     +11.9      +2019.9      +11.9       6,002, 1.7 ps      250.5       68.7
==========  ==========  =========  ===========  ==========  =================  ==========  ===========

power-route-3:

==========  ==========  =========  ===========  ==========  =================  ==========  ===========
session     flat setup  flat hold  views setup  views hold  checks, max d      clk ins.    clk skew
==========  ==========  =========  ===========  ==========  =================  ==========  ===========
ss_func     +17.7       +33.6      +29.3        +33.6       6,002, 3.8 ps      414.7       107.9
ss_shift    +1818.6     +33.6      +1818.6      +33.6       6,002, 3.8 ps      414.7       107.9
ff_func     +215.7      +11.9      +215.7       +11.9       6,002, 1.7 ps      257.5       58.6
ff_shift    +2044.5     +11.9      +2044.5      +11.9       6,002, 1.7 ps      257.5       58.6
==========  ==========  =========  ===========  ==========  =================  ==========  ===========

Times in ps. Flat setup fell from +12.7 ps (release 1.1) to +6.3 ps on power-route-1 and is +17.7 ps on
power-route-3, where the tile keeps its reserve; skew stays within 120 ps and insertion within 650.

The spread of adjacent tiles' clock pins (from 7584e03 in the summary of each session). Every tile has the same
tree, so each tile's earliest register arrival (the mean of early and late) stands for its clock pin up to the
input slew. On power-route-3 at FF the tiles' earliest arrivals are 220.9, 218.6, 214.4, 216.3, 218.8, 216.5, 220.6
and 220.3 ps (tiles 0 to 7); adjacent tiles differ by at most 4.3 ps (tiles 1 and 2), and all eight lie within
6.5 ps. At SS the steps reach 11.2 ps (tiles 3 and 4) and all lie within 13.0 ps. Power-route-1 read 8.7 and
9.1 ps at FF. The tiles' own hold at FF is +14.1 ps in sign-off, and flat hold over the hierarchy +11.9 ps.

Outlines (P2)
-------------

Decided before the layout: the tile's outline is pinned, the top's is not. The tile's LEF of power-route-1 equals
release 1.1's byte for byte (utilization within the check's window). The top's cells shrank by about 2,000 um2,
which left 60% in the 1.1 outline (trial E2), outside 62% +- 1: the top's core now sizes with a growth of 36%
and has 912 rows (936 in 1.1), 61.6% on the routed top (``make engine-check``). Its LEF and Liberty views are new.
