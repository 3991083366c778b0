Top layout of release 1.0: engine-route-10
==========================================

The top was laid out again on the RTL of 770ec1b, whose drain queue takes ``m_axis_tready`` into its read pointer and
valid flags only (design review F7). The tile was not laid out again: its RTL and scripts are unchanged, and its
views, rebuilt from its routed database, equal the committed ones. The aim was a global route without overflow before
detailed routing (F8). Every trial below ran at four threads from the same synthesized netlist (43,706 cells, 578 more
than at 54d7e64, mostly the queue's fourth entry).

Drain path
----------

On engine-route-9 the flow check's single-corner session read -3.8 ps from ``m_axis_tready`` into the drain queue,
and sign-off +4.2 ps. With the new queue the same session reads +33.3 ps on trial A, which kept the old floorplan, and
the port's paths no longer appear among the worst. Trial A's worst path at SS was inside the reduction
(``fraction_8`` to ``rounded``, -2.5 ps).

Congestion
----------

The map of engine-route-9 (``doc/images/engine_congestion_route9.png``, 341 tracks after the repair on global routes)
shows three places: the band along the top of the tile row over tiles 3 to 5, the foot of the gradient banks' pin
columns, and the corner of the activation macros. Tracing the nets through their buffers gave, for the tile band, the
partial-sum buses of all eight tiles into the reduction's input registers, and for the banks the buses of the east
output-gradient macros 4 and 5. The top's standard cells fill only 15% of the area that the tiles and macros leave
(8,584 of about 58,700 um2), but the placer's target density of 0.6 packed the reduction into a block over the row's
center, where those buses converge.

A first trial with bands of low density under every macro (trial B) moved cells down into the tile band and made it
worse. Lowering the target density to 0.4 (trial C) spread the reduction: the first global route then ended with 14
tracks over, against 87. The incremental update of the routes after the repair, which adds some 25,000 buffers, then
left 1,070 tracks, so a new stage (``flow/engine/reroute.tcl``) routes the repaired top anew. Detailed routing starts
from that route.

What is left are single tracks at the lower corners of the activation macros' and gradient banks' pin columns, mostly
nets of the input stream's logic under the activation macros and the buses of output-gradient macros 4 and 5 under
the banks. None of the following removed them:

- bands of 10 or 25% density under the macros during global placement (trials H and I: 37 and 33 tracks);
- M4 held back by 0.5 along the SRAMs' pin columns, with 0.15 or 0.2 elsewhere (trials J and K: 48 and 45);
- a row-free strip of 5 um under every macro (trial P: 31 tracks, but -12 ps of setup at global route);
- routability-driven global placement (trial Q: the same placement as F);
- more rounds or an incremental pass after the new route, or routing without timing weights (36 tracks each).

Adjustments of 0.2 on M2 and M4, which is what the rails and their via stacks take, left 7 tracks (trial L), but
detailed routing then moved between one and three violations for ten minutes and was stopped. The adjustments of
engine-route-9 stayed (M2 0.35, M3 0.1, M4 0.25, M5 0.1, M6 0.15). Every edge that is over its adjusted capacity still
has free tracks. Detailed routing ended clean in every trial but B, J and L.

Hold
----

Trial F (density 0.4 and the new route) read +34.8 ps setup and +0.2 ps hold in the flow's report. Sign-off's timing
(``--only slack,electrical``) read +35.9 ps setup at SS and -0.2 ps hold at FF in both modes on one scan hop in the
reduction, ``g_channel[1] ... sum_1[221]`` to ``g_channel[4] ... aligned_3[95]``, two neighbouring flops clocked 30 ps
apart. The hop had 20 ps at global route and lost it once the clock wires were extracted. An ECO stage with the flow's
hold margin of 20 ps put 3,888 hold buffers into the routed trial and took its setup to +6.0 ps, so the margin of the
repair was raised to 30 ps instead (trial R, then engine-route-10).

Trials
------

Overflow is in tracks over the adjusted capacity: after the first global route, and before detailed routing. Slack is
the finish stage's two-corner report (setup at SS, hold at FF).

=====  ==================================================  ========  ==========  ==========  =========  =======
Trial  Change against engine-route-9                       first GR  before DR   violations  setup ps   hold ps
=====  ==================================================  ========  ==========  ==========  =========  =======
A      new drain queue only                                87        78          0           -2.5       9.8
B      A, bands of 40% density under the macros            113       182         3           33.5       9.4
C      A, density 0.4                                      14        1,070       0           33.9       -0.9
E      A, density 0.3                                      19        41          0           25.6       -1.4
F      C, new global route after the repair                14        36          0           34.8       0.2
G      E, new global route after the repair                19        40          0           27.0       -2.7
H      F, bands of 25% under the macros                    13        37          0           12.4       9.2
I      F, bands of 10% under the macros                    10        33          0           31.3       6.2
J      F, M4 0.2, 0.5 along the SRAM pin columns           9         48          3           40.9       -0.2
K      F, M4 0.15, 0.5 along the SRAM pin columns          7         45          0           41.6       0.3
L      F, M2 0.2 and M4 0.2                                3         7           1 to 3      stopped    \-
P      F, rows cut 5 um under the macros                   20        31          0           \-         \-
R      F, hold margin 30 ps                                24        51          0           41.0       12.2
=====  ==================================================  ========  ==========  ==========  =========  =======

In trials B and J detailed routing stopped with 3 violations (``DRT-9910``). Trials S (hold margin 40:
59 tracks, +24.6 ps setup, +21.4 ps hold) and P were not taken further.

engine-route-10
---------------

engine-route-10 is trial R's configuration built in the main build folder from the committed scripts.
