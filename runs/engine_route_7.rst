Routes at C = 5: tile-route-4 and engine-route-7 to engine-route-9
===================================================================

Both levels were laid out again at C = 5 with the spare-cell stage, on the RTL of 73d2397 and the scripts of 91670a8,
at four threads.

Tile (tile-route-4)
-------------------

The tile's floorplan sizes its core from the cell area. At C = 5 the 3,524 um2 of synthesized cells gave a core of
60.048 x 102.060 um (53.1 x 90.2 at C = 4, 13% wider). With the 15% growth of C = 4 the routed tile reached 67.5%, so
the growth setting became 18%, measured as 17.4% on the routed tile of C = 4. The routed tile is at 68.9% of its core,
within the floorplan check's one point.

The first route had +9.2 ps of setup and +0.7 ps of hold in the flow's report, and sign-off's timing gave +20.1 ps
setup and only +1.4 ps hold at FF (``op_data[1]`` to ``capture_data[1]``, a port path). The hold margin of the flow's
repair went from 10 to 20 ps, as at the top, since the tile also reads a few picoseconds worse in flat timing of the
hierarchy. Sign-off's timing then gave +19.9 ps setup at SS and +10.9 ps hold at FF.

Top (engine-route-7 to engine-route-9)
--------------------------------------

engine-route-7 reached the end of detailed routing, but the router stopped after one round with 725 violations and
the finish stage refused to extract (``RCX-0577 164 faults of the layout``, nets touching metal of other nets):

::

    [WARNING DRT-9910] 725 violations are left after 1 rounds; this call does not close the route.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

The violations lay in two bands: under the activation macros (x 150 to 210 um, y 200 to 215 um) and under the gradient
banks (x 310 to 350 um), 323 on M2, 185 on M4 and 119 on M6, mostly end-of-line keep-outs and shorts. The picture of
that window shows a dense run of horizontal wires just under the macros' lower edge: the buses of the west macro
group to the center logic, and the macros' pin escapes. Global routing had counted M2 as fully free (0% derated), though
the grid puts a rail on M2 at every row, and it ended with one track of overflow, so nothing warned before detailed
routing. A run of the same layout without the spare-cell stage failed the same way, so the spares were not the cause.

The fix holds back global-routing capacity by layer in the settings (``routing_adjustments``): 0.35 on M2 for the
rails, 0.25 on M4 for the SRAM pins, 0.1 to 0.15 on M3, M5 and M6. The tile keeps none. engine-route-8 then routed
with no violation. Its flow report showed -25.8 ps setup on ``test_mode`` to ``s_axis_tready``: the input and output
budgets leave 225 ps on that path, and hold repair had put a 41 ps buffer on it. test_mode is held by case analysis in
both sign-off modes, so no mode has the path; the flow's SDC now declares it false from test_mode to the outputs, with
that reason. A second trial with stronger adjustments (0.5 on M2, 0.4 on M4) also routed clean, with -6.9 ps on the
same path and more overflow (344 tracks), so the lighter set stayed.

engine-route-9 is the signed-off layout.

==========================  ================  ================  ================
Figure                      engine-route-7    engine-route-8    engine-route-9
==========================  ================  ================  ================
router violations           725               0                 0
global-route overflow       1 track           95 tracks         80 tracks
setup at SS, flow report    +0.1 ps           -25.8 ps          +16.4 ps
hold, flow report           +6.5 ps           +7.7 ps           +5.5 ps
extraction                  refused           passed            passed
==========================  ================  ================  ================

The overflow that remains after the adjustments is counted against the reduced capacity; detailed routing is clean.

On engine-route-9 the flow check's own session, which loads the slow corner alone, reads -3.8 ps on ``m_axis_tready``
to the drain queue, where the finish stage's two-corner session reads +16.4 ps. Sign-off's timing (``--only
slack,electrical``) gave +4.2 ps setup at SS on the same path and +6.5 ps hold at FF, so sign-off passes and no ECO
was run. The flow check fails on the -3.8 ps until a layout gains those picoseconds.

Not run: an ECO stage on engine-route-9, and further global-routing settings.
