Weight-gradient engine: release 1.0
===================================

Release 1.0 is the weight-gradient engine at C = 5: the tile macro ``wgrad_tile`` and the engine ``wgrad_engine``,
which holds eight tiles and 16 SRAM macros, laid out on ASAP7 for 1.11 GHz at SS. Its figures come from one build of
a clean checkout of ad1e43e with an empty build folder, signed off whole at both levels with ``--record``
(tile sign-off 4, top sign-off 5) and then under the release bars (``signoff run --release``: SIGNOFF PASS, 29 checks
at the tile and 31 at the top). The records are
``runs/release_1_0.rst`` and ``runs/engine_route_10.rst``.

Contents
--------

- RTL of both levels, frozen at 770ec1b, with the self-checking testbench, the unit and gate-level benches, the
  reference model and its generated cases.
- Constraints by level and mode (``func``, ``shift``), synthesis and layout scripts of both levels, sign-off
  configurations and the locked limits.
- The hand-off views below, made by ``make handoff``, and the committed LEF and Liberty in ``views/``.
- Weight-gradient engine: specification, interface, integration and design review (``doc/``).

Views
-----

``make handoff`` writes every view of both levels to ``build/handoff/`` with ``manifest.csv`` (size and SHA-256 of
each file). ``make handoff-repeat`` merges both GDS files again and gives an equal manifest.

=============  ==============================  ==============================================
View           Tile                            Top
=============  ==============================  ==============================================
GDS            ``wgrad_tile.gds``              ``wgrad_engine.gds``, SRAMs as empty cells
LEF abstract   ``wgrad_tile.lef``              ``wgrad_engine.lef``
Liberty        ``wgrad_tile_{ss,tt,ff}.lib``   ``wgrad_engine_{ss,tt,ff}.lib``
netlist        ``wgrad_tile.v``                ``wgrad_engine.v``
SPEF           ``wgrad_tile.spef``             ``wgrad_engine.spef``
SDC            ``wgrad_tile.sdc``              ``wgrad_engine_func.sdc``, ``wgrad_engine_shift.sdc``
=============  ==============================  ==============================================

The manifest of the release build:

==========================  ===========  ====================
File                              Bytes  SHA-256, first 16
==========================  ===========  ====================
``wgrad_tile_ss.lib``           993,760  e599042a8550909d
``wgrad_tile_tt.lib``         1,044,339  dcc294d8b812373d
``wgrad_tile_ff.lib``         1,010,985  3713428041ce3805
``wgrad_tile.lef``               63,928  e12d473677b404cf
``wgrad_tile.v``              3,898,621  a25941d753aa8759
``wgrad_tile.gds``           40,292,996  7975690b9a0761a8
``wgrad_tile.spef``          30,426,464  67d39c217814d65f
``wgrad_tile.sdc``              169,758  b2cf05f7ef06dc3a
``wgrad_engine_ss.lib``       1,360,066  fc6cf128369f55e7
``wgrad_engine_tt.lib``       1,374,330  c478d17fd8a3e4bf
``wgrad_engine_ff.lib``       1,372,681  40efab618ec7ce12
``wgrad_engine_func.sdc``       258,905  e82d9d9e24148720
``wgrad_engine_shift.sdc``      259,386  a994f2c1dd2e9eec
``wgrad_engine.lef``             90,762  d8713b4b0b2b0167
``wgrad_engine.v``           10,394,151  5615f4d959bbc3e2
``wgrad_engine.gds``        237,220,276  e2815d0634e60624
``wgrad_engine.spef``       143,363,471  3f42e7a2fd6e01f2
==========================  ===========  ====================

Two other builds gave the same manifest: the main build folder's, from a8e614a, whose layout inputs are the
release's, and the CI run of a clean clone of 6aa26de, in which ``make handoff-repeat`` merged both GDS files again
and gave it once more.

Changes since the last signed-off layouts
-----------------------------------------

The last signed-off layouts were tile-route-4 and engine-route-9 (tile sign-off 3, top sign-off 4).

- Drain queue (design review F7). ``m_axis_tready`` now reaches only the output queue's read pointer, valid flags and
  the drain's status, through a four-entry queue with read and write pointers. The gradient stream's order, beat rate,
  ``tlast`` and the drain's latency are unchanged; no output depends on ``m_axis_tready`` in the same cycle. The
  port's path is still the top's worst at SS, at +45.0 ps in place of +4.2 ps.
- Top layout (F8, engine-route-10). Placement density 0.4 in place of 0.6, a new global route of the repaired top
  before detailed routing, and a hold margin of 30 ps in place of 20. The tile was not laid out again.
- GDS (F9). Both levels' GDS files are written without time stamps and in name order, so that merges repeat. The
  tile's GDS bytes therefore differ from tile sign-off 3's, with the same geometry.
- Checks. New bench runs ``drain_stall`` and a drain-rate check, a bad input of the scan check with a spare flop on a
  chain (F10), a taller-outline bad input made from the routed tile, and the congestion map of the top's global
  route (``make congestion-map``).
- Limits. The specification's outline goals on ``die_area_um2``: at most 6,550 um2 for the tile and 128,400 um2 for
  the top.

Open items
----------

- The hierarchy timing misses its 10 ps bound on 3 of the 6,002 port checks of each SS session: tile 0's
  ``scan_out[0]`` to ``[2]`` into the top's ``scan_out`` ports read 10.0 to 10.7 ps better flat than on the tile's
  views (the views are the pessimistic side, with +132 ps of slack in ``func``). The row stands in ``signoff/pending``
  for the project's check; sign-off does not judge it.
- Global routing of the top ends with 51 tracks over the adjusted capacity before detailed routing, one track each at
  the lower corners of the activation macros' and gradient banks' pin columns, on edges that still have free tracks.
  Detailed routing is clean. Design review F8 stays open in that respect (``runs/engine_route_10.rst``).
- Sign-off's mutant check counts four survivors that change no port, three at the top and one in the tile. The
  bench's internal probes catch each of them in ``make test``, but sign-off builds its bench without them.
- SRAM timing and power rest on the kit's typical-only views, so the top's paths through the SRAMs, its power and
  its IR drop are estimates.
- Sign-off's DRC runs on sampled windows (36 of the tile's 77, 260 of the top's 1,300), and its LVS traces the GDS's
  metal to the cells' pins, since the kit has no LVS deck.
