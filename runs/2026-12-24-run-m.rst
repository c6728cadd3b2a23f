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
global routing (repairs)    +4.0        0.0        +5.6       0 overflow; M2 63.2%, M3 52.3%, M4 53.2%, M5 30.5%, M6 31.0%, M7 6.2%
==========================  ==========  =========  =========  ==================================================

Synthesis to the clock tree took 42 minutes (15:27 to 16:09) and the global-route stage 72 minutes. On the global-route estimate before its repairs the leads of lane 0 (-4.4 ps), lane 2 (-0.1 ps) and bank 1 (20.2 ps) lay below the 22 ps that the stage holds; they lost two, one and one delay buffer. The design repair then inserted 894 buffers and resized 347 cells (642 slew and 31 capacitance misses), hold repair inserted 2,507 hold buffers (2,528 endpoints under 12 ps; run L 1,672), and setup repair went from -92 ps to +4.0 ps with 166 buffers and 1,680 cells resized, 1,457 of them to a faster flavor, without reaching its 10 ps margin (RSZ-0062). After the repairs lane 0 stood 51.1 ps and bank 1 46.8 ps ahead of their registers on that estimate, over the window's 45 ps: the buffer of about 25 ps is coarse against a 30 ps window that the estimate can miss by 7 ps.

