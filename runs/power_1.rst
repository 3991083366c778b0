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
trials T1 to TF     Earlier trial layouts, each with ``signoff run --only power`` (figures below; their
                    breakdowns were not kept).
==================  =========================================================================================

Target and result
-----------------

The target is the engine's standard-cell power (eight tile copies and the top's own cells, the SRAM views and the
planned macro powers apart) at least 10% below release 1.1's. ``make power-target`` (``scripts/power_target.py``)
compares the two breakdowns.

============================================  ===========  =============  ========
Figure                                        release 1.1  power-route-1  change
============================================  ===========  =============  ========
standard-cell power of the engine (mW)        186.40       174.56         -6.3%
target (mW)                                                167.76         -10%
tile, sign-off power_mw (mW)                  16.63        15.88          -4.5%
tile copies (8 x tile) (mW)                   133.04       127.06         -4.5%
top's own cells (mW)                          53.35        47.51          -11.0%
SRAM views, estimate on placeholder views     62.87        62.82
planned macro power (mW)                      68.00        68.00
engine, sign-off power_mw with the copies     317.26       305.38         -3.7%
tile workload energy (nJ)                     --           18.95
top workload energy without copies (nJ)       219.85       212.82         -3.2%
tile setup / hold slack, SS / FF (ps)         +19.9/+10.9  +9.8/+14.7
top setup / hold slack, SS / FF (ps)          +32.7/+21.9  +12.4/+11.4
============================================  ===========  =============  ========

The target is missed: 174.56 mW against at most 167.76 mW. The pending list holds the miss
(``power.wgrad_engine.std_cells``). Energy over the same window is down with the power, since the window and its
beats are the locked bench's. The whole sign-off of the new layouts was not run in this job.

Idle power (``make idle-power``: engine after reset, both clocks running, no job, 97.65 to 997.65 ns, TT). The
release 1.1 column is the same target run earlier on the 1.1 layouts; its output folder was not kept:

==========================  ===========  =============
Figure (mW)                 release 1.1  power-route-1
==========================  ===========  =============
tile                        0.488        0.236
top's own cells             3.617        3.639
SRAM views                  61.84        61.84
planned macro power         68.00        68.00
engine                      137.36       135.37
==========================  ===========  =============

The engine idles 2.0 mW lower; the top's own cells read 0.02 mW (0.6%) higher, which was not traced.

Breakdown, top (mW)
-------------------

================================  =======================  =======================
Row                               release 1.1 (cells, mW)  power-route-1 (cells, mW)
================================  =======================  =======================
clock gates                       114, 0.560               114, 0.774
clock-tree buffers and inverters  460, 6.733               631, 7.063
registers                         11,857, 19.606           11,858, 21.614
logic (not buffers)               31,332, 5.491            31,434, 6.740
repair buffers                    30,703, 19.058           10,445, 10.039
hold buffers                      11,892, 1.672            5,875, 1.079
port buffers                      480, 0.117               483, 0.094
spare flops                       85, 0.113                77, 0.103
================================  =======================  =======================

Of the registers' power, their clock pins take an estimated 15.75 mW in 1.1 and 15.93 mW in power-route-1
(from the spare flops, which see only the clock). By unit the reduction fell from 24.87 to 22.13 mW (its buffers
from 8.83 to 3.62), the feeder from 5.95 to 5.26 and the accumulate channels from 5.60 to 5.29; the clock tree rose
from 6.73 to 7.06.

Breakdown, tile (mW)
--------------------

================================  =======================  =======================
Row                               release 1.1 (cells, mW)  power-route-1 (cells, mW)
================================  =======================  =======================
clock gates                       11, 0.039                12, 0.021
clock-tree buffers and inverters  141, 1.890               166, 1.749
registers                         4,254, 7.004             4,254, 6.628
logic (not buffers)               24,449, 6.095            24,616, 6.008
repair buffers                    1,304, 1.108             1,745, 1.171
hold buffers                      2,444, 0.271             1,250, 0.082
port buffers                      379, 0.181               379, 0.180
================================  =======================  =======================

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

What limits the figure
----------------------

- The tile copies are 73% of the standard-cell power. In the tile, 4,254 minimum-size scan flops take 6.6 mW,
  5.7 mW of it on their clock pins, and the product and alignment registers (2,300) are loaded in 97.7% of
  cycles: the workload computes every cycle, so there is no idle edge left to gate.
- At the top the registers take 21.6 mW, 15.9 of it on clock pins, and the reduction's 6,500 registers are loaded
  in 97.7% of cycles. The repair buffers' 10 mW is mostly the switching of the long tile-to-reduction and feeder
  wires they drive, which the floorplan fixes.
- The top's registers row rose by 2.0 mW and its logic by 1.25 mW from 1.1; this was not traced.
- The tile's recovery stage downsized to its own timing: the stage read +2.1 ps of setup before and +1.5 ps after,
  and the flow check's session reads -3.0 ps (total -9.4 ps), where sign-off reads +9.8 ps at SS. The tile kept no
  setup reserve of its own; the flow check's row ``flow.wgrad_tile.setup`` stands in the pending list. Hierarchy
  timing reads flat setup +6.3 ps.
- The top's view check (``make engine-views-check``) finds five AXI4-Lite port checks a session at SS that read up
  to 19.2 ps better with the port budgets as numbers than against the reference registers (s_axil_awready in func,
  s_axil_rvalid in shift). This was not traced; the row ``views.wgrad_engine.reference`` of the pending list holds it
  open. Sign-off's slack check passes on the same layout.

Hierarchy timing (P4)
---------------------

``make hierarchy-timing`` on power-route-1, flat against views, every session passes:

==========  ==========  =========  ===========  ==========  =================  ==========  ===========
session     flat setup  flat hold  views setup  views hold  port checks, |d|   clk ins.    clk skew
==========  ==========  =========  ===========  ==========  =================  ==========  ===========
ss_func     +6.3        +32.3      +8.7         +32.3       6,002, 3.6 ps      389.9       110.9
ss_shift    +1768.3     +32.3      +1768.3      +32.3       6,002, 3.6 ps      389.9       110.9
ff_func     +200.9      +11.9      +200.9       +11.9       6,002, 1.7 ps      250.5       68.7
ff_shift    +2019.9     +11.9      +2019.9      +11.9       6,002, 1.7 ps      250.5       68.7
==========  ==========  =========  ===========  ==========  =================  ==========  ===========

Times in ps. Flat setup fell from +12.7 ps (release 1.1) to +6.3 ps; skew stays within 120 ps and insertion within
650. The spread of adjacent tiles' clock pins at FF was not recorded.

Outlines (P2)
-------------

Decided before the layout: the tile's outline is pinned, the top's is not. The tile's LEF of power-route-1 equals
release 1.1's byte for byte (utilization within the check's window). The top's cells shrank by about 2,000 um2,
which left 60% in the 1.1 outline (trial E2), outside 62% +- 1: the top's core now sizes with a growth of 36%
and has 912 rows (936 in 1.1), 61.6% on the routed top (``make engine-check``). Its LEF and Liberty views are new.
