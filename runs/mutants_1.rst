Mutants 1: survivors and the tests that followed
================================================

The first draw at the top (076b5cf) left six survivors, three in each part of the draw, and the whole tile run
(9da78cd) two. Each got a better test where the ports can show it:

====================================================  ============================================  ==============
Survivor                                              Test added                                    Now
====================================================  ============================================  ==============
reduce_channel.sv:62, exponent difference bit 3       carry case, every tile in turn 27 below       caught
fp32_round.sv:35, carry into the exponent             carry case, 1.0 + (1 - 2^-24) in pass 2       caught
input_stream.sv:121, row counter bit 3                workload of nine rows a strip                 caught
job_control.sv:43, start taken while a job runs       START after a register reset, mid-job         caught
sparse_adder.sv:76, tile exponent adder group carry   k11 over exponents 100 to 160                 caught
reset_sync.sv:11, first synchronizer stage stuck 1    none                                          survives
wgrad_tile.sv:44, product_valid of tile 4 stuck 1     none                                          survives
wgrad_tile.sv:74, output-gradient clock gate on       none                                          survives
====================================================  ============================================  ==============

The CI dry run of 9ecb2ca then gave, at the top, 29 of 30 caught over all modules and 19 of 20 in control logic, and at
the tile 30 of 30 and 19 of 20. Both pass the bars of 26 and 14.

The three survivors are known weaknesses of the bench, not of the design:

- A first synchronizer stage stuck at 1 releases the core reset one clk cycle early. No port shows the core's reset
  release to the cycle, because the stream ports are idle after a reset until a start crosses from the register side.
- Tile 4's product valid stuck at 1 only makes its own ps_valid stay high. The accumulation reads the valid of tile 0,
  and the latency assertion that watches every tile is left out of the mutant runs.
- The output-gradient clock gate held open loads each lane's held value again, since the lane register's data input
  already holds the value when neither load nor shift is set. This changes power alone.
