Weight-gradient engine: integration
===================================

The weight-gradient engine (``wgrad_engine``) is handed to the NPU as a hard block, one instance per cluster. Each
instance has its own clocks, resets, streams, register port and scan chains, and the two share nothing. Inside, eight
instances of the tile macro (``wgrad_tile``) stand in a row along the south edge. The 16 SRAM macros of the buffers and
gradient banks, the reduction, the sequencer and the register file fill the rest. The tile is handed with the engine as
the macro that the engine holds, for flat timing and for any rebuild of the engine.

Every figure below that depends on C or on a layout is taken at C = 5 and names its run. The runs are recorded in
``runs/``. Release 1.3 lays both levels out anew under the transition limits, with the sequencer's new shadow loads
and the reset bypass cells. Its release build and sign-off runs (tile sign-off 9, top sign-off 9) are in
``runs/release_1_3.rst``. A figure that names a run of an earlier release says so and is given for comparison. Ports and registers are defined in Weight-gradient engine: interface, and this note does not repeat their
fields where a reference serves.

Outline and pins
----------------

The engine is 499.824 x 248.4 um (124,156 um2) from release 1.2 on, 6.48 um less tall than the 499.824 x 254.88 um of releases 1.0 and 1.1: power recovery 1 took about 2,000 um2 of cells out of the top, and its core now has 912 rows in place of 936. The width, the tile row and every pin's x are unchanged; the north pins moved down with the north edge. Signals are routed on M2 to M7, and M8 and M9 carry the supply
mesh. The LEF abstract obstructs M1 to M9 over the whole outline, because no run has checked parent routing over it.

All 517 signal pins are on the north edge on M5, at a pitch of 0.144 um, each 0.024 um wide and 0.084 um deep. The
table gives the x of each pin centre from the west edge of the die. A bus runs from bit 0 at the west end, one pitch a
bit.

=================================  ======  ==================  ===================================
Pins                               Dir     x (um)              Group
=================================  ======  ==================  ===================================
s_axis_tdata[255:0]                in      229.476 to 266.196  input stream
s_axis_tvalid, s_axis_tlast        in      266.340, 266.484
s_axis_tready                      out     266.628
scan_in[7:0]                       in      266.772 to 267.780  test
scan_en, test_mode                 in      267.924, 268.068
rst_n                              in      268.212             clocks and resets
clk                                in      268.356
axil_clk                           in      268.500
axil_rst_n                         in      268.644
scan_out[7:0]                      out     268.788 to 269.796  test
irq                                out     269.940             register port
s_axil_awaddr[7:0]                 in      270.084 to 271.092
s_axil_awprot[2:0]                 in      271.236 to 271.524
s_axil_awvalid, s_axil_awready     in/out  271.668, 271.812
s_axil_wdata[31:0]                 in      271.956 to 276.420
s_axil_wstrb[3:0]                  in      276.564 to 276.996
s_axil_wvalid, s_axil_wready       in/out  277.140, 277.284
s_axil_bresp[1:0]                  out     277.428 to 277.572
s_axil_bvalid, s_axil_bready       out/in  277.716, 277.860
s_axil_araddr[7:0]                 in      278.004 to 279.012
s_axil_arprot[2:0]                 in      279.156 to 279.444
s_axil_arvalid, s_axil_arready     in/out  279.588, 279.732
s_axil_rdata[31:0]                 out     279.876 to 284.340
s_axil_rresp[1:0]                  out     284.484 to 284.628
s_axil_rvalid, s_axil_rready       out/in  284.772, 284.916
m_axis_tready                      in      285.060             gradient stream
m_axis_tvalid, m_axis_tlast        out     285.204, 285.348
m_axis_tdata[127:0]                out     285.492 to 303.780
=================================  ======  ==================  ===================================

The pins stand in the gap between the activation macros and the gradient banks and span about 74 um of the north
edge. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs with a 4 fF load. The parent should
therefore buffer every port close to the pin.

Supply
~~~~~~

