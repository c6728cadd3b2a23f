Run L: the grid's rail vias, the router's memory and the ECO stage
==================================================================

RTL 59591f2 (frozen), flow at 49500b3 to the global routing and a7f139e from the detailed routing on, built by ``make route eco final gds BUILD=build/pspgL THREADS=8`` from synthesis on 8 threads. Synthesis, placement and the clock tree repeat run K exactly (171,042 cells, placement -14.0 ps, clock tree +0.2 ps), since the grid's via pitch changes nothing before detailed routing. Timing is at the SS corner with 5% derating, from the stage's own parasitics.

Detailed routing memory
-----------------------

The router's region query of run J's global-route database (pspgR) held 4,921,727 shapes on V1 against 3,389,789 on M1, where the cell pins are:

::

   [INFO DRT-0033] M1 shape region query size = 3389789.
   [INFO DRT-0033] V1 shape region query size = 4921727.

They were the grid's M1 to M2 rail vias. The grid generator joined each pair of rails with one array along their whole overlap, a cut every 36 nm (``via1_2_300240_18_1_8340_36_36`` on a full-width rail: one row of 8,340 cuts). In the first iteration the router's memory grew with the number of routing clips done, 33 MB a clip, until the first quarter of the checkerboard was written back. Each clip holds the fixed shapes around it, so the vias were a large part of what each clip kept.

Three probes routed the same global-route database on 8 threads. The first is run J's reading with every rail via in place. The second and third had the V1 arrays removed from the database (2,223 arrays), which bounds what a sparser array can gain. The third ran the router with jemalloc in place of the C library's allocator (``LD_PRELOAD``). The memory is the router's own figure at each tenth of the first iteration, and the peak is the process's resident and swapped memory, read every 20 s. The second probe shared the machine with run L's placement and clock tree and used up to 3 GB of swap, so its times are long.

==========================  ============  ============  ============
first iteration             all vias      no V1 arrays  no V1 arrays
                            (run J)                     and jemalloc
