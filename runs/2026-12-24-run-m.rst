Runs M and N: threshold-swap ECO, SRAM leads at global routing, and a denser grid
==================================================================================

Run M rebuilt the frozen RTL (59591f2) from synthesis with the flow of commit 811aa2f in ``build/pspgM`` on 8 threads (``make views BUILD=build/pspgM THREADS=8``). It is the first run whose estimating stages read the per-layer values fitted to run L's extraction, whose global-route stage sets the SRAM clock leads before its repairs and repairs setup to a 10 ps margin, and whose ECO stage repairs setup by threshold swaps first (commit 27d7e2a, read when make reached the stage). The grid is still run L's. Run N started from commit 08b94d0 with the denser grid (M5 at 2.7 um, M8 and M9 at 10 um) and was taken to global routing on 5 threads, to judge the grid's cost in routing resources. Both run in build folders that are not committed; the figures below come from their logs and reports.

Why
---

Sign-off's timing and layout groups on run L's ECO result (the run record Run L: the grid's rail vias, the router's memory and the ECO stage) left setup at -2.2 ps, three slew pins and a static drop of 2.9%, and its ECO routing took 3 h 30 min. Each change below answers one of these:

- Global routing repairs setup to 10 ps: with the fitted layer values the global-route estimate read run L's routed database 5.6 ps better than its extraction, with a spread of 11.4 ps.
- The SRAM leads are set at global routing, so that the ECO stage need not change the clock tree and route again: in run L the global-route estimate of every lead was within 7.3 ps of the extraction, and the extraction was 0 to 7.3 ps later, so a lead must lie 7 ps above the window's low edge there, and a retuned one is aimed at 35 ps.
- The ECO stage repairs setup by threshold swaps, which need no new wires since the kit's three flavors of a cell share their LEF geometry, repairs hold only where it misses, and holds slew to 310 ps.
- The grid (run N): see the specification, Power grid.

Run M, to global routing
------------------------

==========================  ==========  =========  =========  ==================================================
stage                       WNS (ps)    TNS (ns)   hold (ps)  notes
==========================  ==========  =========  =========  ==================================================
placement                   -14.1       -0.36      -11.7      identical to runs K and L until here but for the fitted values
clock tree                  -0.8        -0.001     -13.4
global routing (repairs)    +4.0        0.0        +5.6       0 overflow before the repairs; M2 63.2%, M3 52.3%, M4 53.2%, M5 30.5%, M6 31.0%, M7 6.2%
==========================  ==========  =========  =========  ==================================================

Synthesis to the clock tree took 42 minutes (15:27 to 16:09) and the global-route stage 72 minutes. On the global-route estimate before its repairs the leads of lane 0 (-4.4 ps), lane 2 (-0.1 ps) and bank 1 (20.2 ps) lay below the 22 ps that the stage holds; they lost two, one and one delay buffer. The design repair then inserted 894 buffers and resized 347 cells (642 slew and 31 capacitance misses), hold repair inserted 2,507 hold buffers (2,528 endpoints under 12 ps; run L 1,672), and setup repair went from -92 ps to +4.0 ps with 166 buffers and 1,680 cells resized, 1,457 of them to a faster flavor, without reaching its 10 ps margin (RSZ-0062). After the repairs lane 0 stood 51.1 ps and bank 1 46.8 ps ahead of their registers on that estimate, over the window's 45 ps: the buffer of about 25 ps is coarse against a 30 ps window that the estimate can miss by 7 ps.

Run M, detailed routing and the ECO stage
-----------------------------------------

Detailed routing took 2 h 18 min on 8 threads (run L 2 h 5 min) with a peak of 36.6 GB and no swap, and ended with no violation after 8 iterations (42,093, 5,382, 3,485, 90, 6, 5, 5, 0). Another job of 5 threads (run N) and CI's test command (8 threads, 30 minutes) ran beside it, which accounts for part of the longer time.

Extracted in its own session, the routed database read -6.1 ps of setup and -2.3 ps of hold slack at the start of the ECO stage, against -19.9 and -5.1 ps in run L: the fitted layer values and the 10 ps margin at global routing took setup from -18.6 to -10.1 ps between the global-route estimate and extraction. On the extracted wires the SRAM leads were:

==========  ===================  =========  ====================
SRAM        global route (after  extracted  ECO stage
            its repairs)
