Run I: merger SRAMs on the south strip
=====================================

RTL 59591f2 (frozen), flow 92fa11d and later, 4 threads to global placement and the clock tree, 6 at global routing and 8 in detailed routing. Timing is at the SS corner with 5% derating, from the stage's own parasitics; the final figures use the extracted SPEF.

Cause
-----

In run H the merger SRAMs stood level with the lowest lane SRAMs (y 103 to 187 um), which is where the column layout puts them for six lanes. At four lanes that left the lower east empty and squeezed lane 3's logic into a 24 um channel between the merger SRAMs and its SRAM, so its ``u_axis_x`` registers spread over 72 by 50 um. That lane set the worst setup path at every stage after placement and the latest clock arrival of the skew.

The merger SRAMs now stand on the south strip (``merger_floor``, 24 um above the core edge), near the formatter and the shot pins as the specification places them, which frees the upper east for the logic of lanes 2 and 3. Three floorplans were taken to the clock tree from the same synthesis:

=========  ===================================  ===============  ===============
variant    merger SRAMs                         placed WNS (ps)  clock tree (ps)
=========  ===================================  ===============  ===============
run H      level with the columns, 20 um        -7.2             -67.6
I1         on the strip, 20 um from the column  -25.9            -17.5
I2         on the strip, 40 um from the column  -33.0            -1.9
I3         on the strip, 55 um from the column  -209.7           -103.5
=========  ===================================  ===============  ===============

In I1 lane 3 became compact (``u_axis_x`` 36 by 25 um) and lane 2 spread around the merger SRAMs instead. In I2 every lane sits beside its SRAM (lane 2's ``u_axis_x`` 30 by 33 um, lane 3's 33 by 27 um). I3, whose merger SRAMs stand next to the manager's logic, missed by 210 ps at placement, and its paths were not read. I2 is the new default (``lane_channel`` 40 um) and is run I. The outline does not change (die 304.56 by 203.04 um, core 300.24 by 198.72 um, 54.07%).

Synthesis now maps unpacked arrays to flops word by word before the memory passes, so that every flop keeps its RTL element's name, which run H's rtl check needs. It gave 171,042 cells (run G 170,139) and 0.13% more cell area.

Global routing
--------------

Design repair at global routing now keeps 20% margin on slew and capacitance, because routed wires in run H ran that much over the estimate on the longest nets, and hold repair from global routing on uses a 12 ps margin, because run H lost 11 ps of hold between the estimate and extraction. Global routing left no overflow (M2 51.6%, M3 44.7%, 1,760,410 um). Design repair inserted 572 buffers and resized 240 cells, hold repair 31 buffers, and two passes of setup repair took WNS from -98.9 to -20.4 ps::

   worst slack max -20.4
   tns max -42.6
   worst slack min 9.4
   Design area 34031 um^2 57% utilization.

Detailed routing
----------------

Nine iterations on 8 threads took 1 hour 51 minutes (1 hour 58 minutes for the stage) and ended with no violation, with a peak of 47.8 GB, partly in swap::

   violations by iteration  70,026  14,260  11,691  758  110  11  9  9  0
   Total number of vias = 2172983.
   [INFO ANT-0002] Found 0 net violations.

Final stage
-----------

Fill placed 801,963 cells. With the extracted SPEF read for each corner::

   worst slack max -47.1
   tns max -4991.3
   worst slack min -2.5
   tns min -7.7
   Design area 34031 um^2 57% utilization.

