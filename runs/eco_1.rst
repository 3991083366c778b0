ECO 1: irq on TLAST_ERR
=======================

Release 1.0 raised ``irq`` only for DONE. ECO 1 adds IRQ_ENABLE bit 1, so that ``irq`` is (DONE AND IRQ_ENABLE[0]) OR
(TLAST_ERR AND IRQ_ENABLE[1]), as a metal-only change of the filled, signed-off 1.0 top (engine-route-11): spare cells
that 1.0 placed are connected, and no cell is added, removed, resized or moved. The tile is not touched. The released
RTL, bench and layout scripts are unchanged, so that make still rebuilds the 1.0 database. The change to the RTL and
the bench is a pair of patches in ``eco/eco_1/``, which make applies to a copy in the build folder, and the layout
change is the scripted stage ``eco/eco_1/layout.tcl`` (``make eco-route``), which runs in CI through detailed routing.

Logic
-----

The register file's synthesized netlist already holds every term that the new bit needs, and the stage finds them
from the released registers and checks the gates between them before it connects anything:

- IRQ_ENABLE[0] loads through OAI33(reset, load, QN; reset, w_data[0] inverted, load inverted). Bit 1 takes the same
  reset and load nets, with w_data[1]'s inverted output.
- ``irq`` was NOR2(IRQ_ENABLE[0] inverted, DONE inverted) behind the port's buffer. The buffer now takes the OR of
  that net and TLAST_ERR AND IRQ_ENABLE[1].
- Read data bit 1 loads through OAI22 from the inverted read data. Its input now also takes the read of
  IRQ_ENABLE[1], selected by the two address terms that select IRQ_ENABLE[0] for bit 0.

The new flop is a spare ``SDFHx1``, whose output is QN, so the logic is built on inverted terms.

Spare cells used
----------------

The two clusters nearest to IRQ_ENABLE[0] and to read data bit 1 were used. ``reports/eco_spares.csv`` in the ECO's
build folder is the list that the scan and floorplan checks take.

=====================  =====================  ========================================================================
Cell                   Master                 Function
=====================  =====================  ========================================================================
``spare_9_10_flop0``   SDFHx1_ASAP7_75t_R     IRQ_ENABLE[1] register, on the gated axil_clk net of IRQ_ENABLE[0]
``spare_9_10_ao0``     AO22x1_ASAP7_75t_R     IRQ_ENABLE[1] load or hold, inverted
``spare_9_10_nor0``    NOR2x1_ASAP7_75t_R     IRQ_ENABLE[1] reset, into the flop's D
``spare_9_10_nor1``    NOR2x1_ASAP7_75t_R     TLAST_ERR AND IRQ_ENABLE[1]
``spare_9_10_inv0``    INVx2_ASAP7_75t_R      DONE term of ``irq``, inverted
``spare_9_10_inv1``    INVx2_ASAP7_75t_R      TLAST_ERR term of ``irq``, inverted
``spare_9_10_nand0``   NAND2x1_ASAP7_75t_R    ``irq``, into the port's buffer
``spare_9_11_inv0``    INVx2_ASAP7_75t_R      IRQ_ENABLE[1], also the scan hop to the successor
``spare_9_11_nor0``    NOR2x1_ASAP7_75t_R     read select of 0x10
``spare_9_11_nand0``   NAND2x1_ASAP7_75t_R    read of IRQ_ENABLE[1], inverted
``spare_9_11_ao0``     AO22x1_ASAP7_75t_R     read data bit 1, inverted (its second pair stays tied low)
=====================  =====================  ========================================================================

The stage clears dont_touch on these cells and on the two tie nets that their inputs leave, and sets it again after
routing (design review E5). The 83 other clusters of the top are untouched.

Scan and clock
--------------

The new flop follows IRQ_ENABLE[0] on chain 7 (axil_clk) and shares its clock net, the gated axil_clk net of the
register file's configuration, which a single BUFx16f drives (51 sinks in 1.0). Its scan input takes the net that fed
the successor (``u_registers.w_data[2]``), and the successor takes the new flop's output through ``spare_9_11_inv0``,
so chain 7 grows from 199 to 200 flops and still shifts out inverted (E4). Its scan enable is the net of
IRQ_ENABLE[0]'s. Its clock pin left the clk leaf ``clknet_leaf_110_clk``: the one sink of the two trees that moved,
listed under ``except`` in the frozen table (E2).

