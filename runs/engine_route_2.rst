Top route 2: the SRAMs on the register tree, abutted links wired, tile derates and reset fixes
==============================================================================================

Three routed tops (runs engine-route-3 to 5 in ``runs.csv``), each a whole flow from synthesis at four threads, judged
by the flow's reports and by ``make hierarchy-timing``, which times the routed top and eight routed tiles flat against
the top on the tile's views.

Clock tree (engine-route-3, 3d84fb4)
------------------------------------

Flat timing of engine-route-2 put the clock's skew over the hierarchy at 147.8 ps at SS, against the plan's 120 ps. Its
ends were two SRAM clock pins: ``u_gradient_ram.u_row_ram_6/clk`` early at 267.1 ps and
``u_accumulate.g_bank[3].u_bank.u_regfile/rclk`` late at 414.9 ps. The registers of the top and the tiles alone spanned
101 ps. The SRAMs hung on buffers of their own, each driven by the parent of the nearest register's leaf buffer, and
arrived wherever that parent net and the buffer's wire to the SRAM's pin column put them.

The tree builder of the layout tool balances the SRAMs' clock pins with the registers when it sees them, since their
views give no insertion delay. The clock tree stage no longer takes them off. At the tree, the SRAM pins arrived at 398
to 421 ps against 395 to 423 ps for the top's registers; routed, at 324 to 367 ps against 345 to 379 ps.

Abutted links (engine-route-4)
------------------------------

Sign-off's parasitics check failed on the 140 shift and scan links between neighbouring tiles, whose pins touch and
carry no wire. After detailed routing, each net of two block pins that touch now gets a wire from one pin's centre to
the other's, inside the two pin shapes. ``signoff run --only parasitics`` then passed at SS, TT and FF.

Tile derates (engine-route-4, e497d4c)
--------------------------------------

The first hierarchy sessions found the tile's outputs 15.6 ps better on the views than flat at SS (18.9 ps at most):
the layout tool writes the timing model without the flow's derates, so the view's clock to ``ps_data`` read 304.5 ps
against 319 ps flat. The top now derates the tile instances like every other cell. On engine-route-4 every tile port
was within 6.7 ps of flat at SS and 5.3 ps at FF.

Reset (engine-route-5, a7e8d2a)
-------------------------------

The four-state reset simulation found ``m_axis_tlast``, ``s_axil_bresp`` and ``s_axil_rresp`` unknown after reset, in
the RTL and in the routed netlist. The two responses now reset to OKAY and the last flag is qualified by its valid. This
is the last RTL change: the RTL is frozen at a7e8d2a.

Figures of engine-route-5
-------------------------

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
flow report, setup / hold              +8.9 ps / +5.1 ps (both corners at once)
global route overflow                  2 tracks on 2 gcell edges
router violations                      0
utilization (cells, taps, macros)      63.5% of 102,240 um2
flat setup, SS func                    +0.8 ps
flat hold, SS / FF                     +25.6 ps / +9.0 ps
tile port checks within 10 ps of flat  5,346 of 5,362 at SS, 5,358 at FF
clk insertion / skew, SS               364.4 ps / 108.8 ps
clk insertion / skew, FF               225.9 ps / 59.9 ps
axil_clk insertion / skew, SS          97.3 ps / 20.9 ps
scan chains                            8, 37,450 scan flops, shifted clean
=====================================  =========================================

Insertion is the latest late arrival and skew the latest late less the earliest early, both derated, over every
register of the top and the tiles and every SRAM clock pin. The nominal spread of clk at SS, midway between early and
late, is about 60 ps.

The 16 port checks over 10 ps at SS (4 at FF) lie on the paths between the top's scan pins and the ends of the tile row
(``u_tile_7/scan_in``, ``u_tile_0/scan_out``), up to 13.8 ps apart. Their budgets count from the register whose clock
arrival lies nearest the mean: flat timing takes the tiles' registers into that mean and picks
``u_tile_5/g_channel[3].active[20]`` (342.9 ps late at SS), the top on views picks
``u_feeder.g_operand[4].operand[69]`` (330.6 ps). The difference lies in the constraint's reference, not in the tile's
view, and stands open on the pending list.
