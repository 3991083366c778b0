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