The hop into the new flop has almost no skew to overcome at FF. The clock reaches both flops through the same
buffer: IRQ_ENABLE[0] at 47.9 ps (early, derated) and the new flop at 56.8 ps (late, derated), with 8.5 ps of
common-path credit, so the capture clock comes 0.4 ps after the launch clock. Hold in the flow's session at FF:

===============================================  ==========
Hop                                              Hold slack
===============================================  ==========
IRQ_ENABLE[0] to the new flop's scan input        +37.0 ps
new flop through the inverter to w_data[2]        +68.3 ps
===============================================  ==========

Routing
-------

Nets that lost a pin (the two tie nets, the clk leaf, IRQ_ENABLE[0]'s output, the old ``irq`` net and the old read
data net) have their wires removed and are routed anew; nets that only gained a pin (the gated clock, the scan enable,
the reset, the load terms, w_data[1], TLAST_ERR and the read select terms) keep their wires, to which the router adds
the new branch. Eleven nets are new. The router takes the layers of the released flow (M2 to M7) and cures antennas
with metal alone. Detailed routing ended with 0 violations after two iterations, and the check of the routed
database found none. The stage takes 23 s at four threads (release build).

``scripts/route_changes.py`` compares the release's DEF with the ECO's, net by net (``reports/eco_routes.csv``):

::

    route changes: 26 nets differ, on layers M1 M2 M3 M4 M5 M6 M7
    route changes: 11 nets added
    route changes: 15 nets with pins and wiring changed
    route changes: wiring on M8 M9 V8 unchanged

The 26 nets are exactly the ones that the stage touched (``reports/eco_nets.csv``): no neighbouring net was moved.
Layers are those of each net's wiring, pin access on M1 included:

========================  ==============  ========================  ========================
Net                       Change          Layers before             Layers after
========================  ==============  ========================  ========================
``_002458_``              branch added    M1 M2 M3                  M1 M2 M3 M4
``_011582_``              routed anew     M1 M2 M3 M4               M1 M2 M3 M4 M5
``_011584_``              branch added    M1 M2 M3 M4               M1 M2 M3 M4 M5
``_021087_``              branch added    M1 M2 M3 M4               M1 M2 M3 M4
``_021088_``              branch added    M1 M2                     M1 M2 M3 M4 M5
``_047671_``              branch added    M1 M2                     M1 M2 M3 M4 M5 M6
``clknet_0__015170_``     branch added    M1 M2 M3 M4 M5 M6 M7      M1 M2 M3 M4 M5 M6 M7
``clknet_leaf_110_clk``   routed anew     M1 M2 M3                  M1 M2 M3
``eco1_done_irq_n``       new             \-                        M1 M2 M3
``eco1_enable_1``         new             \-                        M1 M2 M3 M4
``eco1_enable_1_held_n``  new             \-                        M1 M2 M3
``eco1_enable_1_n``       new             \-                        M1 M2 M3 M4 M5 M6
``eco1_enable_1_next``    new             \-                        M1 M2 M3
``eco1_irq``              new             \-                        M1 M2 M3 M4 M5
``eco1_read_data_1_n``    new             \-                        M1 M2 M3 M4
``eco1_read_enable_1_n``  new             \-                        M1 M2 M3
``eco1_read_select``      new             \-                        M1 M2 M3
``eco1_tlast_irq``        new             \-                        M1 M2
``eco1_tlast_irq_n``      new             \-                        M1 M2
``net15367``              branch added    M1 M2 M3                  M1 M2 M3 M4 M5
``net20249``              routed anew     M1 M2 M3                  M1 M2 M3 M4
``net32474``              branch added    M1 M2 M3                  M1 M2 M3 M4
``net38791``              routed anew     M1 M2 M3 M4 M5            M1 M2 M3 M4 M5 M6
``net4312``               branch added    M1 M2 M3 M4               M1 M2 M3 M4 M5
``spare_9_10_low``        routed anew     M1 M2 M3 M4               M1 M2 M3
``spare_9_11_low``        routed anew     M1 M2 M3                  M1 M2 M3 M4
========================  ==============  ========================  ========================

