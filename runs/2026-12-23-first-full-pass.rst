First pass through the clock tree and routing
=============================================

Run E took the netlist of run D's RTL through scan stitching, the clock trees and routing, to find every class of miss at this size. Run F placed the RTL with the first round of timing fixes in the lanes, ingest, manager, merger and formatter. Timing is at the SS corner with the specification's uncertainty and 5% derating, from the stage's own parasitic estimate.

Run E: scan chains and placement
--------------------------------

RTL e691b8c, flow b82bd7e, 8 threads. Synthesis gave 166,530 cells (16,281 flip-flops), the floorplan a core of 297.43 by 196.83 um at 53.97%. After global placement the scan flops were cut into 12 chains by location::

   scan chains: chain 0 1434 clk; chain 1 1435 clk; ... chain 10 1435 clk; chain 11 500 clk_axi; tie cells removed: 1030
   worst slack max -320.2
   tns max -118692.0
   utilization at placement 54.97%

The floorplan check traces all 12 chains on the placed database. The placed slack is that of run D, so stitching cost nothing visible. The four-state simulation and the scan shift simulation pass on this placed netlist (``make xprop``, and ``make scan-shift`` with all 12 chains at their flow lengths, 1,452-bit pattern).

Run E: clock trees
------------------

The first tree was built with the SRAM clock pins left on their nets. The tree builder then put the SRAMs and the six clock gates on a tree of their own, and the SRAMs were clocked hundreds of picoseconds away from their registers. Hanging each SRAM on the input of its nearest leaf buffer was the next try, and failed the other way: most of the registers beside the SRAMs are behind clock gates, the nearest ungated leaves were in the ingest along the south edge, and the long wires gave the lane SRAMs 1,466 ps of latency and a hold miss of 1,088 ps.

The flow now builds each SRAM's own branch (``hang_macro_clocks`` in flow/lib/stage.tcl): it finds the nearest buffer of the SRAM's own ungated clock whose output arrives at least 90 ps before the SRAM's 64 nearest registers of the same unit, and grows a chain of BUFx4 beside the SRAM until the clock pin is about 30 ps ahead of those registers. Each round of the search costs one timing update, so the chains grow in three rounds for all SRAMs at once::

   clock: g_lane\[0\].u_lane.u_sram.u_ram at 298.3 ps through delaybuf_4_clk and 3 buffers; its 64 nearest registers (within 64 um) at 336.2 ps on average
   clock: u_aem.g_bank\[0\].u_bank.u_ram at 328.2 ps through delaybuf_4_clk and 4 buffers; its 64 nearest registers (within 30 um) at 348.4 ps on average
   clock: u_merge.g_list\[0\].u_list.u_ram at 302.8 ps through delaybuf_4_clk and 4 buffers; its 64 nearest registers (within 130 um) at 333.5 ps on average
   clock: clk_axi mean arrival 359.6 ps after 6 delay buffers, clk 344.8 ps

Every SRAM lands 20 to 40 ps ahead of its neighbors. The register clock needed six delay buffers at its root to reach the core clock's mean arrival. Hold repair with ``scan_en`` free inserted 4,072 hold buffers (0.9% of the area) for 2,051 endpoints, most of them SRAM inputs; two passes of setup repair followed::

   worst slack max -310.9
   tns max -31208.0
   worst slack min 4.9
   Design area 33179 um^2 57% utilization.

The core clock's mean register arrival is 345 ps at the slow corner, and the ungated branch through the ingest reaches 413 to 419 ps, over the 350 ps insertion limit. The clock gates and four to five buffer levels under each lie on every gated path.

Run E: global routing
---------------------

With the stock layer adjustment of 0.25 the router was still removing overflow after 20 minutes of extra iterations, so the run was stopped. With 0.15 and at most 20 extra iterations it finished in 15 minutes with no overflow::

   M2             1461263        781192           53.46%             0 /  0 /  0
   M3             1856595        895558           48.24%             0 /  0 /  0
   Total          8669387       2843998           32.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1968654 um

The largest net had 16,288 pins: ``scan_en``, which the port buffering and design repair had skipped because the functional constraints hold it constant. From run F on the flow lifts that case analysis around the repair, so the net gets a buffer tree.

With global-route parasitics the setup slack fell to -542.5 ps (TNS -290.4 ns). The worst paths are in lane 3, where single x1 inverters drive 40 fF of routed wire with 550 to 660 ps of slew. Design repair was not run after global routing in this run, so these slews reach detailed routing; the next run repairs slew and capacitance on the routed estimate before detailed routing. Hold repair at global routing added 314 buffers and left +5.0 ps.

Run E: detailed routing
-----------------------

The first detailed routing was ended by the kernel's out-of-memory killer 60% into the router's first iteration, at 40.4 GB of the machine's 47 GB::

   Completing 60% with 35601 violations.
   elapsed time = 00:22:44, memory = 40394.40 (MB).
   Out of memory: Killed process 28902 (openroad.bin) total-vm:42284632kB, anon-rss:41592444kB

