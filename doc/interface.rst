Weight-gradient engine: interface
=================================

This is what the engine shows at its ports and registers. Formats of the data and the order of the streams are given in
Weight-gradient engine: specification, sections Streams and Arithmetic. Times are in cycles of the named clock.

Top level ports
---------------

All ports are on the north edge. ``wgrad_engine`` has no parameters.

======================  =====  =========  ==========================================================================
Port                    Dir    Clock      Description
======================  =====  =========  ==========================================================================
clk                     in     clk        core clock, 900 ps
rst_n                   in     (async)    core reset, active low, at least 3 axil_clk and 6 clk periods
axil_clk                in     axil_clk   register clock, 1800 ps, divided by two from the core clock outside the engine
axil_rst_n              in     (async)    register reset, active low, at least 3 axil_clk and 6 clk periods
s_axis_tdata[255:0]     in     clk        input stream data, 16 BF16 values
s_axis_tvalid           in     clk        input stream valid
s_axis_tlast            in     clk        last beat of the job
s_axis_tready           out    clk        input stream ready
m_axis_tdata[127:0]     out    clk        gradient stream data, 4 FP32 values
m_axis_tvalid           out    clk        gradient stream valid
m_axis_tlast            out    clk        last beat of the drain
m_axis_tready           in     clk        gradient stream ready
s_axil_awaddr[7:0]      in     axil_clk   write address (byte address)
s_axil_awprot[2:0]      in     axil_clk   ignored
s_axil_awvalid          in     axil_clk
s_axil_awready          out    axil_clk
s_axil_wdata[31:0]      in     axil_clk
s_axil_wstrb[3:0]       in     axil_clk   byte enables, honoured on read-write registers
s_axil_wvalid           in     axil_clk
s_axil_wready           out    axil_clk
s_axil_bresp[1:0]       out    axil_clk   OKAY (0) or SLVERR (2)
s_axil_bvalid           out    axil_clk
s_axil_bready           in     axil_clk
s_axil_araddr[7:0]      in     axil_clk   read address (byte address)
s_axil_arprot[2:0]      in     axil_clk   ignored
s_axil_arvalid          in     axil_clk
s_axil_arready          out    axil_clk
s_axil_rdata[31:0]      out    axil_clk
s_axil_rresp[1:0]       out    axil_clk   OKAY (0) or SLVERR (2)
s_axil_rvalid           out    axil_clk
s_axil_rready           in     axil_clk
irq                     out    axil_clk   level, (DONE AND IRQ_ENABLE[0]) OR (TLAST_ERR AND IRQ_ENABLE[1])
scan_en                 in     (static)   scan shift enable, 0 in functional mode
test_mode               in     (static)   bypasses the reset synchronizers, 0 in functional mode
scan_in[7:0]            in     (shift)    chain inputs, chains 0 to 3 through the tile row
scan_out[7:0]           out    (shift)    chain outputs
======================  =====  =========  ==========================================================================

Both streams follow the AXI4-Stream handshake: a beat is transferred in a cycle in which valid and ready are both 1. The
engine never withdraws ``m_axis_tvalid`` or changes the beat before it is taken, and its ``s_axis_tready`` does not depend
on ``s_axis_tvalid``.

The gradient stream's outputs come from registers, and no output depends on ``m_axis_tready`` in the same cycle. A
four-beat queue holds the drain's beats, so a beat taken in one cycle is followed by the next one in the following
cycle, and while ``m_axis_tready`` is held at 1 the drain offers a beat in every cycle from its first beat to its last.

Input stream rate
-----------------

A pass takes 9K cycles and uses 4C activation beats and 5K output-gradient beats, so passes follow each other without
idle cycles only if the source sustains (5K + 4C) / 9K beats a cycle. The need is highest at the smallest K:

=====  =====  =====  =====  =====
K      C = 2  C = 3  C = 4  C = 5
=====  =====  =====  =====  =====
8      0.667  0.722  0.778  0.833
11     0.636  0.677  0.717  0.758
16     0.611  0.639  0.667  0.694
22     0.596  0.616  0.636  0.657
=====  =====  =====  =====  =====

