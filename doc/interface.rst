Pegmatite-SPG interface
=======================

Pegmatite-SPG has three interfaces on its south edge: the edge stream from the pattern decompressor, the AXI4-Lite register bus, and the shot stream to the shot sequencer. Clocks, resets, the interrupt and the test pins are on the north edge. The function behind the ports is defined in the Pegmatite-SPG specification.

Ports
-----

=====================  ====  =====  ==========  ================================================
port                   dir   width  clock       function
=====================  ====  =====  ==========  ================================================
``edge_in_data``       in    256    clk         edge record
``edge_in_valid``      in    1      clk         record valid
``edge_in_ready``      out   1      clk         block accepts a record
``s_axil_awaddr``      in    12     clk_axi     write address (byte address)
``s_axil_awprot``      in    3      clk_axi     ignored
``s_axil_awvalid``     in    1      clk_axi
``s_axil_awready``     out   1      clk_axi
``s_axil_wdata``       in    32     clk_axi
``s_axil_wstrb``       in    4      clk_axi     byte enables
``s_axil_wvalid``      in    1      clk_axi
``s_axil_wready``      out   1      clk_axi
``s_axil_bresp``       out   2      clk_axi     0 OKAY, 2 SLVERR
``s_axil_bvalid``      out   1      clk_axi
``s_axil_bready``      in    1      clk_axi
``s_axil_araddr``      in    12     clk_axi     read address (byte address)
``s_axil_arprot``      in    3      clk_axi     ignored
``s_axil_arvalid``     in    1      clk_axi
``s_axil_arready``     out   1      clk_axi
``s_axil_rdata``       out   32     clk_axi
``s_axil_rresp``       out   2      clk_axi     0 OKAY, 2 SLVERR
``s_axil_rvalid``      out   1      clk_axi
``s_axil_rready``      in    1      clk_axi
``shot_out_data``      out   128    clk         shot record
``shot_out_valid``     out   1      clk         shot valid
``shot_out_ready``     in    1      clk         sequencer accepts the shot
``clk``                in    1                  core clock, 1.0625 GHz
``clk_axi``            in    1                  register clock, ``clk`` divided by two
``rst_n``              in    1      clk         core reset, synchronous, active low
``axi_rst_n``          in    1      clk_axi     register reset, synchronous, active low
``irq``                out   1      clk_axi     interrupt, active high level
``scan_en``            in    1                  scan shift enable
``scan_mode``          in    1                  scan test mode
``scan_in``            in    12                 scan chain inputs
``scan_out``           out   12                 scan chain outputs
=====================  ====  =====  ==========  ================================================

Streams follow the usual valid and ready rules. A transfer happens in a cycle in which both are 1. The sender keeps valid and data stable from the cycle that it raises valid until the transfer. The block never makes valid wait for ready, and it may lower ready at any time.

Every input is registered in the block before any logic, and every output comes from a register. Where the block receives, its ready is a register, and a two-entry skid buffer takes the transfer that arrives in the cycle after ready falls. Where the block sends, the incoming ready loads the output register directly, so a held word is sent exactly once.

Pin order
---------

The 500 stream pins sit on the south edge in this order from west to east. Within a group the bits run in ascending order from west to east. The committed pin file of the floorplan (``flow/pspg/pins.tcl``) gives the same order, and the floorplan check holds the placed pins to it.

=====  ====================================================================  =====
order  group                                                                 pins
=====  ====================================================================  =====
1      ``edge_in_data[0]`` to ``[255]``                                      256
2      ``edge_in_valid``, ``edge_in_ready``                                  2
3      ``s_axil_awaddr[0..11]``, ``awprot[0..2]``, ``awvalid``, ``awready``  17
4      ``s_axil_wdata[0..31]``, ``wstrb[0..3]``, ``wvalid``, ``wready``      38
5      ``s_axil_bresp[0..1]``, ``bvalid``, ``bready``                        4
6      ``s_axil_araddr[0..11]``, ``arprot[0..2]``, ``arvalid``, ``arready``  17
7      ``s_axil_rdata[0..31]``, ``rresp[0..1]``, ``rvalid``, ``rready``      36
8      ``shot_out_data[0]`` to ``[127]``                                     128
9      ``shot_out_valid``, ``shot_out_ready``                                2
=====  ====================================================================  =====

The north edge holds, centered and from west to east, ``scan_in[0..11]``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``, ``clk_axi``, ``axi_rst_n``, ``irq`` and ``scan_out[0..11]``, 31 pins in all.

Registers
---------

Registers are 32 bits wide at word addresses. Address bits 1:0 are ignored. ``s_axil_wstrb`` enables each byte of a write. Bits not listed read as 0 and ignore writes.

=======  ==============  ====  ===============================================================
address  name            type  fields
=======  ==============  ====  ===============================================================
0x000    ID              RO    0x50535047
0x004    CTRL            RW    [0] COMMIT: write 1 to commit the written settings; reads 1 while
                               a committed set waits to be loaded. Writing 0 has no effect.
