Spares 1: spare cells in both levels
====================================

Design review F6: a functional fix after tape-out needs spare cells in the base layers, and neither level had any.
The stage ``flow/common/spares.tcl`` runs after detailed placement and before the clock tree at both levels.

Each cluster holds two INVx2, two NAND2x1, two NOR2x1, one AO22x1 and one SDFHx1, and its own TIELOx1 that ties every
input low. The kit has no two-input mux, so the AO22 with a spare inverter on its select stands in for one. A grid over
the core gives each cluster its aim, and the cells go into the nearest free sites of the rows within twelve rows of
it, so that placed cells keep their places. Grid cells over the tiles, macros, halos and channels hold no row and get
no cluster. Names are ``spare_<row>_<column>_<kind><n>``.

=========  =======  ========  ===============  ===========================
Level      Grid     Clusters  Cells, ties in   Share of the level's cells
=========  =======  ========  ===============  ===========================
tile       8 x 4    32        288              0.9% of 33,270 placed
top        10 x 20  85        765              0.9% of 81,834 placed
=========  =======  ========  ===============  ===========================

The gates and tie cells are dont_touch, so repair neither sizes nor removes them. The flops are not: a dont_touch flop
stops the tree builder, so each spare flop's clock pin joins clk and the tree keeps it legal. Its scan input and enable
are tied low, and it is on no chain. The floorplan check and the chain tracer recognise spare flops by their name and
count them apart from the chains (32 a tile and 85 at the top, 341 over the engine in ``make scan-shift``).

Sign-off needed no entry for them. In the whole runs of tile sign-off 3 and top sign-off 4 (``runs/engine_signoff_4.rst``)
the structure, equivalence, clock, timing and routing checks passed with the spares in place; the spare outputs are
open and load nothing.

A trial route of the top without the stage (engine-route-7's layout) failed detailed routing the same way as the one
with it, so the spares did not cause that failure (``runs/engine_route_7.rst``).

Not run: an ECO that uses a spare cell.

Runs at C = 4
-------------

Before the move to C = 5, both levels ran from the placed databases of tile sign-off 2 and top sign-off 3, at four
threads, through the spare stage to fill. That gave 32 clusters in the tile (1.0% of 25,589 placed cells) and 66 at
the top (1.0% of 53,260). No placed cell moved, and the router's last iteration read 0 violations at both levels. The
tile's views were written again before the top ran, so the top's figures carry both changes. A second run of each
level gave the same DEFs, byte for byte.

==================================  ===============  ===============  ===============  ===============
Figure                              tile before      tile spares      top before       top spares
==================================  ===============  ===============  ===============  ===============
flow report, setup / hold           +11.6 / +5.0 ps  +12.6 / +9.6 ps  +6.2 / +11.6 ps  +1.5 / +3.5 ps
sign-off setup, func, SS            +31.0 ps         +23.2 ps         +10.6 ps         +4.6 ps
sign-off hold, FF (both modes)      +5.5 ps          +8.3 ps          +12.1 ps         +2.6 ps
router violations                   0                0                0                0
cell area                           3,326.5 um2      3,333.0 um2      8,791.3 um2      8,793.8 um2
==================================  ===============  ===============  ===============  ===============

The sign-off figures come from ``signoff run --only`` with structure, equiv, rtl, constrained, clocks, slack,
electrical, corners, parasitics, sdc, placement, grid, routing, power, ir, drc, lvs and record, and also crossings and
macros at the top. All of them passed without a new entry. The tile's worst setup path now runs from ``scan_in[0]``
to a product register's SI, which is a port-budget path. The top's worst hold path at FF is still the scan path between
two reduction registers, now 9.5 ps closer to zero.

We also ran the top on the new tile views without its own spare stage. Its clock tree stage read -6.9 ps setup (-0.2 ps
before, -4.3 ps with spares), so most of the top's loss comes with the tile's new views. That run's detailed route
ended with 55 violations, and extraction stopped on them (RCX-0577).

``make tile-check engine-check``, ``tile-equiv engine-equiv`` and ``scan-shift`` passed on these layouts. The
floorplan check's scan check failed without the prefix (``32 scan flops are on no chain``). It also failed, as it
should, on a copy of the tile's DEF that had a spare flop spliced into a chain (``1 spare flops are on a chain``). No
bad case in ``tests/cases`` or make target covers that yet.
