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

Not done in this run
--------------------

- The timing ECO on the routed database (``make eco``) stopped in its repair with RSZ-0074 (``Failed to build tree from global routes``) on guides that were rebuilt after detailed routing, so it stands apart from the chain and the final stage reads the routed database.
- The whole sign-off run, the project's own scripts, the four-state and scan shift simulations have not run on this database.

Checks on the routed database
-----------------------------

The project's clock report on the extracted SPEF (``make own-checks``)::

   clock report, slow corner
   clk       16791 sinks, insertion delay  343.1 ps (limit 350), skew   86.0 ps (limit 80)
   clk_axi     500 sinks, insertion delay  316.2 ps (limit 420), skew    9.0 ps
   clock report, fast corner
   clk       16791 sinks, insertion delay  221.1 ps (limit 350), skew   80.0 ps (limit 80)
   hold buffers: 3490, 254.4 um2, 1.14% of the standard-cell area (limit 10%)
   threshold-voltage check: passed, SLVT 0.00% of standard cells (limit 25%)

The whole sign-off run (``signoff run signoff/pspg.toml -j 8``) was started on this database at the end of the session. Its first results::

   PASS  lock, design, bench, coverage, equiv, gatesim (24 of 24), mutants, placement
   OPEN  size         1 of 2 items passed
   FAIL  structure    7 constant outputs and 36 unread inputs not listed under [[allow]]
   FAIL  rtl          2915 of 16369 registers' next states differ from the RTL; 511 of 2506 macro inputs differ

The constant outputs and unread inputs are fields that the formats leave unused (edge record bits 255:235, shot record bits 127:123, the low response bit, the byte offset and protection of the register bus, register data above bit 27, and ``scan_mode``); they are now listed under [[allow]] with their reasons. The rtl failure is not diagnosed: equiv proves the final netlist equal to the synthesized one, and the bench passes on both netlists. The timing, layout and deck checks had not reported when this record was written, and the floorplan check, the four-state and scan shift simulations and the fault targets were not run.

.. image:: img/6_final_run_h.png
   :width: 480
