Pegmatite-SPG integration notes
===============================

Pegmatite-SPG is delivered as a hardened, flat ASAP7 block with a die of 304.56 by 203.04 um (runs R and V). The ASIC carries eight copies, one for each writing stripe. Each copy has separate streams and a separate register bus, and the copies are not connected to each other. The function is defined in the Pegmatite-SPG specification, and the ports and registers in the Pegmatite-SPG interface.

The hand-off is release 1.2: the final database of the RTL of commit 5277004 with the hold-margin ECO on it (section Hold-margin ECO). The figures below come from run V, which built the ECO stage and the hold-margin ECO on run S's routed database, wrote the hand-off views from the ECO's database and ran sign-off on both databases (the run records Run S: the first layout of the band-topology RTL, and Run V: the band-topology RTL through the sign-off checks, with FIXED neighbours in every held pass). Sign-off's verdict on both is SIGNOFF PASS, with ``signoff/pending`` empty (Pegmatite-SPG release 1.2). Release 1.2 is nevertheless not signed off: both configurations passed every sign-off check on databases built in one build folder from run S's stages, and the run from a clean checkout that signs a design off (``make signoff`` with an empty build folder) has not been made. Each figure names its run; the figures of run R are release 1.1's.

Release 1.2's function is that of the specification and interface at commit acc5552. Release 1.1 (commit 683aa22, signed off in run R) has three faults that release 1.2 mends, which change the shot stream of some figures and the time for which ``STATUS.DONE`` is set (the design review, cases 21 to 23). With release 1.1, a figure whose boundary turns inside one band, and a chain whose records join on a band boundary, can give wrong shots, and software that commits the next set early must not wait for ``irq`` at the end of each stripe but read ``STATUS`` or count end records. With release 1.2 a figure can gain up to one band at its bottom (Pegmatite-SPG specification, Band sampling).

Placement and pins
------------------

The block is placed as drawn (R0), with its long edge south against the pattern decompressor and the shot sequencer. Any other orientation moves the south pins off that edge or reverses their order. The signal pins are on M5 at the die edge, 0.3 um deep, and the LEF abstract gives their positions. Signals route on M2 to M7 inside the block, and M8 and M9 carry its supply grid. The abstract obstructs the layers that the block occupies, so no top-level wire crosses it.

South edge
~~~~~~~~~~

The 500 south pins carry the three interfaces from west to east in the neighbors' order, which is unchanged. Within a group the bits ascend from west to east, and a gap separates the interfaces. The pin-order file ``flow/pspg/pins.tcl`` holds this order in the repository, the floorplan places the pins from it, and the floorplan check holds the placed pins to it. The order of every group is given in Pegmatite-SPG interface, Pin order. Both databases of run V pass the floorplan check with all 500 pins in that order.

==============  ======================================================  ====  =======  ====================
interface       pins, west to east                                      pins  clock    neighbor
==============  ======================================================  ====  =======  ====================
edge stream     ``edge_in_data[0..255]``, ``edge_in_valid``,            258   clk      pattern decompressor
                ``edge_in_ready``
register bus    ``s_axil_*``, channels AW, W, B, AR and R               112   clk_axi
shot stream     ``shot_out_data[0..127]``, ``shot_out_valid``,          130   clk      shot sequencer
                ``shot_out_ready``
==============  ======================================================  ====  =======  ====================

North edge
~~~~~~~~~~

The 31 north pins are centered on the edge, from west to east in the order of the table. Both databases of run V pass the floorplan check with all 31 in that order.

=============  =====  =======  ==============================================
pin            width  clock    use
=============  =====  =======  ==============================================
``scan_in``    12              scan chain inputs
``scan_en``    1               scan shift enable
``scan_mode``  1               scan test mode
``rst_n``      1      clk      core reset, synchronous, active low
``clk``        1               core clock
``clk_axi``    1               register clock, ``clk`` divided by two
``axi_rst_n``  1      clk_axi  register reset, synchronous, active low
``irq``        1      clk_axi  interrupt, active-high level
``scan_out``   12              scan chain outputs
=============  =====  =======  ==============================================

