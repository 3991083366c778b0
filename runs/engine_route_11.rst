Top layout of release 1.0: engine-route-11
==========================================

engine-route-10 ended global routing with 51 tracks over the adjusted capacity, one each on horizontal gcell edges at
the lower corners of the activation macros' and gradient banks' pin columns, in the band under them and along the
top of the tile row (design review F8). This record gives the cause and the change that removed them. The RTL
(770ec1b), the tile's scripts and the synthesized netlist are those of engine-route-10. Every trial ran at four
threads from the same netlist, in a build folder of its own with the main build's tile, and the main build folder
was then rebuilt from the committed scripts: its routed top equals trial K's, byte for byte (``final.def``).

Cause
-----

The edges over their capacity were all horizontal. Over and beside a macro, the macros' obstructions cover M1 to
M4, so M6 is the only free horizontal layer there. The 15% adjustment on M6 (engine-route-7) held back capacity that
nothing takes: the M6 power straps are obstructions that the global router counts itself, and M6 has neither rails
nor macro pins. With M6 at 0 (trial B) the overflow fell from 51 tracks to 1.

That last track stood on M2, in the router's final report, each time on an edge where the 2-D usage equals the
capacity. It moved with each change: the lower east corner of activation macro 3, under gradient bank 1, under
activation macro 1, at the east end of the row-free strip under the banks. The nets on those edges are the input
stream's buffered data buses (``u_input_stream.head_data`` and ``tail_data``), which pass under the west macro group.
M2 gave up 35% of its capacity everywhere, for the row rails and their via stacks, also in the strips where the
floorplan has no rows (the macros' halos and channels). M2 now gives up its share only over the rows (a region
adjustment for each run of equal rows, ``flow/common/capacity.tcl``), and the rows stop 3 um under a macro instead
of 2, so that the standard cells' own pins and wiring stand further from the lower edges. Each change alone left one
track (trials J and G); together they leave none (trial K).

Trials
------

Overflow is in tracks over the adjusted capacity: at the end of the first global route (groute stage) and at the
end of the new global route of the repaired top, from which detailed routing starts (reroute stage). Slack is the
finish stage's two-corner report (setup at SS, hold at FF). Detailed routing ended with 0 violations in every trial
that was routed.

=====  ==================================================  ========  ==========  ========  =======
Trial  Change against engine-route-10                      first GR  before DR   setup ps  hold ps
=====  ==================================================  ========  ==========  ========  =======
\-     engine-route-10, rebuilt                            \-        51          41.0      12.2
A      top routing layer M8                                \-        11          \-        \-
B      M6 adjustment 0                                     1         1           31.0      12.8
C      A and B                                             \-        1           -366.2    23.2
D      B, M2 0.3                                           \-        1           30.2      12.7
E      B, M4 0.2                                           \-        3           35.5      11.7
F      B, M2 0.3 and M4 0.2                                \-        4           31.3      13.3
G      B, rows stop 3 um under the macros                  \-        1           34.3      21.3
H      B, 200 rounds                                       \-        1           31.0      12.8
I      B, M3 and M5 adjustments 0                          \-        3           33.4      12.6
J      B, M2 0.35 over the rows only                       3         1           29.6      13.1
K      J and G (engine-route-11)                           1         0           19.3      21.6
L      J with 0.3 over the rows                            2         1           34.4      11.4
=====  ==================================================  ========  ==========  ========  =======

A dash marks a figure that was not kept. Trial H ended exactly as B: the router stops its rounds once they gain
nothing, so more rounds do not move the last track. Trial C's setup of -366.2 ps was not traced; with M8 the route
still overflowed (A), so M8 stayed out of the routing layers.

engine-route-11
---------------

The settings of trial K (``flow/engine/settings.tcl``): ``routing_adjustments {M3 0.1 M4 0.25 M5 0.1}``,
``row_adjustments {M2 0.35}`` over four regions of rows, ``macro_halo_y 3.0``. Global routing ends with no overflow
before detailed routing starts, and detailed routing is clean (0 violations after 8 passes). The congestion map of
the reroute stage (``doc/images/engine_congestion.png``) has no marker; the maps of engine-route-9
(``engine_congestion_route9.png``, 341 tracks) and engine-route-10 (``engine_congestion_route10.png``, 51 tracks) are
kept beside it. The first global route, before the repair, still ends with one track over, which the repair's new
route replaces.

Setup in the flow's report fell from +41.0 to +19.3 ps, hold rose from +12.2 to +21.6 ps; the sign-off figures of
this layout are in the release record (``runs/release_1_0.rst``). The outline and the pins are unchanged, so the
top's LEF equals engine-route-10's; its Liberty views were written again.

Checks on this layout
---------------------

``make signoff-checks`` in the main build folder, on this layout:

- The top's view check first failed in shift mode at SS: the hold of ``s_axil_awready`` read 152.2 ps flat and
  138.2 ps on the top's view, 14.0 ps apart (all other checks within 2.4 ps). The one view of both modes was written
  from the flow's SDC, which holds no mode, so its hold arc to that port is the functional path's. Shift mode cuts
  that path by case analysis, and flat timing then takes the next one, from the axil_clk reset synchronizer through
  the reset bypass. The top's Liberty is now written for each mode and corner from the mode's SDC
  (``wgrad_engine_{func,shift}_{ss,tt,ff}.lib``); every one of the 962 checks of each session is then within 2.4 ps
  at SS and 1.8 ps at FF. The tile keeps one view of both modes: its flat-against-views check below is within 2.2 ps.
- Hierarchy timing, with the flat session's port budgets counted from the views session's register (c9ef50c):
  every tile port within 2.2 ps at SS and 1.1 ps at FF, clk insertion and skew 383.4 / 106.6 ps at SS and
  237.4 / 66.7 ps at FF over every register of the hierarchy, with an empty pending list. On engine-route-10 the
  same check read the ports within 2.7 ps at SS once the references agreed.
- Tile targets 191.9/42.4 ps, tile latency 6 cycles on the routed netlists, scan shift through 8 chains
  (45,881 flops), four-state reset (11 ports), the flow checks of both levels (top setup +19.3 ps and hold
  +47.1 ps in the flow check's single-corner session, tile +12.7 and +32.2 ps; top utilization 61.8%) and the
  floorplan checks: all pass.