VDD and VSS are pins on M9 straps that run north to south over the whole die, 1.6 um wide, from y = 1.071 um to
247.88 um (VDD) and 247.329 um (VSS).

=====  =======  =================================================
Net    Straps   x of strap centres (um)
=====  =======  =================================================
VDD    46       12.48 + 10.8n, n = 0 to 45 (last at 498.48)
VSS    46       7.08 + 10.8n, n = 0 to 45 (last at 493.08)
=====  =======  =================================================

Below the pins the engine has its own grid: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um, and an M8
and M9 mesh at 10.8 um. The tiles' M6 supply pins meet the M7 straps that cross the row, and close M5 straps over each
SRAM take its M4 rails up. The parent's grid must land on every M9 strap from the layer above. The engine's IR analysis
feeds each net at its M9 pins and assumes that every strap is held at the supply. The parent's own drop down to the
straps is not part of its figures.

Clocks
------

=========  =======  ========  ======================================  ========================================
Clock      Period   In shift  Mean arrival at registers               Insertion and skew over the hierarchy
=========  =======  ========  ======================================  ========================================
clk        900 ps   5 ns      349.0 ps SS, 214.2 ps FF                389.1 / 107.2 ps SS, 241.6 / 60.8 ps FF
axil_clk   1800 ps  5 ns      78.8 ps SS, 46.3 ps FF                  99.5 / 38.5 ps SS, 58.6 / 23.1 ps FF
=========  =======  ========  ======================================  ========================================

Mean arrivals are those of the clk and axil_clk port registers in top sign-off 9 (port skew check). Insertion and
skew over every register of the top and the tiles and every SRAM clock pin are from ``make hierarchy-timing`` in the
release build of 1.3, for axil_clk over the top's 204 registers. In release 1.2 the mean arrivals were 374.1 and
80.6 ps at SS; the port budgets count from the mean arrival of the release at hand.

axil_clk runs at 555 MHz and is divided by two from clk outside the engine. The engine treats the two clocks as
unrelated. Every crossing ends in a two-flop synchronizer or is data held for a handshake that waits for one. The
constraints bound the crossings as follows and use no clock groups:

================================  ======================================  =================
Path                              Setup bound                             Hold
================================  ======================================  =================
clk to axil_clk                   900 ps, clock latency ignored           not checked
axil_clk to clk                   900 ps, clock latency ignored           not checked
rst_n port to its endpoints       900 ps                                  not checked
axil_rst_n port to its endpoints  1800 ps                                 not checked
================================  ======================================  =================

The constraints create both clocks with a 50% duty cycle and give them 27 ps of setup uncertainty and 8 ps of hold
uncertainty. The parent must:

- keep clk at 900 ps or longer and axil_clk at 1800 ps or longer in functional mode,
- deliver both clocks at a 50% duty cycle, with jitter within the uncertainty above,
- clock its registers on the stream and register ports near the engine's mean arrival, since the port budgets count
  from it,
- run both clocks at 200 MHz in shift mode, which means bypassing the divider for axil_clk.

The parent need not align the phases of the two clocks or guarantee an edge relation from the divider. Other periods
at or above these are allowed, with axil_clk's period from half to four times clk's, and other duty cycles were not
analysed.

Resets
------

Each clock has its own active-low reset. A reset is asserted asynchronously at any phase of either clock and released
through a two-flop synchronizer, and its domain leaves reset on the second edge of its clock after the pin rises. Each
reset is also synchronized into the other domain, where it clears that domain's half of every crossing. The tiles take
a synchronous copy of the core reset one clk cycle later.

Each reset must stay asserted for at least 3 axil_clk periods and at least 6 clk periods, so that both synchronizers
see it (Weight-gradient engine: interface, Both resets). Both clocks must run during that time, because every flop
behind the synchronizers has a synchronous reset or none. The first access may come in the first cycle after the
released domain leaves reset.

================  ===============================================================================================
Reset             What it clears
================  ===============================================================================================
rst_n             aborts the job and the drain, empties both stream pipelines, holds ``s_axis_tready`` and
                  ``m_axis_tvalid`` low. The register file keeps its values, shows CORE_RESET and refuses START. The
                  buffers and banks keep their contents, which the next job overwrites.
