Run H: the frozen RTL through detailed routing
==============================================

RTL 59591f2 (frozen), flow ece9aa7 to the final stage of the next commits, 8 threads. Synthesis, the floorplan and placement repeat run G exactly (-7.2 ps placed, 17,269 flops, 12 chains of 1,524 to 1,525 flops on ``clk`` and one of 500 on ``clk_axi``). Timing is at the SS corner with 5% derating, from the stage's own parasitics; the final figures use the extracted SPEF.

Clock tree
----------

At the tree stage (estimated M5 clock wires) the core clock reaches its registers at 330 to 379 ps late-derated. The ungated branch carries nine delay buffers from the builder's latency balancing, so it follows the gated branches, and each gated branch lies behind a clock gate clocked at about 127 ps. Larger sink clusters (24 sinks, 50 um) saved about 9 ps of the latest arrival, and a BUFx16f root buffer at the clock pin made it later, because the builder balanced again with more delay buffers; neither went into the flow.

After the SRAM clock pins were hung back, the clock report (placement estimate) read 423.8 ps insertion and 159.7 ps skew. All 15 chains tapped the same trunk buffer ``delaybuf_7_clk`` and hung about 1,500 um of wire on it, which made every ungated register later. Each chain now starts with a BUFx8 feed beside its tap::

   before: clk 16791 sinks, insertion delay 423.8 ps (limit 350), skew 159.7 ps (limit 80)
   after:  clk 16791 sinks, insertion delay 409.3 ps (limit 350), skew 128.1 ps (limit 80)

The latest register is in the ingest, on the ungated branch. The clock report estimates clock wires at the platform's resistance here, so these figures are pessimistic; the report has not run on the extracted SPEF.

Clock tree stage: WNS -71.4 ps with one violating endpoint, the clock-gate enable of lane 3, whose enable starts at an ingest register clocked about 265 ps after the gate. 4,270 hold buffers, hold +4.8 ps.

Global routing
--------------

Global routing took 1 minute 30 seconds with no overflow (M2 50.2%, M3 46.0%, 1,832,793 um). With ``scan_en`` buffered at placement, design repair took seconds (176 buffers for 97 slew faults). Setup repair at global routing is on again: two passes took WNS from -311.5 to -90.4 ps (TNS -2.08 ns), hold -5.1 ps. Eight passes gave -104.8 ps, so the default stays at two. Every path within 60 ps of the worst is in lane 3's ``u_axis_x``, whose 347 registers spread over 72 by 50 um between the merger SRAMs and the east lane SRAMs, against 27 by 33 um in lane 1. The worst path runs through a synthesis buffer tree of fanout 10 (BUFx3 driving 31 fF, 131 ps) and loses 48 ps of skew inside the lane.

Detailed routing
----------------

Four iterations (``ROUTER_ITERATIONS=3``) took 1 hour 32 minutes on 8 threads with a peak of 47.8 GB, partly in swap::

   iteration 0  71,866 violations  28 min
   iteration 1  15,152
   iteration 2  11,837
   iteration 3     548
   Total number of vias = 2158120.

Final stage
-----------

Filler placement first stopped with DPL-0050 (no filler for the RVT implant), so each threshold flavor now gets its own fill. With the extracted SPEF read for each corner::

   worst slack max -126.3
   tns max -12798.6
   worst slack min -6.2
   tns min -84.3
   Design area 33877 um^2 57% utilization.

The stream first stopped because KLayout takes the format from the file name and was given ``6_final.gds.tmp``; the rule now writes ``6_final.tmp.gds``, and the stream of run H was then written (``make gds``, KLayout def2stream with the kit cell layouts; the SRAM cells are empty).

=========================  ===========  ===========  ===========  ===========
stage                      WNS (ps)     TNS (ns)     hold (ps)    other
=========================  ===========  ===========  ===========  ===========
placement (run G)          -7.2         -0.04        -11.9
clock tree                 -71.4        -0.07        +4.8         4,270 hold buffers
global routing             -90.4        -2.08        -5.1         no overflow
final, extracted           -126.3       -12.80       -6.2         548 router violations
=========================  ===========  ===========  ===========  ===========

Timing ECO
----------

