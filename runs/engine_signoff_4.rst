Sign-off 4: both levels at C = 5
================================

Design review F1 set C = 5 and F2 added a write queue to the input stream (73d2397, RTL frozen at 54d7e64). Both
levels were laid out again with spare cells (tile-route-4, engine-route-9, ``runs/engine_route_7.rst``) and passed
the whole sign-off, the tile first, since the top reads its views and its power.

Runs
----

==================  ==========================  ============  ==============================================
Run                 Configuration               Result        Time
==================  ==========================  ============  ==============================================
tile sign-off 3     ``wgrad_tile.toml``         SIGNOFF PASS  about 16 minutes at ``-j 8``, ``--record``
top sign-off 4      ``wgrad_engine.toml``       SIGNOFF PASS  about 60 minutes at ``-j 13``, ``--record``
==================  ==========================  ============  ==============================================

The first whole run of the top failed one check and was stopped after it:

::

    FAIL  crossings    7 of 8 items passed, 306 s
            fail unlisted/func: 418 crossings with no [[crossing]] entry: rst_n (asynchronous) to
            u_tlast_crossing.u_acknowledge_sync.q (clk).

At C = 4 the test_mode bypass of the clk reset synchronizer mapped to gates that case analysis cuts. At C = 5
synthesis folds it into a compound gate that keeps the raw rst_n on one input, as it already did for axil_rst_n, so
rst_n now reaches logic past its synchronizer in the timing graph. With test_mode at 0 the gate passes only the
synchronized reset. The crossing entry for that structure now names both resets, with the reason; ``--only
crossings`` then passed, and the second whole run (top sign-off 4) passed every check.

Figures
-------

=====================================  ======================  ======================
Figure                                 tile sign-off 3         top sign-off 4
=====================================  ======================  ======================
setup at SS / TT / FF                  +19.9 / +71.1 / +94.6   +4.2 / +131.2 / +201.4
hold at FF, both modes                 +10.9 ps                +6.5 ps
worst setup path                       ``sh_in`` to gradient   ``m_axis_tready`` to
                                                               the drain queue
cells, buffers and ties aside          28,808                  42,979
die                                    6,483 um2               127,395 um2
power, workload's sustained window     16.63 mW                316.4 mW, tiles included
static IR drop                         0.37%                   1.59% (11.1 mV, VSS)
mutants, all / control logic           30 of 30 / 19 of 20     28 of 30 / 19 of 20
DRC windows run                        36 of 77                260 of 1,300
=====================================  ======================  ======================

Over all levels sign-off counts 273,443 cells, against 220,269 at C = 4 (top sign-off 3). The IR drops of the two
levels add up to 1.96% of the 3% per rail; the top counts each tile at the 16.63 mW of tile sign-off 3.

The worst hold at FF is inside the top, from the feeders' halo register to an operand register's scan input.

Project checks on the same layouts
----------------------------------

=============================  ===============================================================================
Check                          Result
=============================  ===============================================================================
``make hierarchy-timing``      pass: 6,002 tile-port checks a session within 9.0 ps at SS and 7.7 ps at FF; clk
                               insertion / skew 388.7 / 113.0 ps at SS, 235.0 / 59.9 ps at FF; flat hold +5.5 ps
``make engine-views-check``    pass: 962 top-port checks a session within 4.7 ps
``make tile-targets``          pass: insertion / skew 191.9 / 42.4 ps at SS, 0% SLVT
``make tile-latency-netlist``  pass: 6 cycles on the routed tile
``make scan-shift``            pass: 8 chains, 45,747 scan flops, 341 spare flops off the chains
``make reset-four-state``      pass: 11 control outputs known, RTL and routed netlist
``make tile-check``            pass: 68.9% of the tile core, aspect 1.700
``make engine-check``          floorplan pass (61.5%, channels up to 9.976 um); the flow check is open on one
                               pending row, below
=============================  ===============================================================================

The flow check's own timing session, which loads the slow corner alone, reads -3.8 ps of setup on ``m_axis_tready``
into the drain queue, where sign-off reads +4.2 ps. The row ``flow.wgrad_engine.setup`` of the pending list gives
the figure and the cause (``runs/engine_route_7.rst``).

Sign-off's mutant check still counts the survivors of ``runs/mutants_2.rst`` (three at the top, one in the tile): its
bench has no internal probes, while ``make test`` and ``make bench-bad`` catch each of them.

Not run: an ECO on either routed level, other seeds of the DRC windows, and any corner or mode beyond the sign-off's.
