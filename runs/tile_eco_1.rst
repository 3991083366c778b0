Tile ECO 1: hold repair on extracted wires
==========================================

The ECO stage was run on the routed tile of run 1 to try it, though sign-off had found no violation. It reads the
extracted SPEF, removes the fillers, repairs slew, setup and hold with the flow's margins, and rewires the touched nets
with an incremental global route and a detailed route.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 363 hold buffers.
   [INFO DRT-9862] 282 nets go on from parts of the wires that an incremental global route took off.
   [INFO DRT-9903] check_drc: 0 violations.

===========================  ======  ======
Figure                       run 1   ECO
===========================  ======  ======
setup slack, sign-off (ps)   31.0    24.8
hold slack, sign-off (ps)    5.5     12.7
router violations            0       0
area (um2)                   3356    3376
===========================  ======  ======

The sign-off figures come from slack, electrical and clocks alone (--only), which all passed. The stage and its GDS took 23
seconds. The ECO layout is not the hand-off, because nothing failed on run 1. It is kept as the first step if flat
timing of the top finds hold inside the tile short.