==========  ===================  =========  ====================
lane 0      51.1                 40.0       unchanged
lane 1      24.5                 23.3       unchanged
lane 2      24.8                 23.8       unchanged
lane 3      27.5                 28.4       unchanged
bank 0      39.2                 25.7       unchanged
bank 1      46.8                 41.7       unchanged
bank 2      28.4                 21.8       unchanged
bank 3      28.6                 22.5       unchanged
bank 4      22.4                 9.9        1 removed
bank 5      23.3                 13.7       1 removed
bank 6      35.0                 23.9       unchanged
bank 7      37.6                 27.9       unchanged
merger 0    28.9                 22.0       unchanged
merger 1    25.0                 16.3       unchanged
==========  ===================  =========  ====================

The global-route column is the stage's report after its repairs. Every SRAM was within the window but banks 4 and 5, which came out 12.5 and 9.6 ps later than the global-route estimate, beyond the 7.3 ps of run L. The ECO stage therefore removed a delay buffer from each, and made two drivers stronger whose nets had ten pins over 310 ps; both changes need new wires, so the ECO stage routes again.

The repair on the extracted wires then needed no hold buffer: with the two bank chains shortened, hold read +1.7 ps, and 18 threshold swaps took setup to +7.0 ps on the stage's estimate. Four instances changed (the two delay buffers removed and the two drivers made stronger), and eight nets lost their wires. The detailed router's first attempt stopped after 70 minutes on DRT-1231 at ``u_merge.queue[3][36]$_DFFE_PP_/SE``, the same pin as in run L's first attempt and on a net that the edits did not touch. The stage removed that net's wire and started again, and the session ended during that attempt, which stopped it.

The ECO stage was then changed to move a lead by the threshold flavor of its chain's cells, and a slow net's driver to SLVT, before it resizes or removes anything, since a flavor swap keeps the wires. The stage was run again on run M's routed database and extraction (``flow/pspg/route_eco.tcl`` on 4 threads, ``build/ecoT4``):