The memory grows from 4.4 GB after track assignment to 16.6 GB in the first tenth of the iteration, which follows the design's size (a flat 59,000-cell ASAP7 block is known to need about 19 GB). The machine was given 24 GB of swap space for the next try, which is not part of the flow and has to be set up again on a new machine. A rerun of global routing with design repair, which would also have given ``scan_en`` its buffer tree, was stopped after 35 minutes in the repair so that routing could start again in time.

The second try, from the same global routing, finished the first iteration in 38 minutes at 46.5 GB with 10 GB in swap, and left 63,217 violations::

   Completing 100% with 63217 violations.
   elapsed time = 00:38:19, memory = 46489.59 (MB).

With the later iterations at a similar pace the router would have needed most of a day, so it was stopped, and a third try routes with ``ROUTER_ITERATIONS=1`` so that the pass reaches fill, extraction and the stream: with ``-droute_end_iter 1`` the router ran its iterations 0 and 1. Its result is given at the end of this record.

Run F: placement with the first round of timing fixes
-----------------------------------------------------

RTL 74a91f3: the lane registers ``opening_busy``, decodes its settings and head band ahead of use and gives each axis its own copy of its step controls; the ingest makes its opening compare a cycle ahead; the merger keeps its strip buffer and trapezoid queue as rings; the manager keeps its sorter head as a one-hot register and splits its insertion compare over two cycles; the formatter loads its output register on every free cycle. The bench passes every run and the workload gives 0.9516 shots a cycle. ``make place BUILD=build/pspgF THREADS=4``::

   170228 cells (159,469 without buffers and ties)
   pass 2: core 299.43 x 198.18 um, utilization 54.03%
   worst slack max -77.7
   tns max -14175.1
   g_lane[0].u_lane.u_reached_x/D (SDFHx1_ASAP7_75t_R)  849.96  927.67  -77.71 (VIOLATED)
   u_aem.slot_select[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  884.86  948.96  -64.10 (VIOLATED)
   u_aem.head_entry[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  889.21  950.83  -61.62 (VIOLATED)

=========================  ==========  ==========
placement                  run E       run F
=========================  ==========  ==========
WNS (ps)                   -320.2      -77.7
TNS (ns)                   -118.7      -14.2
cells after synthesis      166,530     170,228
=========================  ==========  ==========

The fixes cost 3,700 cells, and the netlist is further over sign-off's size bar of 150,000 cells without buffers and ties.

.. image:: img/4_place_run_f.png
   :width: 480

Run G: placement of the frozen RTL
----------------------------------

RTL 59591f2, the second round of timing fixes. In the lanes: a doubling takes its sum from the existing ahead adder, the bound after a halving is compared in the halving's first cycle and registered, the reach compares are single carry-save sums, the divider's span and magnitude get a cycle of their own in the seek, and the SRAM address decodes a copy of the state; the merger takes its band height from flops of its own in the ingest. In the manager: bank read enables are registered a cycle ahead for each step the merge can take, the head register has its own clock gate, and the strip generator's ready comes from a flop. In the merger: the SRAM address registers load every cycle and its compares start from flops. The bench passes every run with 0.9516 shots a cycle, coverage is 99.0% of lines and 98.2% of branches, and the mutants pass at 27 of 30 and 19 of 20. ``make place BUILD=build/pspgG THREADS=4``::

   170139 cells (159,649 without buffers and ties), 17,269 flip-flops
   pass 2: core 300.24 x 198.72 um, utilization 54.01%
   worst slack max -7.2
   tns max -39.1
   worst slack min -11.9
   g_lane[0].u_lane.u_reached_y/D (SDFHx1_ASAP7_75t_R)  846.16  853.35   -7.19 (VIOLATED)
   g_lane[2].u_lane.link_slot[22][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  889.71  892.01   -2.31 (VIOLATED)
   utilization at placement 55.11%

=========================  ==========  ==========  ==========
placement                  run E       run F       run G
=========================  ==========  ==========  ==========
WNS (ps)                   -320.2      -77.7       -7.2
TNS (ns)                   -118.7      -14.2       -0.04
cells after synthesis      166,530     170,228     170,139
=========================  ==========  ==========  ==========

Run G is within 5% of the period at placement, with ideal clocks. The repair stops near zero, so the figure says little about the margin that the clock tree and routing will need; run E lost 230 ps between placement and global routing, most of it on wires that placement estimated short. Hold (-11.9 ps) is read before any clock tree. The RTL of run G is the frozen RTL, and its outline is the one that the specification states.

.. image:: img/4_place_run_g.png
   :width: 480

Run E: the routed result
------------------------

The third try routed in 1 hour 23 minutes on 8 threads (9 hours 47 minutes of CPU), with a peak of 47.8 GB and part of it in swap::

   Completing 100% with 16966 violations.
   [INFO DRT-0199]   Number of violations = 17768.
   Total wire length = 1667183 um.
   Total number of vias = 2201973.

=========================  ===========  ===========
detailed routing           iteration 0  iteration 1
=========================  ===========  ===========
violations                 63,217       17,768
=========================  ===========  ===========

The 17,768 router violations are what the two iterations left; the stock 64 iterations were out of reach in a session at this size and memory. Fill, extraction, the stream and the whole sign-off run on this database were not reached in the session, so there are no sign-off figures of a routed database yet. The routed netlist is that of e691b8c, before the last two rounds of timing fixes and before RTL freeze.
