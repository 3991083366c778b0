Weight-gradient engine: specification
=====================================

The weight-gradient engine computes the weight gradients of a 3x3 convolution,

.. code-block:: text

   dW[k][c][r][s] = sum over y, x of dY[k][y][x] * X[c][y+r-1][x+s-1]

from BF16 activations X and output gradients dY, and returns FP32 results. It is built on ASAP7 for a 900 ps clock
(1.11 GHz) at the SS corner, 0.63 V and 100 C. Eight identical hardened tiles (``wgrad_tile``) stand in one row under the
top level (``wgrad_engine``), which holds the buffers, the feeders, the cross-tile reduction, the FP32 gradient banks,
the sequencer, the two streams and the AXI4-Lite register file. Every cycle of a pass the engine forms 64·C products,
where C is the number of input channels held in each lane.

Ports and registers are specified in Weight-gradient engine: interface. The review findings of this plan are in Design
review.

Sizing parameter
----------------

C is the package constant ``CHANNELS`` in ``rtl/wgrad_pkg.sv``. The requirements plan it at 4 and accept 2 to 5, and the
RTL accepts the same range. This design builds C = 5, the value whose size comes nearest the requirements' 310,000
placed cells (see Size). It is a package constant, not a module parameter, because the hardened tile is instantiated
with no parameter override. The number of output channels K is a run-time value from 8 to 22.

========================  =========================================================================
Quantity                  Value
========================  =========================================================================
lanes                     64 (8 tiles of 8 lanes), lane p = 8j + l is lane l of tile j, tile 0 at the west end
products per cycle        64·C (320 at C = 5)
cycles per pass           9K
gradient entries          9·K·C per job, at most 990 (K = 22, C = 5)
tile latency              6 cycles from operand pins to partial-sum pins, equal in every instance
========================  =========================================================================

Data flow
---------

Images are processed in strips of 64 columns. A pass handles one activation row y of one strip n. Lane p holds the C
activations X[c][y][64n + p] of that row in its active buffer, and its second (shadow) buffer takes the next pass's row
while the pass runs. The two buffers are swapped at the pass boundary.

For every output channel k the pass needs the output-gradient rows y - 1, y and y + 1, one for each r. A row is sent as 66
values v[0..65] with v[i] = dY[k][row][64n + i - 1], so that it starts one column west of the activation strip (review
finding R1). Values outside the image are zero, and the host supplies them as zeros. A row is loaded into the 64 lanes
(lane p gets v[p]) and then shifted one lane west per cycle, twice. After t shifts lane p holds v[p + t] and forms tap
s = 2 - t. The two values v[64] and v[65] (the east halo) enter the east end of tile 7 in the two shift cycles. A row
outside the image (y - 1 < 0 or y + 1 >= H) is not sent, and the lanes load zeros in its place.

The tap order in a pass is fixed:

.. code-block:: text

   for k in 0 .. K-1:
     for u in 0 .. 2:          load row y + u - 1 of channel k
       for t in 0 .. 2:        entry index i = 9k + 3u + t

so a pass takes exactly 9K cycles and every cycle is a tap. The activation row y meets output-gradient row y + u - 1, so
the entry holds dW[k][c][2 - u][2 - t]. In terms of the gradient's own indices, entry i = 9k + 3(2 - r) + (2 - s), and the
nine entries of each (k, c) run from (r, s) = (2, 2) down to (0, 0). Passes follow each other with no idle cycle when the input
stream keeps up, across strip boundaries too. Passes of a job are numbered a = nH + y, strips outermost.

Each cycle each tile sums its eight products per channel and returns C partial sums. The top aligns the eight tile sums
of each channel, rounds once to FP32 and adds the result into the stored entry (k, c, r, s) by read-modify-write. Every
pass updates every entry, so the first pass of a job writes its rounded sums without reading the banks (R3). The banks
need no clear after reset or between jobs. When the last pass is done, the engine drains the entries on the gradient
stream and reports completion.

Arithmetic
----------

