Tile run 2: a hold margin of 15 ps
==================================

Run 1 ended with 5.0 ps of hold slack at FF after extraction, although the repair aimed at 10 ps on estimated wires.
Flat timing of a block inside its top can read hold a few picoseconds worse than the block alone, so we tried a repair
margin of 15 ps in every stage from the clock tree on.

======================  ======  ======
Figure                  10 ps   15 ps
======================  ======  ======
hold buffers at tree    382     1046
setup WNS, routed (ps)  11.6    2.4
hold WNS, routed (ps)   5.0     5.2
area (um2)              3356    3369
======================  ======  ======

Hold repair stopped short of the margin in every stage (RSZ-0064), and the worst hold ends were the same port paths as
before: op_data inputs into their capture registers and the last register of chain 0 into scan_out[0], whose window
counts from the mean clock arrival. A larger margin bought 0.2 ps there and cost 9 ps of setup, so the margin went back
to 10 ps. The rebuilt layout gave the DEF of run 1, byte for byte.