The worst paths no longer gather in one lane. They end at the manager's ``bank_write_data[5]`` (-47.1 ps), in lane 0's ``u_axis_x`` and ``u_axis_y`` and in lane 2's ``u_axis_x``. Setup lost 27 ps between the global-route estimate and extraction, where the sign-off tool's closing notes (asap7, at 20,000 cells and more) report gains of 20 to 45 ps, and the timing ECO (sizing only, which gained 30.6 ps on run H's database) was not run on this one for lack of time.

=========================  ===========  ===========  ===========  ===========
stage                      WNS (ps)     TNS (ns)     hold (ps)    other
=========================  ===========  ===========  ===========  ===========
placement                  -33.0        -3.70        -11.7
clock tree                 -1.9         -0.003       +2.6
global routing             -20.4        -0.04        +9.4         no overflow
final, extracted           -47.1        -4.99        -2.5         0 router violations
=========================  ===========  ===========  ===========  ===========

Checks on the routed database
-----------------------------

The project's own scripts on the final database and extracted SPEF (``make check-floorplan check-floorplan-fault own-checks own-checks-fault xprop xprop-fault scan-shift scan-shift-fault CHECKED_STAGE=6_final XPROP_NETLIST=build/pspg/6_final.v``)::

   clock report, slow corner
   clk       16736 sinks, insertion delay  326.8 ps (limit 350), skew   84.2 ps (limit 80)
            earliest g_lane[1].u_lane.u_sram.u_ram/clk, latest u_aem.bank_write_enable[7]$_SDFF_PN0_/CLK
   MISS: clk skew 84.2 ps is over 80 ps
   clk_axi     497 sinks, insertion delay  318.8 ps (limit 420), skew   10.6 ps
   clock report, fast corner
   clk       16736 sinks, insertion delay  205.8 ps (limit 350), skew   62.9 ps (limit 80)
   hold buffers: 5191, 378.5 um2, 1.68% of the standard-cell area (limit 10%)
   threshold-voltage check: passed, SLVT 0.00% of standard cells (limit 25%)
   XPROP PASS: 8 control outputs known in each of 400 cycles after reset
   SCAN SHIFT PASS: 12 chains, 1537-bit pattern, seed 1
   floorplan check: passed

Every fault target rejected its faults, the new routed-layer fault included. Lane 1's SRAM clock pin is 42 to 68 ps ahead of its neighbors, and bank 1's is level with them (-3.4 to +6.8 ps), where the plan puts every SRAM about 30 ps ahead.

Sign-off
--------

``signoff run signoff/pspg.toml -j 8 --record``::

   PASS  lock, design, structure, bench, coverage, equiv, crossings, placement, gatesim, mutants, grid,
         drc, lvs, power, parasitics, corners, macros, exceptions, constrained, sdc, goals
   OPEN  size         160,390 cells against 150,000 (listed)
   OPEN  rtl          48 of 17329 registers differ, through 16 registers without a partner (listed then)
   OPEN  slack        setup -47.1 ps at SS (539 endpoints); hold -2.5 ps at FF (8 endpoints)
   FAIL  electrical   9 pins over the 320 ps slew limit at SS, worst 324.6 ps
   FAIL  clocks       2 clock pins at 80.2 ps slew at TT (limit 60)
   FAIL  ir           VDD 3.48%, VSS 3.81% (limit 2%), at bank 1
   FAIL  routing      6 of 7 items passed; the seventh is the pending row of run H's router violations, now stale
   power_mw=161.6 wire_length_um=1.47e+06 setup_slack_ns=-0.047138 hold_slack_ns=-0.00247
   SIGNOFF FAIL pspg (not signed off): 21 passed

The run took 1 hour 28 minutes. It read the pending rows of run H, so the rows for the electrical, clocks and ir misses were added after it, and those for routing and rtl were removed.

The rtl check now fails only on 16 bits of the lane field (bits 57:55) in the entries that lanes 1 to 3 open or continue. Each only ever loads a constant 1 and has no reset, so synthesis replaced it by the constant, and 48 registers fed by them differed from the all-zero start. With those bits listed under [[retimed]], ``signoff run --only rtl`` passes (7 of 8 items, the eighth being the pending row that it then made stale). Its notes: 90 of 54,335 compare points rest on 20,000 random cycles, and 18 registers behind the listed bits never changed in those cycles.

The clock slew miss is at ``g_lane[2].u_lane.idle`` (80.2 ps at TT, 2 pins), and the slew misses of the signals are 9 pins at most 4.6 ps over. The IR drop is that of run H within 0.03 points, so the floorplan change did not move it. It has not been analyzed.

Timing ECO trial
----------------

The ECO stage's repair ran on this routed database after the sign-off run (5_route extracted in its own session, then ``flow/pspg/route_eco.tcl``). On its own estimate (changed nets from placement, the rest from the SPEF), 321 cells resized (140 up, 181 to a faster flavor) took setup from -47.1 to +0.07 ps, and 139 hold buffers took hold from -2.5 to +12.0 ps. 1,549 instances changed and 2,222 nets lost their wires for routing again. The trial was stopped there, before its detailed routing, so no routed or extracted figure exists for it.

.. image:: img/6_final_run_i.png
   :width: 480
