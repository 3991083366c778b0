Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it and who
received only the requirements and the plan. Each finding below was worked through as a concrete case, and the plan was
changed as the fix column says. Findings R9 to R13 were found while the specification and the model were written, and were reviewed the
same way. Findings R14 to R17 come from a second reading of the plan against the requirements after the first full pass.
Findings F1 to F6 come from a reading of the signed-off engine at C = 4 (README, run records, constraints, floorplan
scripts, pending list and pictures), and F7 to F10 from a reading of the signed-off engine at C = 5 ahead of release
1.0. E1 to E5 come from a reading of the plan of ECO 1 (``irq`` on TLAST_ERR, a metal-only change of the release
top) against the released register file, spare cells, scan stitching and checks, before the change was made. P1 to P5 come from a reading of the plan of power recovery 1 (release 1.2) against
the requirements, the architecture, the 1.1 run records, the sign-off configurations, the bench and the SRAM views,
before any change; nothing was run for that reading. The last
column names the test or run that covers each finding. Where it is not yet run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane p holds X[p] and was loaded with dY[p]. After t shifts it holds dY[p + t] and forms s = 1 - t. With X[6] = 1 and
       dY[5] = 1 the true dW[1][2] is 1 and the engine returns 0.
     - high
     - Rows are loaded one column west of the activation strip (lane p gets dY[64n + p - 1]), so tap s = 2 - t. A row
       carries 66 values, the east halos are dY[64n + 63] and dY[64n + 64].
     - model against a direct convolution (``tests/test_model.py``); bench run ``taps`` with single nonzero values at every
       tap, at lanes 0 and 63 and across a strip boundary.
   * - R2
     - K = 9, C = 5: 81 entries per channel, word 40 holds only entry 80 and its pair of cycles overlaps word 0 of the next
       pass, so bank 0 must take four reads in three cycles.
     - high at C = 5
     - When 9K is odd, each channel's last entry is held in an accumulator register beside the banks and joins the drain.
     - ``make test-channels``: C = 2 to 5 with K = 8, 9, 21 and 22, passes back to back, against the model.
   * - R3
     - The two-port macros start at X. Pass 0 of the first job reads and adds, so the first drain is all X. A reset in
       mid-drain or a start during a drain leaves the same fault.
     - high
     - The first pass of a job writes its sums without reading. Start is refused (SLVERR) while a job runs or drains.
     - every bench run starts from unknown banks; bench runs with a reset at a drain beat and a start during a drain;
       gate-level runs from random states.
   * - R4
     - K = 8, C = 4. The first pass of strip n + 1 reads its rows 0 and 1. If the free slot in pass H - 2 waits for row H
       (padding), both rows land in pass H - 1: 80 beats in a 72-cycle pass.
     - medium
     - Rows outside the image take no slot, and the free slot takes the next row in stream order, across strips. Row q may
       be written once passes 0 to q - 3 are issued.
     - bench run ``workload`` (two strips) with the MAC rate measured across the boundary.
   * - R5
     - The core has raised ack and ``rst_n`` alone is asserted. The core's edge detector resets while req stays 1, so a
       second job starts that nobody wrote. A start in the two cycles before the register side sees the core reset gets
       OKAY.
     - medium
     - Each reset is synchronized into the other domain and clears that domain's half of every crossing. The minimum reset
       is 3 axil_clk periods.
     - bench runs with each reset alone and together at every cycle of the start handshake.
   * - R6
     - ``rst_n`` falls 200 ps before a clk edge. ``s_axis_tready``, a synchronous-reset flop, is still 1 at that edge, so
       the source counts a beat that the input logic drops.
     - medium
     - Every ready and valid output is gated by the asynchronously asserted reset of its domain.
     - bench runs asserting each reset at several phases within a cycle and checking that no beat is accepted.
   * - R7
     - With scan_en at 1 the clock gates pass no edge in the timer, and with scan_en at 0 the scan-in arcs are off. Hold on
       scan-in at FF is left to sign-off and fails once capture is about 35 ps later than launch, which abutted tiles
       exceed.
     - medium
     - The flow's constraints leave scan_en and test_mode free. Only the sign-off modes set them by case analysis.
     - shift-mode hold at FF in the whole sign-off run of each level (tile: +5.5 ps, ``runs/tile_signoff_1.rst``; top:
       ``runs/engine_signoff_2.rst``), the hierarchy timing sessions in shift mode (flat hold +9.0 ps at FF), and the
       scan shift simulation of the routed netlists through all eight chains (``make scan-shift``).
   * - R8
     - A timing view holds the tile's 300 ps clock tree as one number. Flat timing derates it by 5% (15 ps) and the top on
       views does not, so the 10 ps window of the timing-model requirement is missed.
     - medium
     - The tile tree aims at about 250 ps (routed: 165 ps). The layout tool writes the views without the tile's own
       derates (clock to ps_data 304.5 ps on the view, 319 ps flat), so the top derates the tile instances by the 5% of
       every cell, once.
     - ``make hierarchy-timing``: every tile port's setup and hold slack on the views within 5.3 ps of flat timing at SS
       and 3.1 ps at FF in both modes on engine-route-6 (``runs/engine_signoff_3.rst``). On engine-route-5 the paths
       between the top's scan pins and the ends of the tile row read up to 13.8 ps apart, because their port budgets
       count from a reference register that differed between the two analyses (``runs/engine_route_2.rst``). On
       engine-route-10 the same cause put tile 0's ``scan_out`` ports 10.7 ps apart; since c9ef50c the flat session
       counts the port budgets from the views session's register, and the check fails where the two differ (bad case
       ``reference_differs``). On engine-route-11 every port is within 2.2 ps at SS and 1.1 ps at FF.
   * - R9
     - K = 8, C = 4. Stream beats are written to the output-gradient buffer only in the two of three cycles with no row
       read, so 40 row beats take 60 cycles, and with 16 activation beats a pass needs 76 cycles of stream against 72.
     - high
     - A one-beat write register holds a beat that meets a read, so that it is written in the next cycle together with the
       next beat, which goes to other macros. Activation writes take precedence over shadow-load reads.
     - bench run ``workload``: MAC rate of 64·C in the steady state at full stream rate.
   * - R10
     - Halo values stored in the east macro make it busy two cycles of three (row read and halo read), which leaves one
       cycle in three for beats 3 and 4 of every row, so the stream falls behind.
     - medium
     - Halos of channel k are stored in macro (k mod 8), so no macro carries more than one extra read per row.
     - bench run ``workload``, MAC rate.
   * - R11
     - With the activation row sent after the output-gradient rows of a pass, it arrives late in the previous pass, and
       the 4C shadow-load reads no longer finish before the pass boundary.
     - medium
     - The activation row of a pass is sent first in its part of the stream, and up to four rows are in flight.
     - bench run ``workload``, MAC rate.
   * - R12
     - A one-bit operand control cannot tell a row load from a shift, an activation load or a swap, nor name the channel
       of an activation load.
     - high
     - ``op_ctrl`` is eight bits: valid, load_dy, shift, load_act, swap and a 3-bit channel.
     - every bench run; tile latency assertion in the top's RTL.
   * - R13
     - X at row 1 and dY at row 2 of one channel give dW[k][c][0][s]. The pass loads row y + u - 1 at position u and
       writes entry 9k + 3u + t, so the sum lands at the entry labelled r = 2: the rows of every gradient come out mirrored
       against the label of the drain order.
     - high
     - The label is corrected: entry i holds dW[k][c][2 - u][2 - t], so i = 9k + 3(2 - r) + (2 - s). No hardware change.
     - ``model/check_direct.py`` reads the drain with this label and fails with the old one (``tests/test_model.py``).
   * - R14
     - A view that carries the tile's 5% derates gives sh_out one clock-to-output value, the late one (about 315 ps at
       SS), for hold as well. Hold into the next tile then reads 30 ps better than flat timing, so a shift path with
       -20 ps of true hold slack reports +10 ps.
     - medium
     - Held by R8: the views are written without the tile's derates, one corner in each session and without port
       drivers, and the top derates the tile instances early and late like its own cells. No change.
     - ``make hierarchy-timing`` compares setup and hold at every tile port, flat against views, at SS and FF in both
       modes (``runs/engine_signoff_3.rst``); ``make hierarchy-bad`` refuses a shift input whose hold reads 30 ps better
       on the views (case ``hold_30ps``).
   * - R15
     - The top's IR analysis knows the SRAMs' 68 mW but no power of the tiles, which hold most of the cells. At 10 mW
       a tile, 80 mW is missing, and both levels can pass while the summed drop exceeds 3%.
     - medium
     - Sign-off counts each hardened tile at the power of the tile's own sign-off run (the routed tile netlist with the
       activity of tile 0 in the workload run). The workload's power window is now its sustained part, from the first
       pass's last input beat to the first gradient beat, so the tiles count as computing every cycle.
     - the top's whole sign-off run, ir check, with its note of the power applied to each tile
       (``runs/engine_signoff_3.rst``).
   * - R16
     - K = 8, C = 4: a row read blocks all eight gradient macros every third cycle and a halo read one more macro in
       between, so 40 gradient beats need 60 cycles and a pass about 76 to 88 against 72. A workload at K = 22 would
       not show it.
     - high
     - Held by R9 and R10: an input register and a write register carry a beat past a read, and halos of channel k are
       in macro k mod 8. No change.
     - bench run ``rate`` (K = 8, 40 passes across a strip boundary, stream at one beat a cycle): ACTIVE equals TAPS at
       C = 2 to 5, and the stream stalls only while it runs ahead. Taking one ready cycle in seven away from the engine
       still passes at C = 4; one in six fails.
   * - R17
     - A START leaves axil_clk at 0 ps and ``axil_rst_n`` falls just before 1800 ps. The register reset clears K, ROWS
       and STRIPS at 1800 ps while the core's synchronizer still shows the request, and the core read the settings
       straight from the register file. The core's gate on the request, driven by the asynchronously asserted copy of
       the reset, races a clk edge that closely follows the axil_clk edge, so the core can start a job with reset or
       mixed settings.
     - high
     - The settings are copied with the accepted START into command registers without reset, which change only with the
       next accepted START. An assertion requires the command to be stable while the core's synchronizer shows the
       request untaken.
     - bench run ``reset_start``: every cycle of the start handshake with each reset, also 0.02 clk periods after a clk
       edge on a case whose settings differ from the reset values. The assertion fired there on the design before the
       fix and holds after it (``runs/engine_signoff_3.rst``).
   * - F1
     - The engine held 220,269 cells over all levels at C = 4, 29% under the requirements' 310,000. Synthesis 1 chose C by
       summing one distance per level, so one tile weighed as much as the top, although the engine holds eight.
     - high
     - C = 5, the largest value the requirements accept. The specification's planned size takes the counts measured at
       C = 5, and both outlines are sized again from the cell area at 68% and 62%. Nothing is padded or cut.
     - ``runs/synthesis_2.rst`` (273,792 synthesized cells over all levels); the whole sign-off runs of both levels at
       C = 5 (``runs/engine_signoff_4.rst``) with the routed counts.
   * - F2
     - K = 8, C = 5 needs 60 beats in 72 cycles (0.83 a cycle). The rate run failed with the source idle one cycle in 10
       (0.90 offered) and passed at one in 8. A halo read held the one write register, so the beat behind it stalled
       the stream, and a row counted as received only once written, so a late last beat started the next pass late.
     - medium
     - A two-entry write queue takes output-gradient beats from the input register and writes around blocked macros, and
       a row counts as received when its last beat is taken. The interface gives the sustained rate, (5K + 4C) / 9K.
     - bench runs ``rate`` with the source idle one cycle in N for N = 8 to 16, each at every phase of the pattern, and
       with 5% random gaps, at C = 2 to 5 (``make test``, ``make test-channels``); ACTIVE equals TAPS in all.
   * - F3
     - Three mutants survive as known weaknesses: the core reset synchronizer's first stage stuck at 1, tile 4's product
       valid stuck at 1 and the output-gradient clock gate held open. A fourth appeared at C = 5: the low-word load of
       an accumulator channel taken for the unpaired last entry.
     - medium
     - None of the four changes the engine's ports. The bench gained internal probes: the release edge of each reset
       synchronizer, every tile's ps_valid against tile 0's, the gated clock pulses against load and shift, and the
       low-word loads against the paired entries. The design and the draw are unchanged.
     - ``make bench-bad`` applies each mutant and sees its probe fail (``runs/mutants_2.rst``). Sign-off's mutant runs
       build the bench without probes, so they still count these survivors, within the bars.
   * - F4
     - The committed picture of the top is the routed layout, whose wires hide the macros, the tile row and the units.
     - low
     - ``make pictures`` draws both levels' placements, the top's cells coloured by unit and the tile's by channel,
       beside the routed views, from the signed-off layouts.
     - ``doc/images/`` and its README, shown in the README.
   * - F5
     - The 30 unread AXI4-Lite inputs are listed with a reason in the sign-off configuration, and the flow check reported
       them again as unconstrained under a pending row.
     - low
     - The flow check passes an unconstrained endpoint only if the sign-off configuration lists it as an unread input.
       The pending row is gone.
     - ``make checks-bad`` (case ``read_input_unconstrained`` refused, ``good_unread_inputs`` accepted); the flow check
       of both routed levels in CI.
   * - F6
     - No level has spare cells, so a functional fix after tape-out would need new base layers.
     - medium
     - A placement stage puts clusters of spare gates and a scan flop (inverters, NAND2, NOR2, AO22, SDFH) on a grid over
       each level's free rows, about 1% of its cells, inputs tied low, named ``spare_*`` and off the scan chains.
     - ``runs/spares_1.rst``; the floorplan check and the scan shift count them apart from the chains; the whole
       sign-off runs at C = 5 include them.
   * - F7
     - ``m_axis_tready`` formed the drain queue's pop, which selected the shift of every 129-bit entry, opened every
       entry's clock gate and stepped the issue count, all within the 450 ps that the stream budget leaves. Sign-off
       read +4.2 ps there at SS and the flow check's session -3.8 ps, which held the only pending row.
     - high
     - The queue has four entries, written at a write pointer and offered from a read pointer. The port reaches only
       the read pointer, the valid flags and the drain's status; the issue count is taken from registers, and the
       fourth entry covers the cycle by which a freed entry reaches the issue. Order, rate and ``tlast`` are unchanged,
       as is the drain's latency. The RTL freeze moved to this change.
     - bench run ``drain_stall`` (ready random at 10, 50 and 90%, low one cycle in N, held low for hundreds of cycles
       at the first beat, channel boundaries, mid-channel and the last beat) and the drain-rate check on every drain
       with ready held at 1; ``make bench-bad`` (two drain mutants); ``runs/engine_route_10.rst`` (+33.3 ps on the port
       in the flow check's session on trial A).
   * - F8
     - engine-route-9 ended global routing with 80 tracks of overflow (341 after the repair), and a control run with a
       small input change left 55 router violations.
     - medium
     - The placement density follows the top's low cell density (0.4 in place of 0.6), which clears the partial-sum
       band along the tile row, and the repaired top is routed globally anew before detailed routing (engine-route-10,
       51 tracks left). Then M6 gives up no capacity, since its straps are obstructions that the router counts
       itself and it is the only free horizontal layer over the macros; M2 gives up its 35% only over the rows, where
       the rails stand; and rows stop 3 um under a macro (engine-route-11). Global routing now ends with no overflow
       before detailed routing, which is clean.
     - ``runs/engine_route_10.rst`` (13 trials), ``runs/engine_route_11.rst`` (12 trials) and the congestion maps
       ``doc/images/engine_congestion_route9.png``, ``engine_congestion_route10.png`` and ``engine_congestion.png``
       (``make congestion-map``).
   * - F9
     - Two merges of the same top gave different GDS files, so the hand-off manifest did not repeat.
     - low
     - The merge wrote the time of writing into the library and every cell. Both levels' GDS files are written again
       without time stamps, with cells and layers in name order, after a check that cells, instances and shapes are
       unchanged.
     - ``make handoff-repeat`` (in CI): both GDS files merged again, manifests compared byte for byte.
   * - F10
     - The scan check's refusal of a spare flop on a chain was seen only on a hand-made DEF that was not kept.
     - low
     - ``tests/cases/floorplan/spare_on_chain.py`` splices a spare flop into a chain of the tile's DEF.
     - ``make checks-bad`` (in CI) expects the scan check to refuse it for that reason alone.
   * - E1
     - The ECO splices a spare flop into the axil_clk chain, and both the scan trace of the shift simulation and the
       floorplan check refuse any spare flop on a chain (F10), so the shift simulation never runs and the floorplan
       check fails.
     - high
     - The ECO stage writes the spare cells that it used (``reports/eco_spares.csv``). Both checks take the list
       (``--used-spares``) and treat the listed cells as ordinary cells: a listed flop must be on its chain, clocked
       from its chain's clock and scan-enabled from ``scan_en``. Every other spare flop on a chain is still refused,
       and the floorplan check also refuses a spare gate that drives a net without being listed.
     - ``make scan-shift`` and ``make engine-check`` on the ECO layout (11 used spares, chain 7 of 200 flops);
       ``make checks-bad`` and ``make scan-shift-bad`` (spare on a chain, listed flop off its chain, with its scan
       enable or clock tied, and faults of the list) and ``make eco-bad`` (unlisted gate), all in CI.
   * - E2
     - With ``clock_tree`` not kept, the sink that moves from clk to axil_clk is never compared, so its ``except``
       entry matches nothing and the frozen check fails, and the rest of the tree goes unproved. Compared with the
       routed database before fill, every filler also reads as new.
     - medium
     - The ECO's sign-off configuration keeps ``clock_tree`` with the moved sink (``spare_9_10_flop0``) under
       ``except``, and starts from the filled layout that release 1.0 signed off.
     - Frozen check of the ECO's sign-off (``runs/eco_1.rst``): base layers, clock tree, ports, pins, outline and
       the wiring of M8, V8 and M9 unchanged, the exception matched once, 26 nets rerouted, no cell added, removed,
       resized or moved.
   * - E3
     - No cell may be added, the new flop's clock comes from another axil_clk leaf, and 1.0's worst hold at FF is a
       scan hop at +21.9 ps after buffering. If the new leaf is later at FF than the predecessor's by more than the
       hop's delay, shift-mode hold fails with nothing to fix it.
     - medium
     - The new flop follows IRQ_ENABLE[0] on the chain and takes the same clock net, the gated axil_clk net of the
       register file's configuration. Its scan input takes the net that fed the successor's, and a spare inverter
       drives the successor. The route is accepted on hold at FF in both modes on the extracted layout.
     - The ECO stage's reports (hold +37.0 ps into the new flop and +68.3 ps out of it at FF, flow constraints) and
       the slack check of the ECO's sign-off in both modes at FF (``runs/eco_1.rst``).
   * - E4
     - One more QN-to-SI flop makes the axil_clk chain 200 flops and flips its polarity at ``scan_out``, so 1.0's
       patterns miscompare.
     - low
     - The spare inverter in the new hop keeps the polarity. The integration guide gives the new length.
     - ``make scan-shift`` on the ECO netlist: chain 7 of 200 flops, still inverted at ``scan_out[7]`` as in 1.0.
   * - E5
     - The spare cells and their tie nets are dont_touch, so the first disconnect or connect of the ECO stops.
     - low
     - The ECO stage clears dont_touch on the cells that it connects and on the tie nets that they leave, and sets it
       again after routing.
     - The ECO stage itself (``eco/eco_1/layout.tcl``), which CI runs through detailed routing.
   * - P1
     - The SRAM views charge a flat energy on every clock edge, enabled or not (about 3 mW a pin, 62.9 mW in all in
       1.1). Gating the macro clocks would remove much of it, all from placeholder views that no compiled macro
       stands behind.
     - high
     - The target is on the standard cells alone; the SRAM views and the planned macro powers have rows of their own.
       No SRAM clock gate was built.
     - Breakdowns of release 1.1 and power-route-1 (``runs/power_1.rst``): SRAM views 62.87 and 62.82 mW on their
       own rows, apart from the target's 186.40 and 174.56 mW.
   * - P2
     - Removing area takes a fixed outline out of the floorplan check's utilization window (68% and 62%, within a
       point).
     - high
     - Decided before the layout: the tile's outline is pinned, the top's is not. The top's core now sizes with a
       growth of 36% (74%), 912 rows against 936; its LEF and Liberty views are new.
     - ``make tile-check engine-check`` in the release build of 1.2 (the tile of power-route-3, the top of
       power-route-5): utilization 68.6% in the tile
       and 61.7% at the top, within the window; both LEF files equal to the committed ones of power-route-1, the
       tile's equal to 1.1's byte for byte. On power-route-1 the tile's flow check read setup -3.0 ps in its own
       session (sign-off +9.8 ps); with the tile's setup margin of 15 ps it reads +7.8 ps and the top's +16.6 ps
       (``runs/power_1.rst``, item 6). The integration notes give the new top outline (499.824 x 248.4 um). The
       shorter core holds 77 spare clusters where 1.1 had 85; a grid that gave 85 cost the input stream's ports
       3.7 ps of setup in hierarchy timing (power-route-4, item 7), and the count stays open in the pending list
       (``spares.wgrad_engine.count``). A grid over the rows' extent gave 88 on trial power-route-6, whose flow
       checks and hierarchy timing pass; it has had no whole sign-off run. In the release build of 1.3 the
       utilization is 68.0% in the tile and 61.6% at the top, and both LEF files equal 1.2's.
   * - P3
     - A fifth of the figure cannot move (68 mW of planned macro power), and an earlier figure of "SRAM power" held
       the tiles too.
     - medium
     - The breakdown gives planned macro power, SRAM views and tile copies rows of their own, from sign-off's
       per-instance table, and the target is stated against the standard cells.
     - ``make power-breakdown`` and ``power-breakdown-bad`` (in CI); release 1.1's rows sum to 317.263 mW, its
       sign-off figure (``runs/power_1.rst``).
   * - P4
     - Slack is spent per level, but the tightest margins are across the hierarchy.
     - medium
     - The recovery stage keeps a setup margin (20 ps in the tile, 30 at the top), and the tile's repair on global
       routes 15 ps, for the paths that cross the tile's edge; hierarchy timing after each sizing or tree change.
     - ``make hierarchy-timing`` on power-route-1: flat setup +6.3 ps at SS (+12.7 in 1.1), flat hold +11.9 ps at
       FF, clk insertion 389.9 ps and skew 110.9 ps over 46,039 sinks at SS, 6,002 port checks a session within
       3.6 ps. On power-route-3, and on power-route-5 in the release build of 1.2: flat setup +17.7 ps at SS, flat hold +11.9 ps at FF, clk insertion
       414.7 ps and skew 107.9 ps at SS, port checks within 3.8 ps; the tile keeps +11.5 ps of setup at SS in
       sign-off. Adjacent tiles' clock pins at FF lie at most 4.3 ps apart, all eight within 6.5 ps (each tile's
       earliest register arrival, ``runs/power_1.rst``). In the release build of 1.3 (``runs/release_1_3.rst``):
       flat setup +8.6 ps at SS, flat hold +12.2 ps at FF, clk insertion 389.1 ps and skew 107.2 ps at SS, port
       checks within 3.6 ps, adjacent tiles within 4.0 ps at FF; the recovery stage now also repairs setup on the
       extracted wires to 5 ps, and the tile keeps +7.4 ps of setup at SS in sign-off.
   * - P5
     - Sign-off's activity counts no glitch, so glitch work cannot show in the figure.
     - medium
     - No glitch work and no operand isolation: the breakdown showed no net toggling while its result is unused.
     - The breakdowns and access rates in ``runs/power_1.rst``.
