Top placement 1: the output-gradient buffer's select fan-out
============================================================

The first placement of the top at full size (b02bfb7, RTL of b561f9d) missed the plan's bar of -45 ps at SS by far.

.. code-block:: text

   worst slack max -94
   tns max -1089
   Startpoint: u_sequencer.halo_read$_DFF_P_
   ... busy_mask, hold_can, write_hold[m] in u_input_stream ...
   Endpoint: u_gradient_ram.u_row_ram_7 addr_in / we_in / wd_in

Every path worse than -45 ps ran from one register of the sequencer through the write arbitration of the input stream
to the write data, address and enable pins of all eight output-gradient macros: one flop with about 1,100 loads spread
over 440 um, behind 9 to 14 buffers. The arbitration itself was shallow; the wire and the buffer tree were the delay.

The fix was made in the RTL (076b5cf). Each macro's read, hold and write selects are formed a cycle early from the next
cycle's busy mask and registered once per macro, so that each macro's inputs come from a 2:1 mux with a local select.
The sequencer's next-read decisions became registers, and the activation read data and halo words are registered once
before they fan out to the tiles. The change adds 325 registers and no cycle at the ports: the testbench and the MAC
rate are unchanged.

Both RTL versions were placed on one frozen copy of the flow's other inputs, since constraints and tile views were
changing at the same time:

====================  ============  ==========
Figure                before        after
====================  ============  ==========
setup WNS, SS (ps)    -84.1         -38.6
setup TNS, SS (ps)    -1,026        -132
failing endpoints     13            3
cell area (um2)       7,204         7,297
====================  ============  ==========

The three remaining paths were test_mode through the reset synchronizer's bypass into synchronous resets (-38.6 ps),
whose budget is set by our constraints and not by the specification, and two 220 um wires to the east macros (-3.0 and
-0.9 ps). tile 0's scan_out to the north pins varied between +41 and -110 ps from one placement to the next, because its
430 um of wire is buffered without timing. Placement figures are single samples: a small RTL edit moved WNS by tens of
picoseconds.
