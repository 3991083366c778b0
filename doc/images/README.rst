Layout pictures
===============

Four pictures show both levels as placed and as routed. ``make pictures`` makes them from the DEFs of the build folder
(``make picture`` is the same target). It reads each level's ``place.def`` and ``final.def`` and the LEF views where
they stand, so no layout is rebuilt for it. The rules are in ``flow/pictures.mk``, and every PNG names its generator
and its DEF in a ``Comment`` text chunk.

========================  ===========================  ===============================================================
Picture                   Made from                    Steps
========================  ===========================  ===============================================================
``engine_placement.png``  ``wgrad_engine/place.def``   ``flow/common/picture.py placement --level engine``
``engine_layout.png``     ``wgrad_engine/final.def``   ``flow/common/picture.tcl`` in OpenROAD, then
                                                       ``flow/common/picture.py palette``
``tile_placement.png``    ``wgrad_tile/place.def``     ``flow/common/picture.py placement --level tile``
``tile_layout.png``       ``wgrad_tile/final.def``     as for ``engine_layout.png``
========================  ===========================  ===============================================================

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

Current pictures
----------------

The committed pictures come from the layouts at C = 5 that sign-off passed: tile-route-4 and engine-route-9 (see
``runs/engine_signoff_4.rst``). ``make pictures`` took 53 s for all four at four threads.

========================  ============  =======
Picture                   Pixels        Size
========================  ============  =======
``engine_placement.png``  1600 x 976    86 kB
``engine_layout.png``     1594 x 849    209 kB
``tile_placement.png``    793 x 1400    92 kB
``tile_layout.png``       787 x 1259    402 kB
========================  ============  =======
