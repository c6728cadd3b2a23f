Integration notes
=================

Pegmatite-SPG is delivered as a hardened ASAP7 block with its GDS, LEF, Liberty views at the slow and fast corners, the routed netlist, SPEF and the SDC of each mode. The ASIC carries eight copies, one per writing stripe. Each copy is configured and started on its own register bus and has no connection to the others.

Placement and pins
------------------

The block is placed with its long edge south, against the pattern decompressor on the west part of that edge and the shot sequencer on the east part. The 500 stream pins follow the neighbours' order given in the interface document, on the south edge, and the order must not change. Clocks, resets, the interrupt and the scan pins are on the north edge, centered. No other edge carries pins. Signals use M1 to M7 inside the block, and M8 and M9 are left to the top-level power mesh over it.

Clocks and resets
-----------------

``clk`` and ``clk_axi`` come from the ASIC's clock generator, ``clk_axi`` divided by two from ``clk`` with coinciding rising edges at the block's pins. The top level must deliver both with the same insertion delay to within the skew that its own timing allows, because every path between them is timed within one ``clk`` period. The block's own tree adds at most 350 ps to ``clk`` and 420 ps to ``clk_axi``. ``rst_n`` and ``axi_rst_n`` come from the reset controller already aligned to their clocks and must stay low for at least 8 ``clk`` cycles and 4 ``clk_axi`` cycles.

In scan shift both clock ports carry the 100 MHz shift clock, ``scan_mode`` and ``scan_en`` are 1, and the 12 chains run from ``scan_in`` to ``scan_out``, split by clock domain so that no chain needs a lockup latch.

Power
-----

The block's M8 and M9 mesh is fed from the ASIC's bumps. Sign-off assumes one bump per rail every 50 um in a staggered array, modelled as feed points on the M9 straps under each bump. The macros are counted at 3 mW for each 128x64 bank and 5 mW for each wider SRAM, 64 mW at six lanes, and the block draws about 100 mW in all. Static IR drop inside the block is held to 2% per rail. The top level's own drop from the bumps to the mesh adds to it, so the ASIC's budget must share its limit between the two levels.

Timing budgets at the ports
---------------------------

The stream ports have 376 ps (edge stream) and 423 ps (shot stream) outside the block, and the register bus 941 ps of its 1,882 ps period, all counted from the mean clock arrival at the port registers. Every input goes to a register within a few microns of its pin, and every output comes from a register, so the block's share of each port path is one short wire. The ports were timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.
