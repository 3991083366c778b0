Synthesis 1: cell counts and the choice of C
============================================

The first synthesis of each level at full size set the sizing parameter. All counts are at the SS corner with RVT and
LVT cells, a 900 ps clock and the flow's constraints. The tile was synthesized at C = 2, 4 and 5 from the committed tile
RTL (b2b357b), and the accumulation unit, which holds everything in the top that depends on C, alone at C = 2 to 5
(10d4f86). The top at C = 4 was synthesized whole, with the tiles as black boxes (b561f9d).

=========================  ========  ========  ========  ========
Cells                      C = 2     C = 3     C = 4     C = 5
=========================  ========  ========  ========  ========
tile                       12,188    ..        23,985    29,835
accumulation unit alone    15,614    22,093    28,659    35,221
top, tiles apart           ..        ..        36,444    about 43,000
=========================  ========  ========  ========  ========

The top at C = 5 is the measured top at C = 4 plus the growth of the accumulation unit. Summing the distances from
34,000 cells at both levels gives 12,459 cells at C = 4 and about 13,200 at C = 5, so C stays at its planned value of 4.
The tile is about 30% below the requirement's estimate, because exact 8 x 8 significand products and their carry-save
trees are small, and the top is 7% above it.

The flow's own synthesis of the tile later gave 23,041 cells (effort and constraints of the flow), which is the netlist
that was placed and routed. Not run: synthesis at C = 3 of the tile and the whole top at C = 2, 3 and 5.