All rounding is round to nearest, ties to even (RNE). Subnormal inputs read as zero everywhere, and results that would
be subnormal are flushed to zero of the same sign.

Products in the tile
~~~~~~~~~~~~~~~~~~~~

A BF16 value has sign s, biased exponent e (8 bits) and fraction f (7 bits). For a lane with output gradient a and
activation b:

- If e_a = 255 or e_b = 255 (infinity or NaN), the product is non-finite.
- Otherwise, if e_a = 0 or e_b = 0, the product is zero: exponent field E_i = 0 and magnitude N_i = 0.
- Otherwise P = (128 + f_a)(128 + f_b) is exact (15 or 16 bits). If P >= 2^15 then N_i = P and E_i = e_a + e_b + 1,
  else N_i = 2P and E_i = e_a + e_b. N_i has its leading one at bit 15, so the product is
  (-1)^(s_a xor s_b) · N_i · 2^(E_i - 269), with E_i from 2 to 509.

Channel sum in the tile
~~~~~~~~~~~~~~~~~~~~~~~

For each channel the tile takes E_max, the largest E_i of its eight lanes (0 when all products are zero). Each product is
aligned to E_max and truncated below 26 fraction bits as a magnitude, A_i = floor(N_i · 2^11 / 2^(E_max - E_i)), which is
zero when the shift is 27 or more. The signed values T_i = ±A_i (28-bit two's complement) are summed exactly into a 31-bit
two's-complement S. The partial sum is the 40-bit word {E_max[8:0], S[30:0]} with value S · 2^(E_max - 280). If any
product of the channel is non-finite, the word is {9'h1FF, 31'h0}, which stands for NaN.

The bound follows from the format: each A_i < 2^27, so the magnitude of S is below 8 · 2^27 = 2^30, and S fits 31 bits with no overflow.

Reduction, rounding and accumulation in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel the top takes the eight tile words (E_j, S_j):

1. If any E_j = 511, the rounded result is the quiet NaN 0x7FC00000.
2. E_top is the largest E_j. Each S_j is aligned by an arithmetic right shift, U_j = S_j >>> (E_top - E_j), which truncates
   toward minus infinity. A shift of 31 or more gives 0 or -1 by the sign.
3. Z = sum of U_j is exact in 34-bit two's complement, with value Z · 2^(E_top - 280).
4. Z is rounded once to FP32 (RNE). Zero gives +0. Otherwise the 24-bit significand is rounded with the exponent range
   taken as unbounded. A result whose biased exponent is then below 1 becomes zero of Z's sign, and one above 254 becomes
   infinity of Z's sign. This is the rounded tile sum R.

The stored entry W is then replaced by R in the first pass of a job, and by the FP32 sum W + R in every later pass. The
FP32 add is IEEE 754 binary32 addition with RNE, with these rules:

- a subnormal W or R reads as zero of its sign, and a subnormal result is flushed to zero of its sign;
- an exact zero sum of operands with opposite signs is +0, and (-0) + (-0) is -0;
- a NaN operand, or infinities of opposite signs, give 0x7FC00000;
- an infinity plus a finite value keeps the infinity, and a finite overflow gives infinity of the result's sign.

The sparse carry-lookahead adder (Low- and Ultra Low-Power Arithmetic Units: Design and Comparison, section 3.4) is the
structure used for the final carry-propagate adders of the tile sum and of the FP32 add. Carries are formed for every
fourth bit and each 4-bit group selects between two precomputed conditional sums.

Buffers
-------

Output-gradient buffer
~~~~~~~~~~~~~~~~~~~~~~

Eight single-port macros of 256 x 128 bits (``fakeram_256x128``). Macro j holds the eight values of tile j: lane l of
tile j is bits [16l+15:16l] of macro j. Every output channel k has four row slots. The rows of a job are numbered
q = nH + row in stream order, and row q of channel k goes to address 4k + (q mod 4) in all eight macros. Its two halo values
go to address 128 + 4k + (q mod 4) of macro (k mod 8), bits [31:0], with v[64] in bits [15:0]. At K = 22 this uses 88 of
the 128 lower addresses.

A row load reads all eight macros at one address, at most once every three cycles. A halo read uses one macro in a cycle
with no row load. Stream writes use the remaining cycles, two macros a beat (one for a halo beat). Each output-gradient
beat passes from the input register into a write queue of two beats, and the macros are written from the queue alone.
An entry writes in any cycle in which its macros are free, the older one first when both want the same macro, so a beat
can wait through a row load and the halo read after it while the stream goes on at one beat a cycle. The stream stops
only when both entries and the input register are held.

A row counts as received when its last beat is taken from the stream, not when the queue has written it. The next pass
reads that row's last channel 9(K - 1) + 3 cycles after its start at the earliest, and the queue drains within a few
cycles, so the pass need not wait for the write ports. An assertion of the input stream checks that no read meets a queued
beat of its own address.

Three slots of a channel are read in a pass and the fourth takes the next row in stream order, which near a strip boundary
is the next strip's row 0 or 1 (R4). Row q may be written once q < 4 or once passes 0 to q - 3 have all been issued, because
row q - 4 is last read in pass q - 3 at the latest.

Activation buffer
~~~~~~~~~~~~~~~~~

Four single-port macros of 256 x 64 bits (``fakeram_256x64``) side by side form one 256-bit word of 16 BF16 values. The
activation row of pass a, channel c, beat b (values 16b to 16b + 15) goes to address 4C(a mod 4) + 4c + b. Four rows are in
flight at most. Row a may be written once passes 0 to a - 4 have all been issued. The shadow buffers of the lanes are loaded
from here in 4C reads, each of which loads one channel into tiles 2b and 2b + 1, and each word is read as soon as it has
been written. Stream writes take precedence over these reads until the next pass's row is complete and the reads left
could no longer finish within the running pass (two reads take three cycles, and two cycles are kept in hand). From
then on the input stream holds its activation beats in the cycles that a read can take, while output-gradient beats
still pass.

Gradient banks
~~~~~~~~~~~~~~

Four two-port register files of 128 x 64 bits (``fakeregfile_128x64``), each with one read and one write port a cycle and
a write mask. The same mapping serves every C from 2 to 5 (R2):

- Entry i of channel c is word w = floor(i / 2), half i mod 2 (half 0 is bits [31:0]).
- Word w of channel c is in bank (c + w) mod 4, row 25c + floor(w / 4). At most 125 rows are used.
- A word is read once and written once per pass, as a whole, in the two cycles of its pair of entries. At C = 5 channels 0
  and 4 share a bank in every pair, so channel 4 reads and writes one cycle after channel 0.
- When 9K is odd, entry 9K - 1 of each channel has no partner. It is held in a 32-bit accumulator register of its channel
  beside the banks, never in a bank, and joins the drain.

The same entry comes back once per pass, 9K >= 72 cycles later. The pipeline from a bank read to its write-back is shorter
than 24 cycles, so a word is never read while its write-back is pending and no forwarding is needed. The testbench asserts
this.

Streams
-------

Input stream
~~~~~~~~~~~~

The input stream carries 256-bit beats of 16 BF16 values, value m in bits [16m+15:16m]. Beats are accepted only while a job
runs, in this order:

.. code-block:: text

   for n in 0 .. S-1:                      strips
     for y in 0 .. H-1:                    passes
       activation row (n, y):  for c in 0 .. C-1: 4 beats, values 16b .. 16b+15 of the strip
       if y = 0:       output-gradient row (n, 0) of every k, then row (n, 1) of every k if H > 1
       if y > 0:       output-gradient row (n, y+1) of every k, if y + 1 < H

An output-gradient row of one channel k is 5 beats: beats 0 to 3 carry v[16b] to v[16b+15], beat 4 carries v[64] and
v[65] in bits [31:0] and its other bits are ignored. A job takes S·H·(4C + 5K) beats, at most 0.83 a cycle (K = 8, C = 5).

``s_axis_tlast`` is expected on the last beat of the job and nowhere else. The engine counts beats from the job's
configuration and does not frame by tlast. A tlast on another beat, or none on the last beat, sets the sticky flag
``TLAST_ERR`` in ``STATUS``, and the data is used as counted.

Gradient stream
~~~~~~~~~~~~~~~

After the last pass the engine drains the entries as 128-bit beats of four FP32 values, value m in bits [32m+31:32m]:

.. code-block:: text

   for c in 0 .. C-1:
     for j in 0 .. ceil(9K/4) - 1:         entries 4j .. 4j+3 of channel c, entry i = 9k + 3(2 - r) + (2 - s)

Entries at or beyond 9K are sent as zero. ``m_axis_tlast`` marks the last beat of the job. The drain takes
C·ceil(9K/4) beats and follows ``m_axis_tready``. Once a beat is offered it is held unchanged until it is taken. While
``m_axis_tready`` is held at 1 the drain offers a beat in every cycle from its first beat to its last.

Sequencer
---------

The sequencer counts strips, rows, output channels, taps and passes. Pass a may start when pass a - 1 has been issued, when
its activation row is in the lanes' shadow buffers, and when the output-gradient rows that it reads have been received for
every k. It issues one tap a cycle, with a row load in every third cycle, the halo values of tile 7 in the two cycles after
each load, and the shadow-buffer loads for pass a + 1 in between. The shadow buffers are swapped in the same cycle as the
first row load of a pass.

A job ends when its last pass has been issued, its results have been written to the banks and the drain has finished. The
sequencer then sets ``DONE``. A performance counter records the number of taps of the job (``TAPS`` = 9·K·S·H) and the
number of cycles from the first tap to the last (``ACTIVE``). When passes follow each other with no idle cycle the two
are equal and the engine performs 64·C MACs a cycle.

Tile
----

The tile has one north operand port, ``op_data[127:0]`` and ``op_ctrl[7:0]``, one north partial-sum port,
``ps_data[40C-1:0]`` and ``ps_valid``, and the shift path ``sh_in`` (east) and ``sh_out`` (west). Its pipeline has six
registers:

=====  ===============  ==============================================================================
Stage  Register         Content
=====  ===============  ==============================================================================
1      capture          op_data and op_ctrl, at the north pins
2      lane             output gradient (load, shift or hold), shadow and active activations, tap valid
3      product          C x 8 normalized products with sign, exponent and non-finite flag
4      align            E_max per channel and the eight aligned, signed values
5      sum              31-bit sums (carry-save tree, then the sparse-tree adder)
6      output           ps_data and ps_valid, at the north pins
=====  ===============  ==============================================================================

An op_ctrl word sampled at the end of cycle n acts on the lane registers at the end of cycle n + 1, and its tap appears on
ps_data in cycle n + 6 with ps_valid set. The lane registers of lane l take lane l + 1's output gradient on a shift; lane 7
takes ``sh_in``, and ``sh_out`` is lane 0's register. ``sh_in`` is therefore sampled at the end of cycle n + 1 for a shift
requested in cycle n. The latency is the same in every instance because it is set by registers alone.

Clocks, resets and modes
------------------------

==========  ========  ===============================================  ================================================
Clock       Period    Source                                           Domain
==========  ========  ===============================================  ================================================
clk         900 ps    port ``clk``                                     tiles, buffers, reduction, banks, sequencer, streams
axil_clk    1800 ps   port ``axil_clk``, divided by two outside        AXI4-Lite port and register file
==========  ========  ===============================================  ================================================

The engine does not rely on the phase of axil_clk. Every crossing between the clocks goes through a two-flop synchronizer
and a request/acknowledge handshake, and the constraints bound each one by a maximum delay of one clk period.

Each clock has its own reset, ``rst_n`` for clk and ``axil_rst_n`` for axil_clk, active low. A reset is asserted
asynchronously and released through a reset synchronizer of two flops. All other flops have a synchronous reset or none,
because the scan flops of the kit have no asynchronous reset. Each reset is also synchronized into the other domain, where
it clears that domain's half of every crossing (R5). The ready and valid outputs of every port are gated by the
asynchronously asserted reset of their domain (R6) and fall within one cycle. A transfer at the first clock edge after
the reset arrives may still take place, so the stream source and sink are reset with ``rst_n`` and the AXI4-Lite master
with ``axil_rst_n``. No port accepts a transfer while the logic behind it is in reset.

Each reset must stay asserted for at least 3 axil_clk periods and at least 6 clk periods, so that both synchronizers see
it.

- ``rst_n`` alone aborts any job and drain, empties both streams' pipelines and holds ``s_axis_tready`` and
  ``m_axis_tvalid`` low. The register file keeps its values, shows ``CORE_RESET`` while the reset is seen, clears its half
  of the start handshake and answers a start with SLVERR. The banks and buffers keep their contents, which the next job
  overwrites.
- ``axil_rst_n`` alone returns the registers to their reset values and holds the AXI4-Lite ready and valid outputs low.
  A running job continues and drains, but its completion is not reported, because ``DONE`` belongs to the reset domain.
  The core clears its half of the start handshake, so no start is half-delivered or repeated.

The data that crosses with an event is held, not reset. An accepted START copies K, ROWS and STRIPS into command
registers of the register file, which have no reset and change only with the next accepted START. The core takes the
command with the synchronized request. A register reset may clear the request's flops while the core's synchronizer
still shows it, and the core's gate on that request asserts through an asynchronous path that can lose the race against
a clk edge that closely follows an axil_clk edge, so a start taken at that moment still carries the settings that were
written. The performance counts likewise have no reset in the core and are cleared only by the next start.

Modes are ``func`` and ``shift``. In shift mode both clocks run at 200 MHz (5 ns), ``scan_en`` is 1 and ``test_mode`` is 1.
Clock gates take ``scan_en`` on their test enable, and ``test_mode`` bypasses the reset synchronizers. Sign-off holds
``scan_en`` and ``test_mode`` by case analysis in each mode. The flow's constraints leave both free, so that hold repair sees
the shift paths too (R7).

Scan
----

Full scan with muxed scan flops. Each tile has four chains that run east to west, entering at ``scan_in[3:0]`` on the east
edge and leaving at ``scan_out[3:0]`` on the west edge. In the tile row these chain by abutment, from tile 7 to tile 0, and
form top chains 0 to 3. The top's own flops form chains 4 to 7, one clock domain a chain: chains 4 to 6 on clk and chain 7 on
axil_clk. No chain crosses a clock domain, so no lockup latch is needed. Reset synchronizers are not on a chain.

Floorplan and clocking
----------------------

Tile
~~~~

Logic only, about 1.7 times as tall as wide, at 68% utilization, routed on M1 to M6. Lanes 0 to 7 run west to east so that
the shift path between lanes is short, and the channel sums lie below the lanes. Operands, partial sums and the clock
are on the north edge on M5. The shift path and scan are on the east and west edges on M4, at identical offsets, so that
``sh_out`` of one instance abuts ``sh_in`` of its west neighbour. Power uses M1 and M2 rails and M5 and M6 straps, with
supply pins on M6 across the full width.

Top
~~~

The tile row abuts along the south edge, tile 0 at the west. Above it a band carries the operand and partial-sum buses
(8 x 338 bits at C = 5) from the center to each tile's north pins. The feeders, reduction, FP32 add, banks and sequencer sit
over the center. The eight output-gradient macros stand in two groups of four on either side of the center with their pins
facing it (R0 on the east, MY on the west). The four activation macros and four banks stand beside the logic that reads
them. Channels between macros are at most 10 um. Streams and AXI4-Lite pins are on the north edge over the center. Signals
use M1 to M7, and M8 and M9 carry the power mesh, which reaches the tile's M6 supply pins through via stacks.

Clock trees
~~~~~~~~~~~

The tile tree is at most 380 ps from the tile's clock pin with 60 ps of skew, and we aim at about 250 ps. The top tree is
at most 650 ps from the ``clk`` port with 120 ps of skew over every register of the hierarchy. It drives each tile's clock
pin early by the tile's own insertion delay, read from the tile's timing view. The top's tree from the north edge to an end
tile is about 270 ps, so 250 ps in the tile keeps the total under 650 ps.

Main sizes and margins
----------------------

Timing of the tile's north ports. The budget outside the tile is 585 ps (65% of 900 ps) for inputs and outputs, so 315 ps
remain inside the tile at each end. Less 27 ps of setup uncertainty, a flop setup time of about 25 ps and 5% on-chip
variation, about 250 ps are left for the wire from the pin to the capture flop, or from the output flop to the pin. This is
why operands are captured at the north pins and fanned out to the 32 multipliers of each channel in the next cycle, and why
partial sums leave from flops at the pins.

Shift and scan ports between tiles. These run from a flop of one tile to a flop of its west neighbour. The budget window is
``sh_out`` and ``scan_out`` changing no earlier than 40 ps and no later than 250 ps after the tile's clock pin, and ``sh_in``
and ``scan_in`` needing 200 ps of setup and 20 ps of hold at the pin. Between abutted tiles the adjacent clock pins differ by
at most 20 ps, so hold holds with 40 - 20 - 20 = 0 ps or more at FF, and setup holds with 900 - 250 - 200 - 27 - 20 > 0.

Tile area. The tile's floorplan sizes the core from the synthesized cell area, grown by 18% for scan, clock tree and
repair, at 68% and 1.7 times as tall as wide. At C = 5, 3,524 um2 of cells give a core of 60.0 x 102.1 um.

Top area. Top utilization counts standard cells, taps and macros (SRAMs and tiles) over the core. The core is as
wide as the tile row, 497.664 um, and the floorplan sizes its height for 62% from the synthesized cells grown by 36%,
15,168 um2 of SRAM (4 x 702 + 8 x 1,404 + 4 x 281 um2) and the eight tiles (8 x 6,483 um2). It rounds the rows of
0.27 um up to an even count and then to a multiple of 8, a whole number of M4 track pitches (0.048 um), and adds
1.08 um on each side. At C = 5, 6,196 um2 of synthesized cells and 67,035 um2 of macros need 121,712 um2, or 906 rows,
rounded to 912: a core of 497.664 x 246.24 um and a die of 499.824 x 248.4 um.

IR drop. The requirement of 3% per rail is shared as 1% inside the tile and 2% in the top, at SRAM powers of 3 mW per
256x64, 5 mW per 256x128 and 4 mW per 128x64 macro (estimates). The tiles draw more than the SRAMs together, so the
top's analysis counts each tile at the power of the tile's own sign-off run: the routed tile netlist with the activity
of tile 0 in the workload run, taken over the window of sustained work between the first pass's last input beat and
the first gradient beat.

Latency. The tile's six cycles are within the allowed eight. The bank pipeline from read to write-back is held under 24
cycles.

Size
----

The requirements give the engine as about 310,000 placed cells, and estimate 34,000 cells a tile and 34,000 at the
top for C = 4. The planned size of this design is the count measured at C = 5 (``runs/synthesis_2.rst``):

=====================  ===========================================
Level                  planned size, synthesized cells at C = 5
=====================  ===========================================
tile                   28,833
top, tiles apart       43,128
all levels             273,792
=====================  ===========================================

Placement adds scan, clock tree, hold and repair buffers, and the spare cells, so that the routed levels hold more
cells than these netlists. The routed counts are in the whole sign-off runs. C = 4 gave 220,269 cells over all
routed levels, 29% under the requirements' figure, because the exact 8 x 8 significand products and their carry-save
trees are smaller than the estimate assumed. C = 5 is the largest value that the requirements accept and comes
nearest. Neither level is padded or cut to reach a count.

The cells entry of the locked limits (68,000 at each level) is a ceiling at twice the requirements' estimate, not a
plan.