==========================  ============  ============  ============
pin access                  12.5 min      11.0 min      6.0 min
10%                         17.5 GB       11.6 GB       11.2 GB
20%                         30.7 GB       19.4 GB       18.8 GB
30%                         36.8 GB       22.9 GB       7.5 GB
50%                         not run       26.6 GB       25.6 GB
70%                         not run       24.6 GB       26.6 GB
90%                         not run       32.0 GB       23.8 GB
100%                        not run       34.4 GB       5.9 GB
peak                        46.5 GB [#]_  37.8 GB       35.0 GB
time of the iteration       38 min [#]_   44 min        35.5 min
==========================  ============  ============  ============

.. [#] run I, first iteration, with 10 GB in swap
.. [#] run I

The rail vias set about a third of the memory of a clip. With the C library's allocator the memory that a batch of clips frees stays with the process, and each batch starts from where the last one ended. With jemalloc it is returned after each batch (7.5 GB at 30%), but the peak of the last batch, which holds the routes of the three before it around its clips, is about as high. The peak therefore follows the number of clips in a batch, which is set by the design's area, and the router offers no setting for the batch size. The thread count changes only the clips in flight.

The grid now joins the rails with one V1 cut every 1.08 um (``add_pdn_connect -cut_pitch``), 156,607 cuts in all, 3% of the stock array. The specification (Power grid) derives that the drop does not change at the scale of the limit. Detailed routing and the ECO stage run under jemalloc, which halved pin access, and ``make`` stops with a message when the library is missing.

Run L's own detailed routing on 8 threads with both changes:

==============================  ===============  ==================
iteration                       violations       time
==============================  ===============  ==================
pin access                                       6 min 29 s
0                               42,281           36 min 30 s
1                               5,680            49 min 37 s
2                               3,558            about 25 min
3 to 6                          100, 2, 2, 0     a few minutes
whole stage                     0                2 h 5 min, 15 h 52 min of CPU
==============================  ===============  ==================

The router's peak was 36.7 GB (its own figure and the resident memory read every 20 s), with nothing in swap, on a machine of 47 GB that also ran the allocator probe's last minutes and the CI run. Iteration 1 passes over every clip again at a new offset and reached the same batch peaks as iteration 0. The grid's rail vias thus take the peak from 47.8 GB (run I, partly in swap) to 36.7 GB, which leaves about 10 GB of the machine free, and no swap is set up by the flow.

Global routing
--------------

Global routing took 4 minutes with no overflow (M2 63.1%, M3 52.2%, M4 53.2%, M5 30.3%, M6 31.1%, M7 6.3%, 1,795,318 um). Design repair inserted 703 buffers and resized 247 cells (501 slew and 31 capacitance misses). Hold repair found 2,524 endpoints under its 12 ps margin, the worst -12.1 ps at lane 0's SRAM write data, and inserted 1,672 hold buffers. Setup repair then started at -92.1 ps (TNS -46.2 ns, 2,311 endpoints) and ended at -1.3 ps (TNS -3.9 ps) with 142 buffers and 1,141 cells resized, 963 of them to a faster flavor. The stage took 63 minutes, most of it in the hold and setup repairs, with 5.6 GB of memory. The SRAM leads on the global-route estimate:

SRAM lead over the mean of its 64 nearest registers at SS, in ps, on the clock-tree stage's placement estimate, on the global-route estimate after its repairs, and on the extracted wires of the routed database as the ECO stage read it:

==========  ==========  ============  =========  ====================
SRAM        clock tree  global route  extracted  ECO stage
==========  ==========  ============  =========  ====================
lane 0      19.4        -4.3          -11.5      2 removed
lane 1      14.4        9.9           15.3       unchanged
lane 2      39.5        28.8          25.6       unchanged
lane 3      26.1        29.6          31.9       unchanged
bank 0      20.0        20.5          13.2       1 removed
bank 1      23.8        23.2          17.3       unchanged
bank 2      29.0        28.9          25.0       unchanged
bank 3      33.3        31.6          25.2       unchanged
bank 4      23.6        19.9          14.7       1 removed
bank 5      28.6        23.5          17.4       unchanged
bank 6      34.4        30.9          26.7       unchanged
bank 7      38.7        37.0          35.1       unchanged
merger 0    29.3        27.0          27.3       unchanged
merger 1    26.6        24.2          22.7       unchanged
==========  ==========  ============  =========  ====================

The repeaters on the feeds (run J) brought the global-route estimate within 7.3 ps of the extraction on every SRAM, where run J's estimate had been up to 90 ps off. The extraction puts the SRAMs 0 to 7 ps later than the global-route estimate, and lane 0 (-11.5 ps) and banks 0 and 4 (13.2 and 14.7 ps) outside the 15 to 45 ps window, which the ECO stage corrects by whole delay buffers of about 25 ps.

Routed timing and the clock report
----------------------------------

Extracted in its own session (OpenRCX, the kit's rules), the routed database read -19.9 ps of setup slack and -5.1 ps of hold slack at the start of the ECO stage, against -47.1 and -2.5 ps in run I. Setup thus lost 18.6 ps between the global-route estimate (-1.3 ps) and extraction, against 27 ps in run I.

The clock report on the routed database and its SPEF, before the ECO:

===============================  ===============  ===============
figure                           SS               FF
===============================  ===============  ===============
core clock insertion (350 ps)    338.1 ps         217.2 ps
core clock skew (80 ps)          59.9 ps          57.7 ps
register clock insertion         306.5 ps         187.8 ps
register clock skew              11.7 ps          11.7 ps
SRAM leads outside the window    lane 0 (-11.5),  lane 0 (1.0)
                                 bank 0 (12.3)
===============================  ===============  ===============

The core clock's skew is 59.9 ps against run I's 84.2 ps. Its earliest sink is bank 7's read clock and its latest a register of the manager's bank write data.

Parasitic fit
-------------

``flow/rc_fit.py`` fitted the routed wires of every signal net (183,632 nets, lengths per layer from the DEF) to the extracted SPEF, per layer and cut layer, by non-negative least squares:

======  ==========  ===========  ========  ===========  ========
layer   length      c (fF/um)    platform  r (ohm/um)   platform
======  ==========  ===========  ========  ===========  ========
M2      214,840 um  0.171        0.185     29.8         46.2
M3      357,768 um  0.152        0.154     31.3         36.3
M4      378,796 um  0.192        0.189     18.0         20.3
M5      248,155 um  0.187        0.172     19.0         19.3
M6      193,710 um  0.195        0.176     11.9         11.9
M7      40,964 um   0.187        0.147     12.5         12.5
======  ==========  ===========  ========  ===========  ========

The extracted resistance is exactly linear in length on every layer (median error per net 0.1%), and the platform's values put 55% too much on M2 and 16% too much on M3. The capacitance of M5 to M7 is 9 to 27% above the platform's. The median error of a net's capacitance is 10.3% with either set, so the fit moves the layers against each other rather than tightening the spread. Vias fit within 5% of the platform's values.

``flow/rc_correlation.tcl`` then timed the routed database three ways at SS (hold at SS and FF): on the global-route estimate with the platform's values, on the same estimate with the fitted values, and on the extracted SPEF. Slack differences are taken over the 2,000 worst setup endpoints of the extraction that both lists hold, and a positive difference means that the estimate is optimistic::

   parasitics           setup WNS   setup TNS  hold slow  hold fast
   platform estimate         -1.2        -5.3       13.1        0.4
   fitted estimate          -14.3      -233.7       10.6       -0.7
   extracted                -19.9      -362.2       -5.1       -3.5

   against reference    endpoints  WNS diff    TNS diff      mean   std dev optimistic pessimistic
   platform estimate         1463      18.7       356.9     -13.4      13.2      31.2     -44.1
   fitted estimate           1541       5.6       128.5     -12.6      11.4      26.5     -46.1

With the fitted values the estimate's worst setup slack comes within 5.6 ps of the extraction instead of 18.7 ps, and its spread over the endpoints narrows from 13.2 to 11.4 ps. Hold at SS is 18 ps optimistic on either estimate (13.1 and 10.6 against -5.1 ps), and its worst endpoints were not read. The fitted values (``flow/rc_fit.py`` output) were not used in any stage of run L.

Power
-----

A breakdown at the typical corner on run K's clock-tree database (``flow/check/power_breakdown.tcl``, placement parasitics, a default activity of 0.1 on every net that the timer does not derive, since a gate-level workload run with SAIF output did not finish in two hours) gave 135.5 mW: the clock tree 25.5 mW, the register clock pins 22.6 mW, the rest of the registers 3.0 mW, the combinational logic 19.2 mW and the macros' own Liberty power 65.2 mW. The clock network is thus 68% of the standard-cell power. The sign-off check adds the specification's 54 mW of macro power to each macro, and whether that comes on top of the macros' Liberty power has not been read from its per-instance file. The widest registers on ungated clocks that load rarely are the ingest's record and skid registers (five of 234 to 235 bits), which with the register file's settings would save about 2.2 mW behind clock gates. That is small beside the clock tree, so no RTL change was made.

ECO stage
---------

The ECO stage read the extracted SPEF, set the SRAM leads (lane 0 lost two delay buffers, banks 0 and 4 one each), made the one driver stronger whose net missed the slew limit (two pins), and repaired timing with sizing and threshold swaps. On its own estimate (changed nets from placement, the rest from the SPEF) setup went from -19.9 to +0.2 ps with 34 cells resized (24 to a faster flavor), and hold from -5.1 to +11.1 ps with 7 hold buffers; 682 endpoints had been under the 12 ps margin. 1,395 instances changed after legalization and 1,672 nets lost their wires.

Its first try then stopped at ``[ERROR STA-0574] -droute_end_iter '$router_iterations' is not a positive integer``: the router's command was passed to ``tee`` in braces, so the iteration count was never substituted. It is now built as a list. The second try repeated the repair exactly. Its pin access on the routed database took the process from 8.4 to 41.4 GB, the highest peak of the flow, and its first iteration held 35.9 GB at 20%, since every clip now holds the routed wires around it.

ECO routing, final stage and sign-off of the ECO result
-------------------------------------------------------

The third routing attempt of the ECO stage (after two DRT-1231 stops, on ``u_merge.queue[3][36]``'s scan enable and on a lane 1 scan input, whose nets lost their wires) ran its first two iterations in 34 and 37 minutes, since iterations 0 to 2 of the router visit every clip of the die (incremental mode routes only the nets without wires, but builds every clip), and took the markers from 8,132 to 422 by the fourth. From the fifth iteration to the twelfth the markers stayed at 420 and each iteration took no time. The stage took 3 h 30 min, peaked at 42.0 GB, and saved the database with 420 router markers: 199 of the kind Recheck, 97 metal spacing, 47 shorts and 77 cut spacing or end-of-line markers, most of them on repair buffers' nets beside the grid's M2 to M4 vias. The final stage placed 800,447 fill cells and wrote the database; its extraction was stopped by the end of the session, and the stream was written by hand afterwards (``make -o build/pspgL/6_final.odb ... build/pspgL/6_final.gds``, 45 s).

Sign-off's timing and layout groups ran on that database (``signoff run signoff/pspg.toml --only timing,layout``, 2 h on 6 jobs beside other work):

=============  =======  =============================================================================
check          verdict  figure
=============  =======  =============================================================================
placement      PASS     186,620 cells, 57.1% of the core, 22,582 um2 of cells
grid           PASS
power          PASS     161.6 mW at TT on the workload
macros         PASS
routing        PASS     the router's checker, run afresh, found none of the 420 markers
electrical     OPEN     3 pins over 320 ps at SS, worst 328.1 ps (``_253966_/A1``), in both modes
parasitics     PASS
slack          OPEN     setup -2.2 ps at SS on 2 of 36,359 endpoints (lane 0 ``segment_y[6]`` to ``divide_span[17]``); hold +7.9 ps
corners        PASS
ir             OPEN     2.91% on VDD, 2.87% on VSS (20.3 and 20.1 mV), at the bank pairs' channel
exceptions     PASS
clocks         FAIL     all 16 clock items pass; the pending row for the clock slew had nothing left to hold
constrained    PASS
sdc            PASS
=============  =======  =============================================================================

The setup miss is 2.4 ps worse than the ECO's own estimate (+0.2 ps), and the slew misses are on pins that the ECO's check, on the flow's extraction, did not see. The ECO stage therefore now repairs setup by threshold swaps to a 5 ps margin and holds slew to 310 ps (run M). Sign-off's power adds the specification's macro power to each macro's Liberty power (a bank 5.85 + 3.0 mW, a lane SRAM 3.03 + 5.0 mW, a merger SRAM 2.99 + 5.0 mW), so the macros draw 118.9 of the 161.6 mW; the standard cells draw 42.7 mW, of which the clock buffers 19.6 and the registers 17.8.

The three findings changed the ECO stage (commit 27d7e2a and later), on a copy of the routed database without routing:

- A cell that changes threshold flavor keeps its wires, since the kit's three flavors of a cell differ only in their implant layers (their LEF geometry was compared, all 212 cells). On run L's routed database, 22 threshold swaps alone took setup from -19.9 to +0.2 ps (``repair_timing -sequence vt_swap``), and with the slew limit at 310 ps and a 5 ps margin, 57 swaps took it to +5.4 ps.
- Hold repair at the global-route margin of 12 ps put in 536 buffers on the extracted wires; it now runs only where hold misses, to 5 ps, which took 7 buffers and ended at +5.1 ps.
- A routed pass that ends with markers is kept for sign-off's routing check to judge, as run L's 420 were false by that check.

What was not done
-----------------

- The views and the whole sign-off run on run L were not made; the logic and deck groups (equivalence, DRC, LVS) and gatesim did not run on it. The sign-off checks that need no layout ran on their own (``--only lock,design,bench,coverage,mutants,size``): all six pass, with the workload at 0.9516 shots a cycle.
- The fitted parasitic values were committed after run L (``flow/pspg/rc_layers.tcl``) and no full run has used them, so their effect on the repairs is not known.
- The power breakdown above rests on a default activity, not on the workload. Sign-off's per-instance power on the workload (above) settles the macro question: the specification's macro power comes on top of each macro's Liberty power.
- ``make signoff`` has not been run from a clean checkout. The ECO stage's peak of 41.4 GB leaves about 6 GB of a 47 GB machine.

The picture shows run L's routed database with every macro outlined by role; the wires are not drawn at this scale.

.. image:: img/5_route_run_l.png