0x008    STATUS          RO    [0] CORE_READY (1 while the core is out of reset), [1] BUSY (a
                               stripe is running), [2] DONE (the last stripe has ended and no
                               set is loaded), [8] ERR_LIST, [9] ERR_LANE, [10] ERR_MERGE
0x00C    IRQ_MASK        RW    [0] DONE, [1] ERROR
0x010    TOLERANCE       RW    [15:0] flattening tolerance in sixteenths of a cu
0x014    BAND            RW    [2:0] h, band height ``2**h`` rows; values above 6 read back as
                               written and are taken as 6
0x018    MAX_SHOT        RW    [15:0] width in cu, [22:16] height in bands
0x01C    ORIGIN_X        RW    [27:0] stripe origin in x, cu
0x020    LANES           RO    number of lanes
0x030    RECORDS_LO      RO    records that the ingest has sent to a lane or discarded, counted
                               as they leave it, so up to three behind the records taken at the
                               port, bits 31:0
0x034    RECORDS_HI      RO    bits 63:32, as captured by the last read of RECORDS_LO
0x038    EDGES_LO        RO    edges inserted into the edge list (openings and continuations)
0x03C    EDGES_HI        RO
0x040    STRIPS_LO       RO    strips formed
0x044    STRIPS_HI       RO
0x048    SHOTS_LO        RO    shot records sent, end records excluded
0x04C    SHOTS_HI        RO
0x050    PEAK_EDGES      RO    [3:0] most edges inserted into the list in one cycle
=======  ==============  ====  ===============================================================

Reset values are 0, except ``TOLERANCE`` = 16 (one cu), ``BAND`` = 4, ``MAX_SHOT`` = width 1024 and height 16. Every reset value is legal.

Responses. A write to a RW register or a read of any listed register gets OKAY. A write to a RO register or to an unlisted address, and a read of an unlisted address, gets SLVERR and has no effect (reads return 0). While the core is in reset, a read of a counter or of ``PEAK_EDGES`` gets SLVERR with data 0, and ``STATUS`` reads 0 with OKAY.

Ordering. The register file serves one write and one read at a time. A write completes when both its address and its data have been taken. A read and a write taken in the same cycle are served together, and the read returns the value before the write. Reads are answered in the order taken, and so are writes.

Counters. The counters live in the core, count from its reset, and wrap at ``2**64``. A read of a ``_LO`` word returns the low 32 bits and captures the high 32 bits of the same counter in the same cycle, which a later read of its ``_HI`` word returns. ``PEAK_EDGES`` is reset only by ``rst_n``.

Interrupt. ``irq`` is ``(DONE and IRQ_MASK.DONE) or ((ERR_LIST or ERR_LANE or ERR_MERGE) and IRQ_MASK.ERROR)``, registered on ``clk_axi``. ``DONE`` stays set for at least one ``clk_axi`` cycle. The error bits of a stripe and ``DONE`` clear when the next set is loaded, which also lowers ``irq``.

Stripe handshake
----------------

#. Software writes the settings and writes 1 to ``CTRL.COMMIT``.
#. The core loads the committed set when it is between stripes, and ``CTRL.COMMIT`` reads 0 again. ``STATUS.BUSY`` rises and ``edge_in_ready`` rises (``edge_in_ready`` stays low when the record held from the stripe before is this stripe's last).
#. The decompressor sends the stripe's records, the last one with ``last`` set. ``edge_in_ready`` falls after the last record. Because ready is a register, one more record can be taken in the cycle after the last one. It is held for the next stripe and counts in ``RECORDS`` when that stripe takes it.
#. The block sends the stripe's shots and then its end record. ``STATUS.DONE`` rises, ``STATUS.BUSY`` falls, and ``irq`` rises if enabled.

Software may commit the next set at any time after step 2. A commit made while a set is still waiting replaces the waiting set. A set loaded by the core before ``axi_rst_n`` is asserted is kept, and a waiting set is cleared by ``axi_rst_n``. A commit taken in the last two ``clk_axi`` cycles before ``axi_rst_n`` is sampled low may be loaded, and its set is then kept, or cleared; never both.

Reset behaviour at the ports
----------------------------

From the ``clk`` edge after the first one that samples ``rst_n`` low until three ``clk`` edges after ``rst_n`` has risen, ``edge_in_ready`` and ``shot_out_valid`` are 0, and ``edge_in_ready`` then stays 0 until a committed set is loaded. A transfer can still complete at the first edge that samples the reset low. The same holds on the register bus for ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` around ``axi_rst_n``, counted in ``clk_axi`` edges. A shot that has not been taken by then is dropped. A transfer on the register bus that has not completed by then is dropped without a response. The minimum reset lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``clk_axi`` cycles for ``axi_rst_n``. A core reset in the middle of a stripe ends the stripe without an end record, and the decompressor must start the stripe again after the next commit. A set that the core has loaded when the reset reaches it, up to two ``clk`` edges after the first edge that samples ``rst_n`` low, is cleared with the stripe. After a core reset ``CTRL.COMMIT`` reads 1 while the set still waits, and software commits again when it reads 0.