.. code-block:: text

   eco: routed slack setup -6.1 ps, hold -2.3 ps
   clock: u_aem.g_bank\[4\].u_bank.u_ram leads its registers by 22.5 ps (window 15 to 45) after 2 of its 6 chain cells went to SL
   clock: u_aem.g_bank\[5\].u_bank.u_ram leads its registers by 22.6 ps (window 15 to 45) after 1 of its 6 chain cells went to SL
   eco: slew round 1, 10 pins over the limit on 2 nets
   eco: slew round 1, 2 drivers to SLVT, 0 made stronger, 0 buffers added
   eco: slew round 2, 0 pins over the limit on 0 nets
   [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
   eco: repaired slack setup 7.0 ps, hold 1.6 ps

Every lead was then in the window, no cell changed its layout, and the stage saved its database after 18 minutes without routing.

Sign-off's timing, layout and deck groups ran on that result (final stage and stream of ``build/ecoT4`` at commit db47c35, ``signoff run --only timing,layout,decks`` on 4 threads, 2 h 38 min beside other jobs, the old grid):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 400 s
   PASS  placement    4 of 4 items passed, 898 s
   FAIL  lvs          6 of 7 items passed, 2115 s
           fail opens: 45 of 186419 nets open: _082237_ (_292137_/A2 on M1 at 160.992 123.462 um does not reach _287023_/A), ...
   PASS  power        4 of 4 items passed, 3220 s
   PASS  drc          3 of 3 items passed, 3425 s
   FAIL  electrical   13 of 14 items passed, 5060 s
           fail pending/*: nothing fails under the pending row pspg:electrical: remove the row
   FAIL  parasitics   0 of 3 items passed, 5074 s
           fail SS: 45 of 186339 loaded nets have no or partial parasitics (unrouted or open?): _000366_, _016443_, ...
   FAIL  slack        36 of 37 items passed, 5080 s
           fail pending/*: nothing fails under the pending row pspg:slack: remove the row
   PASS  corners, exceptions, clocks (16 of 16), constrained, sdc, macros
   OPEN  ir           0 of 2 items passed, 8162 s
           fail drop/VDD: 2.8999 % (at most 2), 20.3 mV at macro_clock_163214_1 (147.123, 157.41)
   FAIL  routing      5 of 6 items passed, 9503 s
           fail opens: 45 of 186417 signal nets open: _082237_ ...
   figures: ... power_mw=162.15 ... setup_slack_ns=0.007104 hold_slack_ns=0.001555 timed_endpoints=73072

Setup (+7.1 ps), hold (+1.6 ps) and slew met every limit, so the rows for slack and electrical had nothing left; those figures are optimistic, though, since 45 nets on the worst paths had no parasitics. The drop is that of the old grid, as in run L.

The 45 nets had no wire at all in the ECO's database, while run M's routed database had a wire on every net of two or more pins. A copy of the ECO stage that counted the nets without a wire after each step found none after the global routing, the extraction, the lead swaps and the slew swaps, and 45 after ``repair_timing -setup -sequence vt_swap``: the nets of the cells that the repair swapped lost their wires, although a flavor swap by ``replace_cell`` or by the database's own ``swapMaster`` keeps them. Since the stage counted a flavor swap as no change, it did not route those nets, and the detailed router, which had ended with no violation, never saw them. Run L's ECO is not affected, since it routed every net without a wire.

The stage now makes its setup swaps itself. The combinational cells of the worst path go to SLVT where their output keeps at least 15 ps of hold slack, path by path, until the 5 ps margin holds; a first version that swapped every cell of a path, clock buffers included, took hold from -2.3 to -10.3 ps. On run M's routed database 37 swaps on 3 paths took setup from -6.1 to +7.0 ps with hold unchanged and every wire in place. The stage also counts the nets that lost their wires in any repair and routes them with the changed cells' nets, so that a repair that drops wires costs a routing pass instead of an open.

Run N, to global routing, with the denser grid
----------------------------------------------

Run N started from the same netlist as run M (synthesis is unchanged by the grid), with M5 at 2.7 um and M8 and M9 at 10 um, on 5 threads: synthesis to the clock tree 54 minutes, global routing with its repairs 71 minutes.

================================  ==================  ==================
figure                            run M (old grid)    run N (new grid)
================================  ==================  ==================
M3 resources after derating       1,162,559           1,113,797 (-4.2%)
M4 resources                      1,201,535           1,180,712 (-1.7%)
M5 resources                      1,516,639           1,434,168 (-5.4%)
usage M2/M3/M4/M5/M6/M7 (%)       63.2/52.3/53.2/     63.6/53.7/53.6/
                                  30.5/31.0/6.2       32.7/32.1/7.3
overflow                          0                   0
WNS after placement (ps)          -14.1               -27.1
WNS after the clock tree          -0.8                -11.5
WNS after global routing          +4.0                +5.3
hold after global routing         +5.6                +3.7
hold buffers                      2,507               1,905
================================  ==================  ==================

The grid's extra via stacks take about 4% of M3 and the straps 5% of M5, and global routing still ends with no overflow and at most 53.7% on any layer, so the grid fits. Placement and the clock tree read worse than run M's from the same netlist; the placer sees the same cells and the new straps only through the routing resources, and the difference was not analyzed. After global routing's repairs run N is as good as run M.

Run N, detailed routing and the ECO stage
-----------------------------------------

Run N was taken on from its global-route database in a clone of commit 6e552fa (``make views BUILD=build/pspgN THREADS=8``), which was brought forward to db47c35, 83462d7 and 15f7601 before the ECO stage started; those commits change only the ECO and views stages, whose inputs make compares by content. Detailed routing took 3 h 25 min on 8 threads with a peak of 35.5 GB and no swap, beside run M's sign-off, a clean-checkout run of ``make signoff`` and several ECO trials. It ended with no violation after five iterations (47,538, 7,360, 5,395, 126, 0), against eight in run M.

The clean-checkout run of ``make signoff`` (8 threads, started at 6e552fa) rebuilt the same global-route database bit for bit (the same MD5 sum as run N's ``5_1_global_route.odb``, and the same placement database), since synthesis, placement, the clock tree and global routing repeat exactly whatever the thread count. Its detailed routing was stopped after 40 minutes, because the rest of it could not have finished in the session, and run N stands in for it from the detailed routing on.

The ECO stage read -4.7 ps of setup and -1.0 ps of hold from the extraction. Bank 3's lead was under the window and two SLVT swaps in its chain took it to 20.7 ps; every other lead was within the window (17.0 to 35.7 ps). No pin was over the slew limit. 78 swaps on 6 paths took setup to +5.6 ps, and hold read +1.2 ps. No cell changed its layout and no net lost its wire, so the stage saved its database after about 20 minutes without routing.

.. code-block:: text

   eco: routed slack setup -4.7 ps, hold -1.0 ps
   clock: u_aem.g_bank\[3\].u_bank.u_ram leads its registers by 20.7 ps (window 15 to 45) after 2 of its 6 chain cells went to SL
   eco: slew round 1, 0 pins over the limit on 0 nets
   eco: 78 cells to SLVT on 6 paths, setup 5.6 ps, hold 1.2 ps
   eco: 0 instances changed their layout, 0 nets lost their wires

Run N, final stage, views and sign-off
--------------------------------------

The final stage read +5.6 ps of setup and +1.2 ps of hold from its own extraction. ``make views`` then stopped at the manifest, which had no entry for the clock report (``no entry for clock_report.txt``), so ``make signoff`` could not have reached sign-off; with the entry (commit d704287) the manifest was written. The scan-shift models now have 797 arcs, as the func models do, where run M's had 764.

The clock report in the views (``flow/check/clock_report.tcl`` at SS and FF):

.. code-block:: text

   clk       16736 sinks, insertion delay  334.8 ps (limit 350), skew   80.6 ps (limit 80)
            earliest u_merge.ram_write_data[78]$_DFF_P_/CLK, latest u_aem.bank_write_enable[7]$_SDFF_PN0_/CLK
   MISS: clk skew 80.6 ps is over 80 ps
   clk_axi     497 sinks, insertion delay  312.9 ps (limit 420), skew   12.4 ps
   clock report, slow corner: 1 misses
   clk       16736 sinks, insertion delay  211.1 ps (limit 350), skew   57.0 ps (limit 80)
   clock report, fast corner: passed

Every SRAM lead was within its window at both corners (16.0 to 35.0 ps at SS). The skew misses by 0.6 ps between registers, not at an SRAM.

Sign-off's layout, deck and timing groups ran on run N's final database (``signoff run --only layout,decks,timing --record`` on 8 threads, with ``--only ir,lvs,routing,parasitics`` beside it):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 382 s
   PASS  electrical   13 of 13 items passed, 3310 s
   PASS  parasitics   3 of 3 items passed, 3318 s
   FAIL  slack        30 of 36 items passed, 3323 s
   PASS  corners      11 of 11 items passed, 3324 s
   PASS  exceptions   3 of 3 items passed, 6138 s
   PASS  constrained  19 of 19 items passed, 6138 s
   PASS  clocks       16 of 16 items passed, 6139 s
   PASS  sdc          21 of 21 items passed, 6140 s
   PASS  power        4 of 4 items passed, 6491 s
   PASS  grid         7 of 7 items passed, 6662 s
   PASS  lvs          7 of 7 items passed, 1858 s

Every net now has its parasitics and lvs finds no open, so the ECO stage's own swaps kept the wires. In the run beside it, ir passed (``PASS  ir  2 of 2 items passed``): 0.94% on VDD and 0.95% on VSS (6.58 and 6.66 mV) over the 30 M9 pin shapes of each rail, against 2.90% on run M's old grid, as the drop study on run L had put it. Drc, routing and macros had not finished when this record was written.

Hold misses by 4.0 ps at SS and FF on two paths from a scan input to the first register of its chain, in both modes:

.. code-block:: text

   fail hold/func/SS: -0.004004 ns (at least 0), scan_in[10] to g_lane[3].u_lane.u_axis_y.ahead[16]$_DFFE_PP_/SI; 1 of 36359 endpoints miss
   fail hold/func/FF: -0.00399 ns (at least 0), scan_in[1] to g_lane[1].u_lane.u_axis_y.g_recompute[1].u_recompute/SI; 2 of 36359 endpoints miss

The input delay counts from the port budget's reference register, whose early arrival is 276.8 ps at SS, and the chain's first register in lane 3 is clocked at 331.6 ps, so 54.8 ps of skew stand against a path of the input buffer alone. The ECO stage read +1.2 ps as the worst hold and repairs hold only below 0, so it left these paths alone. The stage now repairs hold whenever the worst hold is under its 5 ps margin. Run on run N's routed database (``build/ecoN2``, 6 threads), its first version stopped in ``repair_timing`` with EST-0104 (inconsistent parasitics state), since the nets of the stage's own swaps stood stale in the estimator; the committed stage 15f7601 would have stopped the same way whenever hold missed after its swaps. The stage now clears them by a placement estimate and reads the extracted wires again before it repairs. The second attempt then gave:

.. code-block:: text

   eco: 78 cells to SLVT on 6 paths, setup 5.6 ps, hold 1.2 ps
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: repaired slack setup 5.6 ps, hold 5.3 ps
   eco: 6 instances changed their layout, 3 nets lost their wires

Its routing pass was still running when this record was written, and whether 5 ps covers the difference of at least 5.2 ps between the stage's reading and sign-off's on these paths is open.

What was not done
-----------------

- Run M's build cannot be continued by make: its synthesis inputs changed since commit 811aa2f, so make would rebuild it from synthesis. Its ECO trials ran the stage scripts on copies of its routed database, which the record names.
- The logic and function groups of sign-off and the project's own scripts did not run on run M or run N.
- The SRAM leads still leave their window after extraction on some chains (banks 4 and 5 in run M, bank 3 in run N); the ECO stage now brings them back by threshold flavor without routing, and a finer delay step or a larger guard at global routing was not tried.
