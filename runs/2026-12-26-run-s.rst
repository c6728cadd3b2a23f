Run S: the first layout of the band-topology RTL
================================================

Run S is ``make gds THREADS=12`` in the checkout of the repository at commit 5277004, the RTL that mends the faults of the design review's cases 21 to 23 (sides that close at the boundary below their end, chords at chain joints on a boundary, crossed strip bottoms, DONE held for a ``clk_axi`` edge). The build folder was empty and the flow scripts were those of release 1.1. Nothing else of weight ran beside it, except a CI run of the repository (about 20 minutes, beside global routing) and three mutant draws of the sign-off command (4 jobs each, one after another, beside the hold repair of global routing). The run did not reach a final database: the ECO stage's in-place routing ran out of memory.

Timeline
--------

=======================================  ===========  ===============================================================
step                                     time         notes
=======================================  ===========  ===============================================================
synthesis                                4 min        19:25 to 19:29, 169,879 cells on Yosys's count
floorplan, grid, global placement        5 min        to 19:34
placement                                4 min        to 19:38
clock tree (both steps)                  9 min        19:38 to 19:47
global routing and repairs               2 h 1 min    19:47 to 21:48, most of it in the hold repair
detailed routing                         52 min       21:48 to 22:44, 7 iterations (49,563, 8,143, 5,911, 153, 10, 3,
                                                      3, 0 violations), peak 40.1 GB
extraction and the ECO's shift session   7 min        to 22:51
ECO, functional session                  22 min       22:51 to 23:13, killed by the kernel's OOM killer in its
                                                      routing pass
=======================================  ===========  ===============================================================

Figures by stage
----------------

Timing at SS with the specification's uncertainty and 5% derating, as the stage reports give it.

===============================  ============  ============  ===========================================================
stage                            setup (ps)    hold (ps)     notes
===============================  ============  ============  ===========================================================
clock tree                       +0.1          +4.9          placement estimate
global routing, after repairs    -46.6         -13.9         TNS -268.6 ps; design area 34,398 um2 (58%); no overflow,
                                                             1,846,615 um of wire
routed and extracted             -63.8         +2.2          the ECO stage's first reading
ECO stage, after its repairs     +5.6          +2.3          on its own estimate; not routed
===============================  ============  ============  ===========================================================

The global-route stage's repairs: design repair found 866 slew and 53 capacitance misses and inserted 1,387 buffers, hold repair found 3,400 endpoints under its 12 ps margin and inserted 526 hold buffers, and setup repair started at -150.4 ps on 3,135 endpoints and ended at +9.2 ps on its own figures with 193 buffers and 1,580 cells resized (1,395 of them to a faster flavor, RSZ-0062). After the detailed placement and the incremental global routing that follow it, the stage's report read -46.6 ps at ``u_aem.stage_slot_entry[0][18]`` (from ``u_aem.g_entry_select[1].g_bit[1].u_flop``), the manager's read selection, whose RTL did not change. Run R's stage ended at +5.3 ps and took 40 minutes.

Clock
-----

Lane 0's SRAM hangs on a tap at the root's delay buffer in the center of the die, like the other lane SRAMs, and its feed runs about 120 um west past the bank cluster. The clock-tree stage put it 28.2 ps ahead of its 64 nearest registers on the placement estimate, and the global-route estimate put it 94.4 ps behind them::

    clock: g_lane\[0\].u_lane.u_sram.u_ram at 303.6 ps through delaybuf_7_clk and 3 buffers; its 64 nearest registers (within 55 um) at 331.8 ps on average
    clock: g_lane\[0\].u_lane.u_sram.u_ram leads its registers by -94.4 ps (window 22 to 45), a delay buffer takes 25.2 ps: 2 buffers removed
    clock: g_lane\[0\].u_lane.u_sram.u_ram at 395.7 ps, -38.4 ps ahead of its 64 nearest registers

With its chain's two delay buffers removed it stayed 38.4 ps behind, so the hold repair met thousands of paths into that SRAM (the worst at the start, -59.2 ps at ``wd_in[66]``). On the extracted wires the ECO stage read it 3.0 ps ahead after its four chain cells went to SLVT, under the window's 15 ps. The ECO stage also read the skew of ``clk`` at 119.1 ps at SS and brought it to 106.9 ps with 37 leaf buffers to SLVT, against the specification's 80 ps; it found no leaf buffer at either end of the tree left to change. Run R's clock report read 72.5 ps. Both would fail the project's clock report, which was not run, since there is no final database.

ECO stage
---------

The ECO stage's functional session set the SRAM leads (lane 0 above, bank 6 and merger 1 one chain cell each), mended 70 pins over the slew limit on 15 nets in three rounds (15 drivers to SLVT, 6 made stronger, 1 buffer), moved 121 cells to SLVT on 11 paths (setup -63.8 to +5.6 ps) and left hold at +2.3 ps, with one path under its 1 ps margin and no cell left to swap on it. Ten instances changed their layout, and 225 nets were to be routed again in place. That routing pass ran on 8 threads::

    Completing 10% with 0 violations.
    elapsed time = 00:01:22, memory = 28380.30 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:03:11, memory = 42446.94 (MB).
    Killed

The kernel's log shows the OOM killer ending ``openroad.bin`` at 48.98 GB of resident memory. This is the limit that the README lists for the release's ECO stage (41 GB on 8 threads a fifth into its first iteration after run P): the stage routes in place, and every routed net is loaded into every clip. Release 1.0's build needed no routing in this stage, and this build is the first that does. A second attempt of the stage, ``make eco THREADS=4``, started at 23:16 from the same routed database, ran its extraction and both sessions again and reached the same repairs (setup +5.6 ps, hold +2.3 ps, the same 225 nets). Its routing pass on 4 threads did not run out of memory, but it came within a few hundred megabytes of it: the machine's used memory rose to 47.8 GB in each fifth of an iteration and fell back, and the router reported up to 46.6 GB. Iteration 0 took 23 minutes and ended with 552 violations, and iteration 1 stood at 408 violations halfway, at 00:21. With up to 12 iterations of about 23 minutes each, the pass could not end within the session, and it was stopped at 00:25, with iteration 1 at 289 violations at seven tenths, to free the machine for a CI run.

.. image:: img/5_route_run_s.png

The routed database, drawn from ``5_route.odb`` with the flow's picture script (macros by role).

What was not run
----------------

No final database or stream exists, so neither sign-off configuration, the hold-margin ECO, the views nor the project's own checks ran on this layout. The die, core and pin placement come from the unchanged floorplan scripts and equal release 1.1's, but no check on a final database confirms them.

Next
----

* Route the ECO stage's changed nets with every other wire held, as the hold-margin ECO does, instead of in place.
* Give lane 0's SRAM a feed that does not cross the bank cluster, or a tap nearer to it, so that the two estimates agree, and find why the skew of ``clk`` grew from 72.5 to 119.1 ps.
* Repair setup again after the global-route stage's detailed placement, which took the stage from +9.2 to -46.6 ps.
