Top route 1: pin tracks, the clock tree and the first routed top
================================================================

The first run of the top past detailed placement, on the RTL of 076b5cf and the tile views of 9da78cd, with both
corners loaded from the clock tree on.

Pin tracks
----------

The core starts 1.08 um from the die's corner, 22.5 pitches of M4 and M5, so every pin of the tiles lay half a track off
the top's tracks (2,440 pins). The floorplan now shifts the M4 and M5 tracks by the core's corner, and rounds the core
up from 852 to 856 rows so that its top edge, where the SRAMs stand, is a whole number of M4 pitches from its bottom.

The shifted M5 tracks then crossed the pins of half the SRAMs. The first detailed route left 671 violations, 440 of
them end-of-line and short markers at the pin columns of banks 1 and 3 and of two activation macros, where the router
dropped a via onto a 24 nm pin beside the SRAM's supply rail. Each SRAM now moves by less than a track pitch, toward
its neighbour so that no channel grows, to put its pin column midway between two M5 tracks. The second route closed
with no violation.

Clock tree
----------

With the SRAMs on the tree builder's macro tree the SRAM clock pins arrived up to 844 ps after the source, and hold
repair put in 3,400 buffers and still missed by 318 ps. Hung on the nearest register's leaf net, several SRAMs shared
one leaf and stayed late. Each SRAM now has a buffer of its own, driven by the parent of its nearest register's leaf
buffer; 1,860 hold buffers went in at the tree.

======================  ======  ======  =======
Figure                  tree    global  routed
======================  ======  ======  =======
setup WNS, SS (ps)      4.6     16.8    29.1
setup TNS, SS (ps)      0       0       0
hold WNS, FF (ps)       -3.8    -7.2    -3.5
overflow                        0
router violations                       0
======================  ======  ======  =======

Routed figures are those of the flow's own report, on extracted wires read once for both corners. Latency over the
hierarchy, the tiles' insertion included, was 279 to 414 ps at SS and 172 to 249 ps at FF: skew of 135 ps at SS against
the plan's 120, with an SRAM at each end. Utilization was 63.5% of the core. The stages from the clock tree to the GDS
took under three minutes on 8 cores.

Second run: port buffers and a hold margin of 20 ps
----------------------------------------------------

Sign-off's layout checks on the first routed top found 72 ports wired straight to logic, and hold missed by 10 ps at FF
on the stream inputs (s_axis_tdata into the input register), where the flow's own report had read -3.5 ps. The repair
stage now puts a buffer on every port before design repair (480 buffers), and hold is repaired to 20 ps from the tree
on. Hold buffers rose from 1,860 to 3,231 at the tree, and setup fell to 2.9 ps.

======================  ======  ======  =======
Figure                  tree    global  routed
======================  ======  ======  =======
setup WNS, SS (ps)      -0.1    -4.4    2.9
setup TNS, SS (ps)      -0.1    -6.9    0
hold WNS, FF (ps)       9.4     6.6     11.6
overflow                        0
router violations                       0
======================  ======  ======  =======

The flow's latency report, which takes early derates for the least latency and late ones for the most, read 267 to
415 ps at SS and 168 to 251 ps at FF over the hierarchy, the tiles' insertion included; both ends are SRAM clock pins.
Taken midway between early and late on the extracted wires, the top's 9,624 flops were clocked 317 to 357 ps after the
clk port at SS (182 to 219 ps at FF), the SRAMs 285 to 386 ps (180 to 235 ps) and the tiles' clock pins 157 to 169 ps
(98 to 108 ps), ahead of the tiles' own 135 to 196 ps of insertion at SS (81 to 117 ps at FF). The tree so stays under
the plan's 650 ps, and its skew over registers and SRAMs is within the 120 ps only on the midway figures: the
derated report exceeds it by 28 ps at SS, and the SRAM buffers are its ends. Utilization was 63.6%.