The engine takes output-gradient rows at most one pass ahead of their first use, so the rate must hold over every
stretch of 9K cycles from the first beat of a job on, not only on average. A row counts a cycle after its last beat, so
at the exact rate a pass may wait up to 7 cycles at two rows a strip, and a cycle or two otherwise. A source that has at
least 5K + 4C beats ready in every stretch of 9K - 3 cycles, counting each from the cycle in which it is ready also
while ``s_axis_tready`` holds an earlier beat back, never makes a pass wait. The bench's ``rate`` runs (K = 8, 40 passes
over two strips) see no idle cycle at C = 2 to 5 with the source idle one cycle in N, for N = 8 to 16, and with 5%
random gaps, and the engine bench's rate run covers one pause of each allowed length at two rows and two strips (K = 8
and 9), its sweep a pause before every fifth beat at nine shapes (ROWS 1 to 6, K 8 to 16). A slower source stretches the
passes: results stay exact, ACTIVE exceeds TAPS and the MAC rate falls with the source's rate.

Tile ports
----------

``wgrad_tile`` has no parameters. Its width depends on ``CHANNELS`` through ``ps_data``. All signal ports are timed to
``clk``.

=================  =====  =========  ===============================================================================
Port               Dir    Edge       Description
=================  =====  =========  ===============================================================================
clk                in     north      tile clock, at the center of the north edge
rst_n              in     north      synchronous reset, active low, clears the valid pipeline
scan_en            in     north      scan shift enable, also the clock gates' test enable
op_data[127:0]     in     north, M5  lane l takes bits [16l+15:16l]
op_ctrl[7:0]       in     north, M5  operation, see below
ps_data[40C-1:0]   out    north, M5  channel c in bits [40c+39:40c], {E_max[8:0], S[30:0]}
ps_valid           out    north, M5  ps_data holds a tap
sh_in[15:0]        in     east, M4   output gradient entering lane 7 on a shift
sh_out[15:0]       out    west, M4   lane 0's output gradient
scan_in[3:0]       in     east, M4   chain inputs
scan_out[3:0]      out    west, M4   chain outputs
=================  =====  =========  ===============================================================================

``op_ctrl`` fields, acting on the lane registers one cycle after they are sampled:

=======  ========  =====================================================================================
Bits     Name      Action
=======  ========  =====================================================================================
0        valid     the lanes after this update hold a tap, so ps_valid is set 6 cycles after sampling
1        load_dy   every lane l loads op_data bits [16l+15:16l] as its output gradient
2        shift     every lane takes the output gradient of its east neighbour, lane 7 takes sh_in
3        load_act  every lane loads op_data bits [16l+15:16l] into its shadow activation of channel ``chan``
4        swap      every lane copies its shadow activations into its active activations
7:5      chan      channel for load_act, 0 to C - 1
=======  ========  =====================================================================================

``load_dy`` and ``shift`` are never set together, nor ``load_dy`` and ``load_act``. With neither ``load_dy`` nor
``shift`` the output gradients are held. A swap together with ``load_act`` moves the shadow values as they were before the
load. ``sh_out`` and ``scan_out`` change 40 ps after the clock pin at the earliest, and ``sh_in`` and ``scan_in`` need
200 ps of setup and 20 ps of hold at the pin.

Registers
---------

The register file is on axil_clk. Addresses are byte addresses of 32-bit registers. An address whose bits [1:0] are not
0 is not listed. Reads and writes of addresses not listed return SLVERR and read as 0. ``s_axil_wstrb`` applies to
read-write registers and is ignored on CTRL and STATUS. Fields not listed read as 0. ``s_axil_bvalid`` rises at the
axil_clk edge after the one that completes the write's address and data, or after the one that takes the previous
response if that is later. ``s_axil_rvalid`` rises likewise after the edges that take the read's address and the
previous read's data, and not while a write whose address and data have been taken waits for its response. An accepted
START's job takes input within 16 clk cycles of its response when no job runs.

=======  ==========  ======  ===========================================================================================
Address  Name        Access  Fields
=======  ==========  ======  ===========================================================================================
0x00     ID          RO      0x57470100
0x04     CAPS        RO      [3:0] CHANNELS (C), [11:4] lanes (64), [16:12] smallest K (8), [21:17] largest K (22)
0x08     CTRL        WO      [0] START, write 1 to start a job; reads as 0
0x0C     STATUS      RO/W1C  [0] BUSY, [1] DONE (W1C), [2] TLAST_ERR (W1C), [3] CORE_RESET, [4] DRAINING
0x10     IRQ_ENABLE  RW      [0] DONE, [1] TLAST_ERR, reset 0
0x14     K           RW      [4:0] output channels, reset 8
0x18     ROWS        RW      [9:0] rows per strip H, reset 1
0x1C     STRIPS      RW      [9:0] strips S, reset 1
0x20     TAPS        RO      [31:0] taps of the last finished job, reset 0
0x24     ACTIVE      RO      [31:0] cycles from its first tap to its last tap, inclusive, reset 0
=======  ==========  ======  ===========================================================================================