Clocks
------

``clk`` runs at 1.0625 GHz. ``clk_axi`` is ``clk`` divided by two in the clock generator of the ASIC. It is synchronous to ``clk``, and its rising edges coincide with rising edges of ``clk`` at the pins of the block. The constraints define both clocks at the pins with no source latency, so the block is timed as if the two edges arrive there together. Every path between the clocks is timed within one ``clk`` period, so any offset between the two pins adds to the skew of those paths and must be covered by the clock timing of the top level. The register bus and ``irq`` are timed on ``clk_axi``, and the bus on the other side of the boundary must be clocked by ``clk_axi`` or by a clock in phase with it. In scan shift both clock ports carry the same 100 MHz shift clock.

Each clock has a separate tree inside the block, from its pin to every register and SRAM clock pin. The specification limits the insertion delay, from the pin to the latest sink, to 350 ps for ``clk`` and 420 ps for ``clk_axi``, and the skew of ``clk`` to 80 ps. The ``clk_axi`` tree is delayed at its root so that its mean register arrival matches that of ``clk`` at the slow corner. The figures of run V come from the clock report on the ECO's final database and SPEF, for a rising edge at the pin taken midway between early and late arrival.

===========  ============  ============  ===============  ========================  ========================
clock        period        shift period  insertion limit  insertion, run V          skew, run V
===========  ============  ============  ===============  ========================  ========================
``clk``      941.176 ps    10 ns         350 ps           343.9 ps SS, 223.2 ps FF  56.5 ps SS, 54.5 ps FF
``clk_axi``  1,882.352 ps  10 ns         420 ps           309.4 ps SS, 188.6 ps FF  10.4 ps SS, 8.5 ps FF
===========  ============  ============  ===============  ========================  ========================

Every SRAM clock pin sees the edge 15 to 45 ps before the mean arrival of its 64 nearest registers at SS (18.0 to 38.1 ps in run V) and 5 to 45 ps at FF (17.7 to 33.1 ps), so the SRAM read paths gain that time. The clock report in the views gives each SRAM's arrival, lead and the skew to the registers it talks to; run V's is committed beside its run record. At the ports, sign-off measured the skew of the port registers at SS at 21.3 ps on ``clk`` (limit 47.1 ps; 22.9 ps at FF) and 5.6 ps on ``clk_axi`` (limit 94.1 ps), and the clock slew at TT at 22.7 ps (limit 60 ps). The insertion delay of ``clk`` at SS, 343.9 ps, is 6 ps inside its limit.

Resets
------

Both resets are synchronous and active low, and each is registered at its pin on its own clock. Each must therefore be driven in the domain of its clock, within the input budget given below, and held low for at least its minimum length while its clock runs. A reset of one domain alone leaves the other domain running, as Pegmatite-SPG specification, Resets describes. The ports of a domain in reset accept and send nothing until three edges of its clock after the reset rises (Pegmatite-SPG interface, Reset behaviour at the ports).

=============  =======  ====================  ==========================================================
reset          clock    minimum length        clears
=============  =======  ====================  ==========================================================
``rst_n``      clk      8 ``clk`` cycles      the core: lanes, edge list, merger, shadow settings,
                                              counters and error bits
``axi_rst_n``  clk_axi  4 ``clk_axi`` cycles  the register file, with the committed set, the interrupt
                                              mask and any transfer in progress
=============  =======  ====================  ==========================================================

Scan
----

Every register is a scan flip-flop on one of 12 chains, which are split by clock so that no chain crosses between the clocks. In scan shift ``scan_en`` and ``scan_mode`` are held at 1, and in functional mode both are held at 0. The clock gates take ``scan_en`` on their test pin, so every register shifts. ``scan_mode`` is set in both modes by the constraints but reaches no logic, because the block has no asynchronous reset and no clock mux. The scan flip-flops (SDFH) have an inverted output only, so each stage inverts the shifted data. The scan shift simulation (``make scan-shift``) passed through all 12 chains of the ECO's netlist in run V with a 1,537-bit pattern, and failed, as it must, on a copy with two scan inputs swapped.

