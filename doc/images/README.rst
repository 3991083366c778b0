Layout pictures
===============

Four pictures show both levels as placed and as routed, one shows the nets of ECO 1, and three maps show the overflow
of the top's global route.
``make pictures`` makes the pictures from the DEFs of the build folder (``make picture`` is the same target), and
``make congestion-map`` the current map. ``make pictures`` reads each level's ``place.def`` and ``final.def``, the top's
routed view from its ECO 1 layout, and the LEF views where they stand, so no layout is rebuilt for it. The rules are in ``flow/pictures.mk``, and every PNG names its generator
and its DEF in a ``Comment`` text chunk.

===========================  ===============================  ===============================================================
Picture                      Made from                        Steps
===========================  ===============================  ===============================================================
``engine_placement.png``     ``wgrad_engine/place.def``       ``flow/common/picture.py placement --level engine``
``engine_layout.png``        ``wgrad_engine/final.def``       ``flow/common/picture.tcl`` in OpenROAD, then
                                                              ``flow/common/picture.py palette``
``engine_eco_1.png``         ``wgrad_engine_eco/final.def``   ``eco/eco_1/picture.tcl`` in OpenROAD's GUI off screen, then
                             and ``reports/eco_nets.csv``     ``flow/common/picture.py palette``
``tile_placement.png``       ``wgrad_tile/place.def``         ``flow/common/picture.py placement --level tile``
``tile_layout.png``          ``wgrad_tile/final.def``         as for ``engine_layout.png``
``engine_congestion.png``    ``wgrad_engine/reroute.def``     ``flow/common/picture.py congestion`` (``make congestion-map``),
                             and its congestion report        from ``reports/congestion_rerouted.rpt``
===========================  ===============================  ===============================================================

Placement pictures
------------------

The placement pictures show no wires, no power grid and no tap or fill cells. Macros are drawn at their LEF size, the
SRAMs coloured and labelled by kind and the tiles by instance. Every standard cell is coloured by its unit, which is
found from its instance name:

=================================  ====================================================================================
Unit                               Instances
=================================  ====================================================================================
stream input                       ``u_input_stream``
feeders                            ``u_feeder``
reduction                          ``u_accumulate.g_channel[*].u_channel.u_reduce``
FP32 add and banks                 the rest of ``u_accumulate``
sequencer, registers, crossings    ``u_sequencer``, ``u_registers``, ``u_job_control``, the handshake crossings, the
                                   synchronizers and the registers of the top module itself
channel c (tile)                   ``g_channel[c]``
capture, gradients, output (tile)  every other named cell of the tile: capture, output-gradient shift register, valid
                                   pipeline, output register and their clock gates
buffers, repair and ports          buffers added by the layout flow (``rebuffer``, ``max_length``, ``load_slew``,
                                   ``input``, ``output``, ``wire``, ``hold`` and the clock tree's), drawn grey
=================================  ====================================================================================

Synthesis flattens both levels, so only registers, clock gates and tie cells keep their hierarchical names. The logic
cells are numbered (``_40172_``). A numbered cell takes the unit of most of the named cells that it connects to, weighted
by net size, and the choice spreads one cell further each round until nothing changes. Nets of more than 32 pins and
the clock, scan and clock-gate enable pins are left out, because they join every unit. Buffers pass the choice on but
stay grey. A tie waits for a round in which nothing else is settled. Cells at the border of two units can carry the
colour of their neighbour, and the tile's shared registers, which feed every channel, are the least certain case. The
cells of each unit are counted in the level's ``logs/placement_picture.log``.

Routed pictures
---------------

The routed pictures are OpenROAD's view of the routed DEF with the power and ground nets and the tracks hidden
(``flow/common/picture.tcl``, which ``flow/engine/picture.tcl`` sources for the top's placement report). OpenROAD blends
its layer colours into some hundred thousand shades, so ``picture.py palette`` writes the picture again with 64
colours. On the layouts at C = 4 this took the routed tile from 2.18 MB to 0.39 MB and the routed top from 1.16 MB to 0.19 MB,
with no change that we could see.

Congestion maps
---------------

A congestion map draws each gcell edge that the top's last global route left over its adjusted capacity, as a bar of
about 2 um across, yellow, orange or red for one, two or three and more tracks. Wide bars are horizontal edges and tall
bars vertical ones. The macros and tiles are drawn dimmed, and the legend gives the totals that the report lists. A
line of the report that does not parse stops the script. ``engine_congestion_route9.png`` is the map of engine-route-9,
made by the same script from the report written after the repair on global routes, which that layout's detailed
routing started from. ``engine_congestion_route10.png`` is the map of engine-route-10 (51 tracks), and
``engine_congestion.png`` that of the top of release 1.3, whose reroute stage left two edges at their capacity, each
drawn as one track (the router writes its report only for such edges, and the reroute stage leaves an empty report
where it wrote none).

Current pictures
----------------

The placement and layout pictures and ``engine_congestion.png`` come from the layouts of release 1.3, made in the
main build folder, whose layouts the release build reproduced (``runs/release_1_3.rst``). ``engine_eco_1.png`` comes
from ECO 1's layout of release 1.1, and ``engine_congestion_route10.png`` and ``engine_congestion_route9.png`` from the
earlier layouts that they name.

=================================  ============  =======
Picture                            Pixels        Size
=================================  ============  =======
``engine_placement.png``           1600 x 956    104 kB
``engine_layout.png``              1592 x 827    213 kB
``tile_placement.png``             793 x 1400    94 kB
``tile_layout.png``                787 x 1260    381 kB
``engine_congestion.png``          1600 x 917    21 kB
``engine_congestion_route10.png``  1600 x 937    22 kB
``engine_congestion_route9.png``   1600 x 937    24 kB
=================================  ============  =======

ECO 1 picture
-------------

``engine_eco_1.png`` shows the register file and the two spare clusters that ECO 1 used, from x = 250 to 296 um and
y = 232 to 256 um of the top, with the cells and without power or other signal wires. Every net in the ECO's list of
changed nets is drawn selected, in green, whole: the new nets between the clusters (``spare_9_10`` at the left,
``spare_9_11`` at the right) and the register file, and the older nets that gained a branch, such as the register
reset, which runs down to its other loads.