The ECO stage (``make eco``) first stopped in its repair with RSZ-0074 (``Failed to build tree from global routes``) on guides rebuilt after detailed routing. Without any global route the repair's first cell swap crashed in the router's callback. With the guides rebuilt, the changed nets estimated from placement and buffering, buffer removal, cloning and pin swaps left out, the repair ran: 538 cells resized (210 up, 328 to a faster threshold flavor) took the estimate from -126.3 to -95.7 ps. That trial was stopped before its detailed routing, because run I was routing at the same time and both would not fit in memory, so no routed ECO result exists for run H.

Checks on the routed database
-----------------------------

The project's own scripts on the final database and extracted SPEF (``make check-floorplan check-floorplan-fault own-checks own-checks-fault xprop xprop-fault scan-shift scan-shift-fault CHECKED_STAGE=6_final XPROP_NETLIST=build/pspg/6_final.v``, 53 minutes)::

   clock report, slow corner
   clk       16791 sinks, insertion delay  343.1 ps (limit 350), skew   86.0 ps (limit 80)
   clk_axi     500 sinks, insertion delay  316.2 ps (limit 420), skew    9.0 ps
   MISS: clk skew 86.0 ps is over 80 ps
   clock report, fast corner
   MISS: clk skew 80.0 ps is over 80 ps
   hold buffers: 3490, 254.4 um2, 1.14% of the standard-cell area (limit 10%)
   threshold-voltage check: passed, SLVT 0.00% of standard cells (limit 25%)
   XPROP PASS: 8 control outputs known in each of 400 cycles after reset
   SCAN SHIFT PASS: 12 chains, 1542-bit pattern, seed 1
   floorplan check: passed

Every fault target rejected its faults. The floorplan check first stopped on the routed database, because it asked the wire for its shapes by a method that this OpenROAD lacks. It now walks each wire with the wire decoder, and a third fault (one signal wire on M8) shows that the routed-layer test can fail. The earliest sink of the skew is lane 1's SRAM clock pin (257.1 ps, 30 ps early by design) and the latest a register of lane 3's ``u_axis_x`` (343 ps).

Sign-off
--------

``signoff run signoff/pspg.toml -j 7`` on this database took 1 hour 34 minutes (run without ``--record``)::

   PASS  lock, design, structure, bench, coverage, equiv, gatesim, mutants, crossings, power, placement,
         grid, parasitics, corners, exceptions, constrained, clocks, sdc, macros, goals
   OPEN  size         159,649 cells against 150,000 (listed)
   OPEN  rtl          2915 of 16369 registers and 511 of 2506 macro inputs differ from the RTL
   OPEN  routing      4 of 22 items passed (the router's 548 violations, listed)
   OPEN  slack        setup -126.3 ps at SS; hold -4.8 ps at FF (46 endpoints) and -0.9 ps at TT
   FAIL  drc          M4.AUX.3, 2 markers at (51.2, 91.5) in 131 of 651 windows
   FAIL  lvs          57 shorts
   FAIL  electrical   547 pins over the 320 ps slew limit at SS, worst 390.1 ps
   FAIL  ir           VDD 3.50%, VSS 3.84% (limit 2%), at bank 1
   ERROR record       runs/signoff.csv has no row
   power_mw=161.46 wire_length_um=1.536e+06 setup_slack_ns=-0.12634 hold_slack_ns=-0.004767

The rtl failure was traced to synthesis. Unpacked arrays were inferred as memories, and Yosys merged their words before mapping them to flops, so the flops of ``u_merge.closed_buffer[1]`` were named as bits 117 to 233 of ``closed_buffer[0]``. 974 registers of the RTL had no partner, and the registers that they feed failed with them. Synthesis now maps arrays to flops word by word before any memory pass, so that each flop keeps its element's name, which took cell area up by 0.13%.

The slew misses are flops (SDFHx1) that drive about 30 fF across lane 3, 55 um wide, which the design repair at global routing had judged within the limit. The shorts and routing misses are the router's 548 unresolved violations. The IR drop is highest around the banks and the manager's logic between them (fillers at (147.6, 157.4) read 0.6789 V), and the cause has not been analyzed. No earlier run reached the ir check.

.. image:: img/6_final_run_h.png
   :width: 480