=======  =======  ====================  ==============================================
chains   clock    flops a chain, run V  pins
=======  =======  ====================  ==============================================
0 to 10  clk      1,519 to 1,520        ``scan_in[0..10]`` to ``scan_out[0..10]``
11       clk_axi  497                   ``scan_in[11]`` to ``scan_out[11]``
=======  =======  ====================  ==============================================

Port budgets
------------

A budget is the time that the path outside the block may take, counted from the mean clock arrival at the block's registers rather than from the clock pin. The constraints set each input and output delay with ``at_mean_arrival``, which takes the register nearest the mean arrival of its clock at each corner as the reference pin, and they are read again after the clock tree so that the budgets follow the built tree. The rest of each period is left to the block (Pegmatite-SPG specification, Timing budgets). Every input is registered before any logic, and every output comes from a register. The minimum delay outside is 0 at every port. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load.

==============================================================  =======  ==========================
ports                                                           clock    maximum delay outside
==============================================================  =======  ==========================
``edge_in_data``, ``edge_in_valid``, ``edge_in_ready``          clk      376 ps
``shot_out_data``, ``shot_out_valid``, ``shot_out_ready``       clk      423 ps
``s_axil_*``, ``irq``                                           clk_axi  941 ps of 1,882 ps
``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,             clk      376 ps
``scan_out``
``axi_rst_n``                                                   clk_axi  376 ps
every port in scan shift (the register bus, ``axi_rst_n`` and   clk or   4 ns of 10 ns
chain 11 on ``clk_axi``)                                        clk_axi
==============================================================  =======  ==========================

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs from the cell rails on M1 and M2 through straps on M5 at a 2.7 um pitch, on M6 at 5.4 um and on M7, M8 and M9 at 10 um, with denser M5 straps over each SRAM (Pegmatite-SPG specification, Power grid). The M9 straps are 1.6 um wide, run north to south across the core, and are the supply pins of the block, 30 for each rail. The block is fed over these straps. The top-level mesh and the ASIC's bumps connect to them along their length, and no other layer carries a supply pin.

Sign-off computes the static drop of the block from its M9 supply pins down, with the pins as ideal sources, at the power of the workload. The specification limits this drop to 2% of the supply on each rail. The drop of the top level from its bumps to the M9 straps adds to the drop of the block, so it must fit in what the ASIC's own IR-drop budget leaves after the block's share.

The SRAM power is an estimate of 3 mW for each 128x64 bank and 5 mW for each wider SRAM, 54 mW in all at ``LANES = 4``. Sign-off adds it to each macro's own Liberty power, so the block power and the drop rest on that estimate and are estimates too.

Run V gives these figures, on the ECO's database. The block's current is its power over the 0.7 V supply, and the share is the drop over the limit of 2% (14 mV).

=====================================================  =============================  ===============================
figure                                                 value                          source
=====================================================  =============================  ===============================
four 64x256 lane SRAMs at 5 mW each                    20 mW, estimate                specification
eight 128x64 banks at 3 mW each                        24 mW, estimate                specification
two 256x128 merger SRAMs at 5 mW each                  10 mW, estimate                specification
block power, functional mode, typical corner,          163.0 mW                       sign-off on run V, power
workload activity, SRAMs' Liberty power and the
estimate included
of which the SRAMs, on sign-off's count                118.9 mW                       sign-off on run V, power
of which the clock tree, registers and logic           20.5, 17.8 and 5.8 mW          sign-off on run V, power
current on each rail                                   233 mA                         163.0 mW at 0.7 V
static drop on ``VDD``                                 0.94% (6.59 mV), 47% of the    sign-off on run V, ir
                                                       limit, at bank 2