axil_rst_n        returns the registers to their reset values and holds every AXI4-Lite ready and valid low. A
                  running job continues and drains, but its DONE is lost with the register reset.
================  ===============================================================================================

Every ready and valid output is gated by the asynchronously asserted reset of its domain and falls within one cycle.
A transfer at the first clock edge after the reset arrives may still take place, so the stream source and sink are
reset with ``rst_n`` and the AXI4-Lite master with ``axil_rst_n``. No port accepts a transfer while the logic behind
it is in reset. In shift mode ``test_mode`` bypasses the synchronizers and both resets stay released.

Streams
-------

Both streams follow the AXI4-Stream handshake. A job is configured and started over the register port, and the input
stream is accepted only while a job runs. The beat order of a job is given in Weight-gradient engine: specification,
Streams. In short, for each strip and each pass the source sends the activation row of the pass (4C beats), then the
output-gradient rows that the pass brings in (5 beats per output channel). The first pass of a strip brings rows 0 and
1, and the last brings none. A job is S·H·(4C + 5K) beats and must end with ``s_axis_tlast`` on its last beat.

A pass takes 9K cycles. The input stream writes output-gradient beats through a two-entry queue around the buffer
reads and takes rows at most one pass ahead of their first use. The engine therefore keeps its full rate of 64·C MACs
a cycle (320 at C = 5) only if the source offers at least

.. code-block:: text

   beats per cycle = (5K + 4C) / 9K

over every stretch of 9K cycles from the first beat of a job on, not only on average. A source that has at least
5K + 4C beats ready in every stretch of 9K - 3 cycles, counting each from the cycle in which it is ready also while
``s_axis_tready`` holds an earlier beat back, never makes a pass wait. The need is highest at K = 8, with 0.83 beats
a cycle at C = 5. Weight-gradient engine: interface, Input stream rate gives the rate at every K and C
and the source patterns that the bench's rate runs passed. A slower source stretches the passes and the results stay
exact, but throughput falls and ACTIVE exceeds TAPS. We recommend a source that offers a beat in every cycle that it
can and lets ``s_axis_tready`` pace it.

After the last pass the engine drains C·ceil(9K/4) beats of four FP32 values, channel by channel, in entry order, with
entries beyond 9K sent as zero and ``m_axis_tlast`` on the last beat. The drain follows ``m_axis_tready``, holds an
offered beat until it is taken, and stalls without effect on the results. At K = 22 and C = 5 it is 250 beats. The
gradient stream's outputs come from registers, and no output depends on ``m_axis_tready`` in the same cycle. While
``m_axis_tready`` is held at 1 the drain offers a beat in every cycle (Weight-gradient engine: interface, Top level
ports).

Registers and job control
-------------------------

The register file is on axil_clk. Addresses are byte addresses of 32-bit registers.

=======  ==========  ======  ==========================================================================
Address  Name        Access  Use
=======  ==========  ======  ==========================================================================
0x00     ID          RO      0x57470100
0x04     CAPS        RO      C, lanes, smallest and largest K (0x002C8405 at C = 5)
0x08     CTRL        WO      bit 0 START
0x0C     STATUS      RO/W1C  BUSY, DONE (W1C), TLAST_ERR (W1C), CORE_RESET, DRAINING
0x10     IRQ_ENABLE  RW      bit 0 enables ``irq`` on DONE, bit 1 on TLAST_ERR, reset 0
0x14     K           RW      output channels, 8 to 22, reset 8
0x18     ROWS        RW      rows per strip H, reset 1
0x1C     STRIPS      RW      strips S, reset 1
0x20     TAPS        RO      taps of the last finished job, 9·K·S·H
0x24     ACTIVE      RO      cycles from the last job's first tap to its last
=======  ==========  ======  ==========================================================================

Field positions are in Weight-gradient engine: interface, Registers. A job is run as follows:

1. Write K, ROWS and STRIPS, and IRQ_ENABLE if an interrupt is wanted.
2. Write 1 to CTRL.START. An OKAY response means that the start was accepted. BUSY is set and the settings are copied
   into command registers that the core takes with the start.
3. Send the job's beats on the input stream and take the drain on the gradient stream.
4. When the drain has ended, DONE is set, BUSY is cleared and TAPS and ACTIVE are copied.
5. Check TLAST_ERR, which is set when ``s_axis_tlast`` disagrees with the beat count. The data is used as counted.

``irq`` is the level (DONE AND IRQ_ENABLE[0]) OR (TLAST_ERR AND IRQ_ENABLE[1]). It stays high until the enabled
status bits are cleared by writing 1 to them, their enables are cleared, or ``axil_rst_n`` is asserted, so a framing
fault on the input stream can raise an interrupt without polling. Bit 1 of IRQ_ENABLE is new in release 1.1, made by
ECO 1 as a metal-only change, and is ordinary RTL from release 1.2 on, with the same function. The ID register is
unchanged, so software tells 1.1 and later from 1.0 by writing 0x3 to IRQ_ENABLE and reading it back (1.0 returns
0x1).

ACTIVE equal to TAPS means that no pass waited for the stream. These requests return SLVERR and have no effect:

- START while BUSY, which covers a running job and its drain,
- START while CORE_RESET is shown,
- START with K outside 8 to 22, ROWS = 0 or STRIPS = 0,
- a write of K, ROWS or STRIPS while BUSY,
- a read or write of an address not in the table, where a read returns 0.

A START written as 0 and writes to read-only registers or bits are OKAY without effect. The other cases where requests
meet, resets among them, are listed in Weight-gradient engine: interface, Requests that meet.

Test
----

The engine has full scan with muxed scan flops in eight chains. Chains 0 to 3 run through the tile row. Each enters at
the engine's north pin, crosses to the east end of tile 7, passes from tile to tile by abutment and leaves tile 0 at its
west edge for the north pin. The top's own flops form chains 4 to 7, each on one clock, so no chain crosses a domain.

=====  =========  ==========  ======  ======================================================
Chain  Pins       Clock       Flops   Path
=====  =========  ==========  ======  ======================================================
0      bit 0      clk         8,512   chain 0 of tiles 7 to 0
1      bit 1      clk         8,512   chain 1 of tiles 7 to 0
2      bit 2      clk         8,512   chain 2 of tiles 7 to 0
3      bit 3      clk         8,496   chain 3 of tiles 7 to 0
4      bit 4      clk         3,889   west third of the top's clk flops
5      bit 5      clk         3,889   middle third
6      bit 6      clk         3,887   east third
7      bit 7      axil_clk    200     the register file
=====  =========  ==========  ======  ======================================================

Lengths and inversions are from ``make scan-shift`` on the layouts of release 1.3, which shifted every chain of the
routed netlists clean. In the tile the four chains hold 1,064, 1,064, 1,064 and 1,062 flops. Chain 7 held 199 flops in
release 1.0 and 200 from release 1.1 on, with IRQ_ENABLE[1]. In release 1.3 chains 4, 5 and 6 shift out inverted
(an odd count of inverting scan outputs) and the others do not. The layouts of 1.3 are new, so the order of the flops
in every chain is new, and test patterns of earlier releases do not apply. The eight flops of the reset synchronizers
and the 333 spare flops (32 in each tile and 77 in the top) are on no chain.

In shift mode both clocks run at 200 MHz (5 ns), and ``scan_en`` and ``test_mode`` are 1. ``scan_en`` also drives
the clock gates' test enable. In functional mode both are 0, and they must hold still and change only between modes.
Shift mode is signed off at SS, TT and FF in top sign-off 9, with the slack given under Timing at the boundary. A
capture mode with ``test_mode`` at 1 and ``scan_en`` at 0 is not a timed mode, and no test patterns or fault coverage
have been made.

Spare cells
-----------