STATUS fields:

- BUSY is 1 from an accepted START until the job's drain has ended or either reset is asserted. After ``rst_n``, BUSY
  falls one axil_clk cycle after CORE_RESET rises.
- DONE is set within 4 axil_clk cycles of the drain's last beat, and cleared by writing 1.
- TLAST_ERR is set within 4 axil_clk cycles of an input beat whose tlast disagrees with the beat count, and cleared by
  writing 1.
- CORE_RESET is 1 while ``rst_n`` is seen asserted in the register domain, and for the synchronizer's two cycles after.
- DRAINING is 1 from the last pass's last bank write until the drain's last beat is taken, seen through a synchronizer
  that lags by up to 3 axil_clk cycles.

TAPS and ACTIVE are copied when DONE is set and are stable until the next job ends.

``irq`` is the level (DONE AND IRQ_ENABLE[0]) OR (TLAST_ERR AND IRQ_ENABLE[1]), formed from axil_clk registers only.
It is 0 from the first axil_clk edge at which ``axil_rst_n`` is seen asserted. After a write of IRQ_ENABLE or STATUS
it takes its new value in the cycle in which the write's response is first offered (``s_axil_bvalid`` is 0 for at
least one cycle between responses), so a write of 1 to TLAST_ERR drops ``irq`` unless DONE is also set and enabled.
Both enable bits are written under ``s_axil_wstrb[0]``, also while BUSY, so a write of 0xFFFFFFFF reads back 0x3.
``rst_n`` alone changes none of IRQ_ENABLE, DONE and TLAST_ERR.

Bit 1 of IRQ_ENABLE and the TLAST_ERR term of ``irq`` are new in release 1.1, whose ID is still 0x57470100. Software
tells the releases apart by writing 0x3 to IRQ_ENABLE and reading it back: release 1.0 returns 0x1.

Requests that meet
------------------

=====================================================  ========================================================================
Case                                                   Outcome
=====================================================  ========================================================================
START while BUSY (job running or draining)             SLVERR, no effect
START while CORE_RESET                                 SLVERR, no effect
START with K outside 8..22, ROWS = 0 or STRIPS = 0      SLVERR, no effect
write of K, ROWS or STRIPS while BUSY                  SLVERR, no effect, so the running job's configuration is stable
START written as 0                                     OKAY, no effect
write and read pending in the same cycle               the write is served first, so a read of the same register returns the new value
write of STATUS bits that are 0 or read-only           no effect, OKAY
DONE set in the cycle of a write of 1 to DONE          DONE stays set (the new event wins)
TLAST_ERR set in the cycle of a write of 1 to it       TLAST_ERR stays set (the new event wins), and so does ``irq`` if IRQ_ENABLE[1] is 1
stream write and row read on one buffer macro          the read goes first, the beat waits in the write queue or in the stream
stream write and shadow-load read on the activations   the write goes first, the shadow load waits
s_axis beat while no job runs                          not accepted (tready 0)
beats beyond the job's count                           not accepted until the next job starts
tlast early or missing                                 TLAST_ERR set, data used as counted
m_axis_tready low during the drain                     the drain stalls, the beat is held; passes are not affected
rst_n during any stream transfer                       tready and tvalid fall within one cycle, a transfer at the first clk edge after the reset arrives may still take place, the job is dropped
axil_rst_n during an AXI4-Lite transfer                ready and valid fall within one cycle, a transfer at the first axil_clk edge after the reset arrives may still take place
rst_n after the beat that sets DONE or TLAST_ERR       if within 4 axil_clk cycles of that beat, that event may be lost
rst_n during the start handshake                       the start is dropped in both domains, never delivered later
axil_rst_n during the start handshake                  the start is delivered once, with the settings written before it, or not at all; BUSY is lost with the register reset
START after axil_rst_n during an earlier job           OKAY; the new job starts once the earlier job has drained; the earlier job still takes its input beats and STATUS does not show it, so software that cannot finish it asserts ``rst_n`` before the next START
first cycle after a reset ends                         every port accepts transfers as in any other idle cycle
=====================================================  ========================================================================

Both resets
-----------

After ``rst_n`` or ``axil_rst_n`` is released the first access may come in the first cycle of the released domain. Each
reset lasts at least 3 axil_clk periods and at least 6 clk periods. Either reset may be asserted at any phase of either
clock. Ready and valid fall within one cycle of a reset, and a transfer at the first clock edge after the reset arrives
may still take place, so the stream source and sink are reset with ``rst_n`` and the AXI4-Lite master with
``axil_rst_n``.