static drop on ``VSS``                                 1.55% (10.9 mV), 78% of the    sign-off on run V, ir
                                                       limit, at a clock buffer of
                                                       the manager's sweep clock
                                                       on a rail that the grid
                                                       leaves unstrapped for
                                                       29.6 um under banks 5 and
                                                       6 (the record The VSS drop
                                                       of run V: a rail that the
                                                       grid leaves unstrapped
                                                       under the bank pair)
=====================================================  =============================  ===============================

The drop is computed with the block's 30 M9 supply pins of each rail as ideal sources. The top level's drop from the bumps down to those straps must fit in the rest of the ASIC's budget. The sign-off command does not judge current density in the grid, and the kit's technology LEF gives no current-density limit (``DCCURRENTDENSITY``).

Views
-----

``make views`` writes the hand-off views from the final database of the run.

======================  ==============================  ===================================================================
view                    modes and corners               use
======================  ==============================  ===================================================================
GDS                                                     the routed layout with the kit's cell layouts, for the top-level
                                                        stream. The kit's SRAM macros have no layout, so their cells are
                                                        empty and the SRAM layouts must be merged at the top level.
LEF abstract                                            outline, signal pins on M5, supply pins on M9 and obstructions,
                                                        for top-level floorplanning and routing
Liberty                 func and scan_shift, slow (SS)  timing models of the routed block with its extracted parasitics,
                        and fast (FF)                   for top-level timing. Their arcs start at the ports, without the
                                                        driver that the constraints assume.
routed netlist          with and without the physical   top-level LVS, and gate-level simulation and flat timing
                        cells
SPEF                    one extraction, read at both    flat timing of the ASIC with the block inside. The kit has one
                        corners                         set of extraction rules.
SDC                     func and scan_shift             the constraints of each mode written out with their values, so
                                                        that they can be read without the sign-off command
slack summary           func and scan_shift, slow and   worst setup and hold slack of the block alone, from the same
                        fast                            session as each Liberty model
clock report                                            insertion delay at every SRAM and the skew between each SRAM and
                                                        its neighboring registers, at SS and FF
manifest                                                the list of files in the hand-off, the command that made each and
                                                        the commit
======================  ==============================  ===================================================================

The Liberty models and their slack summary are written from the constraints without ``set_driving_cell``, because the model writer would count the driver into every arc, the clock port's too. An input port therefore switches with an ideal edge in the summary, and hold from a port to its first register reads worse than with the driver that the constraints assume. In run V the summary gives setup +5.6 ps and hold +14.1 ps at SS and hold +5.4 ps at FF in both modes, where sign-off, with the driver, reads hold +6.8 ps at FF. The top level's own driver adds its delay to those arcs.

Both the models and the SDC views leave the test pins of the clock gates unknown to the timer (``set_logic_dc``). With ``scan_en`` held at 1, OpenSTA passes only the falling edge through the kit's ICG cell, so the registers behind the gates would have no clock in scan shift, and chains 0 to 10 would have no arcs. The written SDC keeps those lines, and a top level that times the block flat in OpenSTA needs them too.

Sign-off results
----------------

The sign-off command ran every check on the ECO's final database and stream in run V (``signoff run signoff/pspg_hold_margin.toml -j 12``), and ended ``SIGNOFF PASS pspg_hold_margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (its output is committed beside the run record; record was not applicable because the run wrote its figures to ``runs/signoff.csv``). In the same run, the final database before the ECO passed its own configuration (``SIGNOFF PASS pspg: 28 passed``).

=============  =========================================================================================
check          result on run V's ECO database
=============  =========================================================================================
function       lock, design, bench (16 items), coverage (98.7% of lines, 98.1% of branches), mutants
               (96.7% of all, 90% of control), gatesim (every run on the synthesized and the routed
               netlist), size, equiv, rtl (not a full proof: 90 of 54,350 compare points rest on
               random cycles), structure, crossings, goals (hold 6.8 ps against at least 6; 0.9516
               shots a cycle; die 61,838 um2)