Both levels hold spare gates for a fix in the metal layers. They stand in clusters, each placed on the rows near the
centre of one cell of a grid over the level's core. A grid cell over a tile, a macro, a halo or a channel gets no
cluster. Each tile has 32 clusters on a grid of 8 by 4 (rows by columns). The top has 77 on a grid of 10 by 20, in the
part above the tile row, from release 1.2 on (release 1.3 too); the same grid gave 85 on the taller core of releases 1.0 and 1.1. The
count of 85 is open in the pending list (``spares.wgrad_engine.count``): a grid of 10 by 23 gave it on the new core,
but cost the input stream's port paths their setup in hierarchy timing (``runs/power_1.rst``). Every cluster holds:

- two ``INVx2_ASAP7_75t_R``, two ``NAND2x1_ASAP7_75t_R`` and two ``NOR2x1_ASAP7_75t_R``,
- one ``AO22x1_ASAP7_75t_R``, which serves as a two-input mux with a spare inverter on its select, since the kit has
  no mux,
- one ``SDFHx1_ASAP7_75t_R`` scan flop,
- one ``TIELOx1_ASAP7_75t_R``, which ties every input of the cluster low.

A cell is named ``spare_ROW_COLUMN_KINDn`` after the grid cell and its kind (``inv``, ``nand``, ``nor``, ``ao``,
``flop`` or ``tie``), for example ``spare_4_0_nand1`` in the top or ``u_tile_3/spare_0_2_flop0`` in a tile, and the
cluster's tie net is ``spare_ROW_COLUMN_low``. The gates and tie cells are fixed against sizing and removal. The
flops are clocked by clk through its tree and count among the sinks of the insertion and skew figures under Clocks.
They are left off the scan chains, with data, scan input and scan enable tied low and the outputs open.

In release 1.1, ECO 1 used eleven cells of the two clusters nearest to the register file (``runs/eco_1.rst``). In
release 1.2 its function is ordinary RTL, and in the new layouts of releases 1.2 and 1.3 every spare cell of both
levels is unused.

Timing at the boundary
----------------------

Port budgets
~~~~~~~~~~~~

The budgets are the delay allowed outside the engine, from or to the mean clock arrival at its registers. With
minimum delays of 0, the parent must not change an input before the engine's registers are clocked.

=============================================  ==========  ====================  ==========================
Ports                                          Clock       Budget outside        Share of the period
=============================================  ==========  ====================  ==========================
s_axis_*, m_axis_*                             clk         450 ps                50%
s_axil_*, irq                                  axil_clk    990 ps                55%
scan_in[6:0], scan_out[6:0] (functional)       clk         225 ps                25%
scan_in[7], scan_out[7] (functional)           axil_clk    450 ps                25%
scan_in, scan_out (shift)                      own clock   2.5 ns                50% of 5 ns
scan_en, test_mode (flow only)                 both        225 ps and 450 ps     25%
=============================================  ==========  ====================  ==========================

The scan ports carry no function in functional mode and keep a small budget there to cover the long wires from the
north pins to the ends of the tile row. The sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis, and
their budget only sizes the trees that carry them.

The 30 AXI4-Lite inputs that the engine does not read (``s_axil_awprot``, ``s_axil_arprot``, ``s_axil_wdata[31:10]``,
``s_axil_wstrb[3:2]``) carry input delays that end at no register. The sign-off configuration lists them as unread
inputs with a reason, and the flow check accepts them as unconstrained for that reason alone. The parent may tie them
off.

Tile edges
~~~~~~~~~~

Each tile promises a window at its east and west edges, on ``sh_out`` and ``scan_out`` towards its west neighbour and
on ``sh_in`` and ``scan_in`` from its east neighbour. The window counts from the clock at the tile's registers, which
is the same in every instance.

=====================  ==================================================
Edge                   Window
=====================  ==================================================
sh_out, scan_out       change no earlier than 40 ps and no later than 250 ps
sh_in, scan_in         need 200 ps of setup and 20 ps of hold
=====================  ==================================================

