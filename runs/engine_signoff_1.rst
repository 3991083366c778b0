Top sign-off 1: the first whole run of the routed top
=====================================================

The first whole sign-off run of the top was made on the routed layout of top run 1 (e3c2b8f, before its last constraint
change) and stopped before DRC, levels, goals, faults and record had reported. The lines below are from its output.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 57 s
           fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": s_axil_arprot[0], ...
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  crossings    8 of 8 items passed, 199 s
   PASS  rtl          6 of 6 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 592 s
   PASS  lvs          7 of 7 items passed, 1027 s
   FAIL  parasitics   0 of 3 items passed, 1511 s
           fail SS: 140 of 78341 loaded nets have no or partial parasitics (unrouted or open?): _10141_, ...
   PASS  slack        42 of 42 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 1716 s
   FAIL  exceptions   2 of 3 items passed, 2114 s
           fail paths: 2 of 13 exceptions match no path in any mode: set_false_path at constraints/wgrad_engine.sdc:111, ...
   PASS  clocks       16 of 16 items passed, 2114 s
   PASS  routing      6 of 6 items passed, 2822 s

Static drop was 1.56% on VDD, within the top's 2% share of the 3% rail budget; the tile adds 0.36%.

The unread inputs are AXI4-Lite protection bits and the write data and strobes above the widest register field; they
are now listed under [[allow]] with that reason. The two false paths keep each clock's launch of scan_en and test_mode
from counting as a crossing, which only the flow's constraints need, and now stand behind the flow-mode guard. The 140
nets without parasitics are the shift and scan links between abutted tiles, joined pin to pin with no wire, which the
extractor cannot annotate; they stand in signoff/pending as a fault of the command, and the flow's routing report checks
that each pair of pins touches.

Not run to the end: DRC (64 of 216 windows had been checked), levels, goals, faults and record.