``make eco-bad`` moves one M9 strap by one database unit and the comparison refuses it.

Frozen
------

The ECO's sign-off configuration (``signoff/wgrad_engine_eco.toml``) compares the ECO top with the filled layout that
release 1.0 signed off (``build/wgrad_engine/final.def``):

::

    PASS  frozen       9 of 9 items passed
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

The goals of the configuration hold the four cell figures at 0. The stage itself also compares every cell's master,
place, orientation and status before and after, and stops on any difference.

Timing
------

Sign-off's slack check on the 1.0 top (``signoff run signoff/wgrad_engine.toml --only slack`` on the main build
folder's engine-route-11, whose DEF equals the release build's) against ECO sign-off 1 in the release 1.1 build. Each
figure is the worst of its mode and corner, register paths and ports together:

==================================  ================================  ================================
Mode, check                         1.0: SS / TT / FF                 ECO 1: SS / TT / FF
==================================  ================================  ================================
func, setup                         +32.7 / +153.7 / +219.0 ps        +32.7 / +153.7 / +219.0 ps
func, hold                          +45.9 / +33.7 / +21.9 ps          +45.9 / +33.7 / +21.9 ps
func, output setup (drain)          +73.0 / +182.6 / +240.9 ps        +73.0 / +182.6 / +240.9 ps
shift, setup                        +1.930 / +2.029 / +2.081 ns       +1.917 / +2.023 / +2.081 ns
shift, hold                         +45.9 / +33.7 / +21.9 ps          +45.9 / +33.7 / +21.9 ps
==================================  ================================  ================================

The worst paths in functional mode and for hold are those of 1.0: ``s_axis_tvalid`` into the sequencer for setup
(+32.729 ps before, +32.657 ps after), a reduction hop of channel 2 for hold at FF. In shift mode the worst setup is now the
``irq`` output, from IRQ_ENABLE[0] through the new NAND2 (+1.917 ns at SS), where 1.0's was ``s_axil_awvalid`` into
the write address (+1.930 ns).

The paths that the change touched, in the flow's session on both layouts (flow constraints, SS for setup, FF for
hold):

=====================================================  ==========  ==========
Path                                                   1.0         ECO 1
=====================================================  ==========  ==========
setup into ``irq``                                     +573.1 ps   +468.6 ps
setup into read data bit 1                             +1190.3 ps  +1125.8 ps
hold into ``irq``                                      +55.8 ps    +68.8 ps
hold into the scan input of ``u_registers.w_data[2]``  +42.4 ps    +68.3 ps
hold into the new flop's scan input                    \-          +37.0 ps
=====================================================  ==========  ==========

``irq`` keeps its budget of 990 ps (55% of the axil_clk period) with 469 ps to spare.

Equivalence
-----------

- Sign-off's equiv proves the ECO netlist equal to the synthesis of the patched RTL (``build/wgrad_engine_eco/synth``):
  173 of 173 outputs and 11,858 of 11,858 registers' next states, clocks and resets, with ``scan_en`` at 0.
- Sign-off's rtl check pairs registers by name. The spare flop keeps its placed name, so it found no partner, and
  ``irq`` and read data bit 1 differed (first run: FAIL, 4 of 6 items). The RTL's ``u_registers.irq_enable[1]`` is
  listed under ``[[retimed]]`` with its reason. The check then passes: 172 of 173 outputs and 11,856 of 11,857
  registers proved, and ``irq`` and ``u_registers.rdata[1]`` rest on 64 random runs of 20,000 cycles with no
  difference. equiv above proves both in full.