The top's tree keeps the clock pins of abutted tiles within 20 ps of each other. Hold between them is then met with
40 - 20 - 20 = 0 ps or more at FF, and setup with 900 - 250 - 200 - 27 - 20 = 403 ps. The tile meets its window and
every other path at +7.4 ps of setup at SS and +14.4 ps of hold at FF in both modes (tile sign-off 9). In the
release build of 1.3 the clock pins of adjacent tiles arrive within 4.0 ps of each other at FF, and all eight within
7.9 ps. The flat hold of the whole hierarchy is +12.2 ps at FF, and on the views the hold checks at ``sh_in`` read
within 0.9 ps of flat timing at FF (``make hierarchy-timing`` in the release build).

What the figures rest on
~~~~~~~~~~~~~~~~~~~~~~~~

================================  ==============================================  ===============================
Figure                            Value                                           Run
================================  ==============================================  ===============================
functional setup, SS / TT / FF    +20.5 / +156.4 / +218.9 ps                      top sign-off 9
hold, both modes, SS / TT / FF    +38.2 / +23.8 / +11.9 ps                        top sign-off 9
shift mode, setup SS / hold FF    +1.85 ns / +11.9 ps                             top sign-off 9
tile ports, views against flat    6,002 checks a session, within 3.6 ps at SS     ``make hierarchy-timing``,
                                  and 1.8 ps at FF                                release build of 1.3
engine ports, view against flat   962 checks a session, within 0.9 ps at SS and   ``make engine-views-check``,
                                  0.7 ps at FF, each mode on its own view         release build of 1.3
flat timing of the hierarchy      setup +8.6 ps at SS, hold +12.2 ps at FF        ``make hierarchy-timing``,
                                                                                  release build of 1.3
tile setup / hold, both modes     +7.4 ps SS / +14.4 ps FF                        tile sign-off 9
cells, tile / top / all levels    28,839 / 44,819 / 275,274 synthesized;          tile sign-off 9, top sign-off 9
                                  32,655 / 62,924 / 324,164 placed
================================  ==============================================  ===============================

Cells are counted as sign-off's size check counts them, buffers and ties aside, and placed as its placement check
counts them, buffers, ties and spares included.

Setup is taken at SS (0.63 V, 100 C). Every cell and net is derated by 5% early and late. The kit gives the three SRAM
macros a typical view only, and their cell delays are derated by 10% instead, and the engine's timing and power are
estimates in that respect. The tile instances are timed on their Liberty views of release 1.3, which are written
without the tile's own derates, and the engine derates them like its own cells.

Power and IR drop
-----------------

Power is taken over the sustained part of the workload run (K = 8, H = 9, S = 2), from the first pass's last input beat
to the first gradient beat (154.35 to 1,347.75 ns of 1,485.45 ns in tile sign-off 9), at the typical corner. Over that
window every tile computes in every cycle.