timing         slack (setup +5.9 ps at SS; hold +6.8 ps at FF, +8.8 ps at TT and +9.4 ps at SS in
               both modes), clocks (port skew, clock slew 22.7 ps at TT), electrical (no pin over a
               slew or capacitance limit; worst slew 307.8 ps at SS, worst capacitance 19.43 fF of
               23.04), sdc, constrained, exceptions, parasitics, corners
layout         placement, macros, grid, routing (0 violations, 0 of 189,315 nets open), power
               (163.0 mW), ir (0.94% on ``VDD``, 1.55% on ``VSS``), drc, lvs
frozen         ports, pins, pin order, outline, logic and placement unchanged from the final
               database (4 cells added, 56 resized, none moved or removed)
N/A            antenna (the kit has no antenna rules), rebuilt, levels, faults: nothing to judge
               in this configuration; record: figures written, not compared
=============  =========================================================================================

The project's own checks ran beside it on the same database and passed, each also failing on its planted faults as it must: the floorplan check (pin order, macro orientation, layers), the clock report at SS and FF, the hold-buffer area (2.87% of the standard-cell area) and SLVT share (1.59% of the standard cells), the four-state simulation (8 control outputs known in each of 400 cycles after reset) and the scan shift simulation.

The final database's hold is thin: +0.6 ps at FF in both modes (run V; release 1.0's was +1.4 ps). The sign-off command's notes on closing (asap7, at 20,000 cells and more) report hold inside a block 4 to 6 ps worse in flat timing at the top than in the block alone, and the final database leaves no such margin. The hold-margin ECO gives it.

Sign-off does not judge flat timing of the ASIC with the block inside, the Liberty views against the layout, or whether the budgets of the two levels match. These are left to chip integration. It does not judge current density in the grid either. The SRAMs have a typical timing view only, derated by 10%, so every timing figure that runs through them is an estimate, and DRC and LVS ran with the SRAM cells empty, taken as their LEF pins. In run V the DRC deck ran on 131 of the die's 651 windows, which the sign-off command draws, and LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck; neither compares devices. 

Hold-margin ECO
---------------

The hold-margin ECO is a script on the final database (Pegmatite-SPG specification, Hold-margin ECO). In run V it made 56 threshold swaps and added 4 hold buffers, and routed the 20 nets that the buffers left without a wire, with every other wire of the block unchanged. Ports, pins, pin order, outline, logic and the place of every cell of the final database are unchanged, which the sign-off command's frozen check holds. Its database is the hand-off, and ``make views`` writes the views from it. In run V sign-off read, with the constraints' driver:

==========================  ======================  ======================
figure                      final database (run V)  hold-margin ECO (run V)
==========================  ======================  ======================
hold at FF, both modes      +0.6 ps                 +6.8 ps
hold at TT / SS             +8.3 / +9.4 ps          +8.8 / +9.4 ps
setup at SS                 +5.9 ps                 +5.9 ps
views' summary, hold at FF  not written             +5.4 ps
views' summary, hold at SS  not written             +14.1 ps
==========================  ======================  ======================

The views' slack summary is written from the constraints without ``set_driving_cell`` (see Views). Without the driver every input port, the clock ports too, switches with an ideal edge. A path between registers therefore reads the same in the summary as in sign-off, since both its clock edges lose the same delay. A path from an input port loses the driver's delay on its data and on its capturing clock, which differ by a few picoseconds: on release 1.1's ECO database (run Q's, which is run R's bit for bit), the worst port path, ``edge_in_data[211]`` to ``u_ingest.data_pin[211]``, read hold +5.4 ps at FF without the driver and +7.1 ps with it, in one session; that path was not read on run V's database. The top level's own driver and clock tree take the place of both. Flat timing at the top, 4 to 6 ps worse than the block alone by the sign-off command's notes, would leave the ECO's worst paths about 1 ps above 0.