- The equivalence tool in CI (``make engine-equiv``) compares the ECO netlist with the patched RTL. It first ended
  INCONCLUSIVE (exit 2) after 480 s: it found no partner for the spare flop and no relation between the registers.
  Its advice, to name the resets, is refused with two clocks. The CI run of a clean clone of 8ba76fe ended the same
  way. (The commit message of e6e1b16 says that clone proved it; that verdict was the tile's, read wrongly.) The
  stage now writes the register that its flop stands for (``reports/eco_registers.csv``), the job renames the flop in
  its copy of the netlist, and the proof ends EQUIVALENT in under two minutes, in the main build folder and in the CI
  run of a clean clone of 7b99535.

Tests
-----

- ``make eco-test``: every run of the released list and the two new ones (``irq_tlast``, ``registers_irq``) on the
  patched RTL, 27 passed. The directed run checks the reset value, the read-back (0xFFFFFFFF reads 0x3, each bit alone,
  a write without ``s_axil_wstrb[0]``), ``irq`` from TLAST_ERR with and without its enable and with and without DONE,
  ``irq`` in the cycle in which ``s_axil_bvalid`` rises, the write-1-to-clear of TLAST_ERR, enable writes while BUSY,
  ``axil_rst_n`` alone with the bit and TLAST_ERR set, ``rst_n`` alone, and the first access after each reset. The
  directed tests were written from the interface document after the RTL patch had been read, so they are not fully
  independent of it.
- The patched bench on the released RTL fails ``irq_tlast`` and ``registers`` (``register 0x10 reads 0x00000001,
  expected 0x00000003``). ``make eco-old-bench`` runs the 1.0 bench's register run on both netlists: it passes on
  1.0's and fails on the ECO's with ``register 0x10 reads 0x00000003, expected 0x00000001``. This is recorded and not
  in CI.
- Twenty mutants of the patched RTL made by hand (the TLAST_ERR term dropped, bit 1 not reset, written without
  ``s_axil_wstrb[0]`` or from data bit 0, not read back, the enables swapped, AND for OR, the clear not dropping
  ``irq``, TLAST_ERR or bit 1 cleared by ``rst_n``, and more): 19 fail the directed run. The survivor stores both bits
  swapped and swaps them back for ``irq`` and the read-back, which no port can tell.
- Sign-off's bench, coverage and mutants on the patched RTL, with ``registers_irq`` in place of ``registers`` among
  its twelve runs: 12 runs pass; coverage 99.6% of lines and 99.0% of branches; mutants 28 of 30 and 19 of 20 in
  control logic, the survivors those of 1.0. Three mutants of the draw fell in the register file, none on the new
  lines, so sign-off's draw does not test the change: the hand-made mutants above do.
- ``make scan-shift`` on the ECO netlist with its list of used spares: chain 7 traced with 200 flops, still inverted,
  11 used spares taken as ordinary cells, and every chain shifted clean. ``make engine-check``: the floorplan check's
  chains pass with the list, and the flow check's setup and hold are those of the ECO stage.
- In the release build (``runs/release_1_1.rst``), on the ECO layout: hierarchy timing, every tile port within
  2.2 ps at SS and 1.1 ps at FF, clk insertion and skew 383.4 / 106.6 ps at SS and axil_clk 102.4 / 45.0 ps over its
  204 registers; the top's view check on the ECO's views, all 962 checks of each session within 2.4 ps at SS and
  1.8 ps at FF; the four-state reset, 11 ports known after the release with ``irq`` among them, on the RTL and the
  routed netlist; the flow and floorplan checks, 18 and 9 passed.

What failed on the way
----------------------

- The rtl check and the equivalence tool, on the spare flop's name, as above.
- The first release build, of 16bc73e, stopped at the ECO's sign-off: ``make signoff`` built neither the patched
  sources nor their synthesis in an empty build folder (``runs/release_1_1.rst``).
- The first version of the stage removed the wires of every net that it touched, so the gated clock net and the scan
  enable net were routed anew in full. It now keeps the wires of nets that only gained a pin. Both versions routed
  clean, with the same worst slack in the flow's session (+19.2 ps setup, +21.6 ps hold).
- The check that refuses an unlisted spare gate first also reported the unlisted spare flop of the tile's
  ``unlisted_spare`` case, which the chain check already refuses, so that case failed for two reasons. Spare flops on
  a chain are now left to the chain check.

Not checked
-----------

- A TLAST_ERR set in the same cycle as its write-1-to-clear is given in the interface (the event wins) but not
  tested.
- ``irq`` while ``axil_rst_n`` is held is checked from the reset's release on, not from its first edge.
- The floorplan check refuses an unlisted spare gate that drives a net; the scan trace checks only flops.