=========================================  ==========================================  =================
Figure                                     Value                                       Run
=========================================  ==========================================  =================
power of one tile                          16.05 mW                                    tile sign-off 9
power of the engine, eight tiles included  306.6 mW                                    top sign-off 9
power of the top's own cells               47.31 mW                                    top sign-off 9
static IR drop in the tile                 0.34% (2.41 mV)                             tile sign-off 9
static IR drop in the top                  1.70% (11.9 mV)                             top sign-off 9
idle engine, both clocks running, no job   135.65 mW (tile 0.264 mW, top's own 3.70)   ``make idle-power``,
                                                                                       release 1.3 layouts
=========================================  ==========================================  =================

The requirement allows 3% per rail, shared as 1% inside the tile and 2% in the top. The top's analysis counts each tile
at the power of the tile's own sign-off run (16.05 mW, tile sign-off 9) and adds the planned SRAM powers of 3 mW per
256x64, 5 mW per 256x128 and 4 mW per 128x64 macro, which are estimates. Release 1.2 read 306.1 mW for the engine and
1.69% of drop at the top, release 1.1 317.3 mW and 1.59%. Dynamic drop and power at SS and FF were not measured. The idle figure is a project-own run
of sign-off's power check on an idle testbench (``runs/power_1.rst``).

The tile macro
--------------

The tile is 62.208 x 104.22 um (tile-route-4, and unchanged since). It is routed on M2 to M6 and obstructs M1 to M6 over its whole outline.
Tile j is placed at (1.080 + 62.208·j, 1.080) um in the engine, unflipped, tile 0 at the west end.

===================  =====  ========  ======================  ==============================================
Pins                 Dir    Edge      Offset (um)             Note
===================  =====  ========  ======================  ==============================================
op_data[127:0]       in     north M5  x 1.308 to 60.876       lane l's 16 bits over the lane's eighth of the width
op_ctrl[7:0]         in     north M5  x 17.964 to 18.876
rst_n, scan_en       in     north M5  x 18.972, 19.068
ps_data[199:0]       out    north M5  x 19.260 to 44.220      40C bits, interleaved with op_data[91:39]
ps_valid             out    north M5  x 44.316
clk                  in     north M5  x 31.116                centre of the edge
sh_in[15:0]          in     east M4   y 81.180 to 84.060      0.192 um apart
scan_in[3:0]         in     east M4   y 13.836, 39.372,
                                      64.860, 90.396
sh_out[15:0]         out    west M4   same as sh_in
scan_out[3:0]        out    west M4   same as scan_in
===================  =====  ========  ======================  ==============================================

Each east pin has its west twin at the same height, so the pins of abutted tiles touch. The supply pins are M6 straps
across the full width, 0.288 um wide at a pitch of 5.4 um, 19 for each net, with VDD centres at y = 1.977 + 5.4n and
VSS at y = 1.593 + 5.4n. The north ports have a budget of 585 ps outside the tile (65%), and the tile captures its
operands at the pins and launches its partial sums from flops at the pins. A partial sum leaves 6 cycles after its
operands arrive, in every instance (``make tile-latency`` on the RTL and ``make tile-latency-netlist`` on the routed
netlist of tile-route-4, and of release 1.3 in its release build). The tile's clock tree is 191.3 ps with 43.3 ps of
skew at SS (``make tile-targets`` in the release build of 1.3; 204.5 and 51.3 ps in release 1.2), and its registers
see the clock 170.1 ps after the pin on average (tile sign-off 9; 177.6 ps in tile sign-off 8 of release 1.2).

Hand-off views
--------------

``make handoff`` builds both levels and writes every view of both into ``handoff/`` in the build folder, together with
``manifest.csv``, which gives the size and SHA-256 sum of each file. Both GDS files are written without time stamps
and with their cells and layers in a fixed order, so that a second merge of the same layouts gives the same manifest
(``make handoff-repeat`` compares the two).

==================  ================================================  ================================================
View                Tile                                              Engine
==================  ================================================  ================================================
GDS                 ``wgrad_tile.gds``                                ``wgrad_engine.gds``, the SRAMs as empty cells
LEF abstract        ``wgrad_tile.lef``                                ``wgrad_engine.lef``
Liberty SS/TT/FF    ``wgrad_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``,  ``wgrad_engine_func_ss.lib``, ``_func_tt.lib``,
                    one view of both modes                            ``_func_ff.lib``, ``wgrad_engine_shift_ss.lib``,
                                                                      ``_shift_tt.lib``, ``_shift_ff.lib``
netlist             ``wgrad_tile.v``                                  ``wgrad_engine.v``
SPEF                ``wgrad_tile.spef``                               ``wgrad_engine.spef``
SDC                 ``wgrad_tile.sdc``                                ``wgrad_engine_func.sdc``, ``_shift.sdc``
==================  ================================================  ================================================

In release 1.3 every view of both levels is new except the two LEF files, which are byte for byte release 1.2's.
The tile's LEF is also that of releases 1.0 and 1.1, and the engine's is new since 1.2 for its shorter outline (912 rows
for 936), with every pin at its 1.1 x and the north pins moved down with the north edge. The manifest of the release
build is in Weight-gradient engine: release notes, Release 1.3.

The LEF and Liberty views of both levels are also committed in ``views/``. ``make handoff`` ends by comparing them with
the views just built (``make handoff-committed``), and ``make views-update`` copies the built ones there after a new
layout. Sign-off's rebuilt check compares the committed views with the built ones at each level (tile sign-off 9 and
top sign-off 9: the LEF equal, no Liberty entry different).

