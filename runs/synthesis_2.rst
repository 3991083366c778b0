Synthesis 2: both levels at C = 5
=================================

Synthesis 1 chose C by summing one distance from 34,000 cells per level, so one tile weighed as much as the top,
although the engine holds eight. The requirements give the engine as about 310,000 placed cells, and the signed-off
engine at C = 4 had 220,269 cells over all levels (top sign-off 3), 29% under. Design review F1 set C = 5, the largest
value that the requirements accept, and the specification's planned size now takes the counts measured here.

Both levels were synthesized by the flow (``make tile-synth engine-synth``, SS corner, RVT and LVT cells, 900 ps) on
the RTL of 73d2397 with CHANNELS = 5, the top with the tile as a black box.

=====================  ===========  ===========  =================  ==============
Level                  C = 4 cells  C = 5 cells  C = 5 registers    C = 5 cell area
=====================  ===========  ===========  =================  ==============
tile                   23,041       28,833       4,254              3,524 um2
top, tiles apart       36,094       43,128       11,723             6,065 um2
all levels             220,422      273,792
=====================  ===========  ===========  =================  ==============

The C = 4 column is the flow's netlists of engine-route-6. The top grew by 7,034 cells: the fifth channel of the
reduction, FP32 add and drain, and the input stream's write queue of design review F2 (about 660 cells and 272
registers of it). The tile grew by a fifth channel in each lane.

Synthesis already misses the clock of the top by its own estimate (124 ps with ideal clocks, at s_axis_tvalid to the
input stream's ready register), as at C = 4. The layout closes it: placement and repair add hold and timing buffers, so
that the routed levels hold more cells than these netlists. The routed counts are in the sign-off records.