The tile's SDC is its sign-off mode (``constraints/wgrad_tile_func.sdc``), and the engine's two SDC files are its
sign-off modes, functional and shift. The layout tool writes each after it has read the routed parasitics, with every
port budget tied to a reference register of the level. The tile's holds ``scan_en`` at 0 and gives the budgets of
Tile edges, with minimum input delays of 0 ps on the north inputs and 20 ps on the east inputs. The 10 ps of extra
hold margin that the tile's flow repairs at its inputs stays in the layout and is not handed off. The engine's hold
``scan_en`` and ``test_mode`` by case analysis, and in shift mode both resets. Every file sets a maximum transition of
320 ps on every pin. Unlike the mode files in ``constraints/``, which read a helper of the sign-off command for the
mean clock arrival, they can be read anywhere. The SRAM inputs' limit of 227 ps is in the build's copies of the SRAM
views (``build/sram_views/``, from ``scripts/sram_views.py``), which a parent that times the engine flat must read
in place of the kit's.

Each Liberty view is written in a session of its own corner, without port drivers and without the level's own
derates. The tile's views come from its flow constraints and serve both modes. The engine's come from each sign-off
mode's SDC, one library per mode and corner (``wgrad_engine_func_ss`` and so on, each with the cell
``wgrad_engine``): a parent times functional mode on the ``func`` views and shift mode on the ``shift`` views. One
view of both modes would take the shorter arc of either, and on engine-route-11 the shift-mode hold of
``s_axil_awready`` read 14 ps worse on such a view than flat. A parent that times on the engine's view derates the
instance by 5% early and late like its own cells.
``make engine-views-check`` times every budgeted port of the engine in setup and hold twice, flat on the routed top and
on the engine's view of the mode in a netlist of its own, at SS and FF in both modes. The resets, ``scan_en`` and ``test_mode`` are
left out. All 962 checks of each session agree within 0.9 ps at SS and 0.7 ps at FF (release build of 1.3; 2.4 and
1.8 ps on engine-route-11 of release 1.0). A parent that times the engine flat
uses its netlist and SPEF with the tiles' views, derates the tile instances by 5% like its own cells, and must carry
the engine's crossing and reset bounds.

Open items
----------

In release 1.3 the pending list holds two project rows: the power target (``power.wgrad_engine.std_cells``, 175.74 mW
against at most 167.76 mW) and the top's spare count (``spares.wgrad_engine.count``: 77 clusters where 1.1 had 85; a
grid over the rows' extent gave 88 on trial power-route-6 of release 1.2, which had no whole sign-off run). What
remains weak or was not measured:

- Sign-off's mutant check builds its bench without the bench's internal probes, so it still counts the mutants that
  change nothing at the ports as survivors, one in the tile (tile sign-off 9) and two in the top (top sign-off 9).
  The project's own bench runs catch each of them with an internal probe (run record Mutants 2, ``make bench-bad``).
- Sign-off's DRC samples windows, 36 of the tile's 77 (tile sign-off 9) and 250 of the top's 1,250 (top sign-off 9);
  the router's check of each whole routed level found no violation.
- The input-rate margin of 3 cycles (Streams) rests on the engine bench's rate run and its sweep of nine shapes, not
  on every shape and source pattern.
- The top's electrical ECO stage repairs slew and load 10% inside their limits after routing; on the 1.3 layout it
  found nothing to change.
- Sign-off's LVS traces metal and vias to the cells' pins and extracts no device, because the kit has no LVS deck.
- The kit has no layout for the SRAM macros, so the engine's GDS holds them as empty cells, and their timing and power
  rest on typical-only views with a 10% derate and planned powers. The engine's timing and power are estimates in that
  respect.
- Not measured: the parent's supply drop to the M9 straps, parent routing over the engine, placement of two instances
  and any flip of them, a capture mode and fault coverage.
