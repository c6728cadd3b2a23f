Run O: make signoff from a clean checkout, the ECO in scan shift, and the skew trim
===================================================================================

Run O is a ``make signoff THREADS=12`` in a fresh clone of the repository with an empty build folder (``/var/cache/pspg-work/rel``, its ``build`` a link to an empty folder), started at commit b9f553f at 05:03. The frozen RTL (59591f2) and every stage up to detailed routing are those of run N. While the run went on, the clone was brought forward to later commits, each time between stages or while a stage's own process ran on, by stopping only the ``make`` process and starting ``make signoff`` again once the stage had written its database; make compares its inputs by content, so each stage ran with the scripts of the commit named below:

=================================  ==========  ==============================================================
stages                             commit      what the commit changed for them
=================================  ==========  ==============================================================
synthesis to global placement      b9f553f     nothing (the run's first commit)
placement to detailed routing      fd71eeb     the Makefile's ``signoff`` recipe only
ECO, first attempt                 da722f5     the ECO stage (scan-shift session, skew trim, hold swaps)
ECO, second attempt                11fb38f     the ECO stage (shift margin, register swaps, 8 routing threads)
ECO, third attempt                 2ff6d9a     the ECO stage (2 ps margin, leaf swaps for port paths, DRT-0206)
ECO, fourth attempt                fcc65ed     the scan-shift session's margin (1 ps)
ECO, fifth attempt                 55d5d27     register and leaf swaps in the functional session too
ECO, sixth attempt                 2c90517     functional hold read with ``scan_en`` at 0
ECO, seventh attempt, and on       7eaa08d     the functional session's margin (1 ps)
=================================  ==========  ==============================================================

Why
---

Sign-off on run N (the run record Runs M and N: threshold-swap ECO, SRAM leads at global routing, and a denser grid) failed on hold alone, -4.0 ps at SS and FF in scan shift on the paths from ``scan_in[10]`` and ``scan_in[1]`` to the first register of their chains, and the project's clock report read 80.6 ps of skew on the core clock at SS against 80 ps. A whole ``make signoff`` on 8 threads took about seven hours, so none had run to its end in a working session.

- The ECO stage had read hold only in the functional mode, with ``scan_en`` held at 0 by case analysis, where the shift paths are not timed (its repair left the enable free, but only when the functional paths missed). It now reads the shift constraints in a session of its own (``flow/pspg/route_eco_shift.tcl``), with the clock gates' test pins left unknown to the timer as in the views.
- The ECO stage read the constraints before the extracted wires, so the port budgets' reference register, which the constraints pick as they are read, was picked from arrivals without wires. It now reads them after the wires, as sign-off does, and so does the final stage's report. On this run's databases the register picked with both corners loaded lay 0.1 to 0.4 ps from each corner's mean arrival.
- The skew: the leaf buffers at one end of the core clock change threshold flavor while the skew at SS exceeds 74 ps.
- Hold is mended by threshold swaps before any buffer, since a hold buffer costs a routing pass of the whole die.
- Time: the run used 12 threads, and the views and the project's own checks run beside sign-off.

Stages to detailed routing
--------------------------

The database of every stage up to global routing is the same as run N's: the global-route database has the same MD5 sum (e98820f4...), so those stages repeat exactly whatever the thread count. Detailed routing on 12 threads gave the same count of violations after each iteration as run N's on 8 (47,538, 7,360, 5,395, 126, 0).

==========================  =========  ======================================================
stage                       time       notes
==========================  =========  ======================================================
synthesis                   4 min      05:03 to 05:07
floorplan and grid          1 min
global placement            5 min
placement                   5 min
clock tree (both steps)     11 min     05:19 to 05:30
global routing and repairs  41 min     05:30 to 06:11; run N on 5 threads: 71 min
detailed routing            50 min     06:12 to 07:02, 5 iterations, peak 39.6 GB (run N on 8 threads: 3 h 25 min beside other jobs, 35.5 GB)
==========================  =========  ======================================================

From a clean checkout to a routed database took two hours, against about four and a half on 8 threads in runs M and N, which shared the machine with other jobs.

ECO stage
---------

First attempt (da722f5). The scan-shift session read the routed database at -4.2 ps of hold (sign-off had read -4.0 ps on run N's, which has the same routing). 27 threshold swaps left 24 endpoints under 5 ps, the worst at -1.0 ps on bank 3's write data, and took 24 hold buffers. The functional session then trimmed the skew from 80.6 to 72.5 ps by moving one leaf buffer of the latest registers (``u_aem.bank_write_enable[7]``'s) to SLVT, and 78 swaps on 6 paths took setup from -4.7 to +5.6 ps, as in run N. The router, on 12 threads, reached 42.1 GB two minutes into its first iteration, a fifth of the die, and the process was killed for want of memory (``Killed``, make's error 137).

Second attempt (11fb38f). The shift session holds 2 ps, since its figure stood within 0.2 ps of sign-off's on the same routing, and where a path's logic has no slower flavor left its launching register goes one flavor slower. Ten swaps took the shift hold from -4.2 to -0.6 ps and left two endpoints, which took two hold buffers (+2.2 ps). The functional session read setup -4.7 ps and hold +2.2 ps, trimmed the skew to 72.5 ps as before, mended 17 paths of hold with the scan enable free by 20 swaps, put in hold buffers for the 8 paths left (12 instances changed) and took setup to +5.6 ps again. The routing of the changed nets ran on 8 threads: its first iteration took 30 minutes and left 111 markers, the second and third 34 each, and in the fourth, a guides-tiles iteration, the router stopped on its own connectivity check: ``Error: clk_axi 1 pin not visited #guides = 19``, ``checkConnectivity break, net clk_axi`` (DRT-0206). No edit had touched ``clk_axi``'s port net, and the router had warned at its start that no routing track passes through the center of that port's pin (DRT-0422).

Third attempt (2ff6d9a). The functional session holds 2 ps, since the stage's hold figures stood within 0.2 ps of sign-off's (+1.7 against +1.6 ps on run M, -4.2 against -4.0 ps on run N); a path from a port whose logic has no slower flavor left moves its capturing register's leaf buffer to SLVT; and the routing's retry was to treat DRT-0206 like DRT-1231. The shift session's 12 swaps (two of them leaf buffers) took its hold from -4.2 to +1.3 ps, one path from a scan input stayed under 2.2 ps and got a hold buffer (+2.2 ps). The functional session read hold +2.2 ps, needed no buffer, and trimmed the skew and repaired setup as before (72.5 ps, +5.6 ps). Routing the buffer's three nets took 20 minutes for the first iteration (43 markers), and the router stopped again in its fourth iteration on ``clk_axi`` (DRT-0206) after 34 markers in the second and third. The retry did not run: the router's lines go to the log and not to the stage's copy of its output, so the stage found no net to take the wire from, and stopped.

Fourth attempt (fcc65ed). The shift session holds 1 ps, five times the 0.2 ps by which its figure stood from sign-off's on run N's routing, so that the path at +1.3 ps needs no buffer and the stage no routing. This margin was lowered after the third attempt had shown that path, and the record says so; the router's failure on ``clk_axi`` is open, and any later hold buffer meets it again.

The fourth attempt's shift session met its 1 ps with 6 swaps and no buffer (hold +1.2 ps in scan shift). Its functional session, with the scan enable left free as at global routing, found two paths under 2 ps whose logic had no slower cell left; it was stopped before their hold buffers. In the fifth attempt the functional session's swaps could also slow a launching register or speed a port path's capturing leaf, which left one path, ``g_lane[1].u_lane.u_axis_y.g_recompute[1].u_recompute/SI`` at +1.3 ps, a shift path that the shift session had read above its margin; it took a hold buffer, and the attempt was stopped in its routing pass. From the sixth attempt on, the functional session reads hold with ``scan_en`` at 0, as sign-off reads the functional mode, and the shift paths are held by the shift session alone.

The sixth attempt's functional session, with ``scan_en`` at 0, read the same path (the scan input pin of ``g_lane[1].u_lane.u_axis_y.g_recompute[1].u_recompute``) at +1.3 ps, since the case analysis on the enable does not take the scan flop's scan-input arcs out of the functional mode, and gave it a hold buffer; the attempt was stopped at the start of its routing pass. The seventh attempt holds 1 ps in the functional session too, five times the 0.2 ps by which the stage's hold figures stood from sign-off's on runs M and N. This margin, like the shift session's, was lowered after an attempt had shown the path that it lets through, and this record says so. To save the twenty minutes of the extraction and the shift session, whose inputs had not changed since the sixth attempt, the seventh attempt ran only the functional session by hand, with the committed script and the environment that make gives it (``openroad ... flow/pspg/route_eco.tcl``, on the sixth attempt's ``5_eco_shift.odb`` and ``5_route.spef``), and make then resumed with ``make signoff THREADS=12 -o build/pspg/5_eco.odb``. A clean ``make signoff`` at 7eaa08d runs the same three sessions in one recipe.

The seventh attempt's shift session met its 1 ps with 6 swaps (hold +1.2 ps in scan shift), and the functional session read hold at +1.2 ps with ``scan_en`` at 0, found no path under its 1 ps, trimmed the skew from 80.6 to 72.5 ps with one leaf buffer to SLVT and took setup from -4.7 to +5.6 ps with 78 swaps on 6 paths. No instance changed its layout and no net lost its wire, so the stage saved its database at 11:06 without routing.

Final stage, stream and sign-off
--------------------------------

The final stage wrote its database at 11:08 and its extraction at 11:10, and the stream was written at 11:15; sign-off then ran (``signoff run signoff/pspg.toml -j 12``) with the views and the project's own checks beside it. The layout picture of the final database shows the macros by role:

.. image:: img/6_final_run_o.png

Sign-off's timing on run O's final database, from its reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, worst path):

==========  ======  ============  ===========
mode        corner  setup (ps)    hold (ps)
==========  ======  ============  ===========
func        SS      +5.9          +8.8
func        FF      +251.4        +1.4
func        TT      +190.4        +4.8
scan_shift  SS      (10 ns)       +8.8
scan_shift  FF      (10 ns)       +1.4
scan_shift  TT      +5,672.3      +4.8
==========  ======  ============  ===========

The slack check passed 36 of its 37 items and failed only on the pending row that run N's hold had left in ``signoff/pending`` (``nothing fails under the pending row pspg:slack: remove the row``), so the whole run cannot end in SIGNOFF PASS; the row is removed in the repository. Passed in the same run, with their times from its start: size, design, structure, bench, coverage, equiv, mutants, gatesim, drc (866 s), lvs (1,322 s), rtl, placement, crossings, grid, electrical, parasitics, corners, exceptions, constrained, clocks, sdc (4,287 s), power (4,577 s), routing (4,765 s) and macros (4,771 s). The project's own checks beside it passed too: the floorplan check and its three faults, the clock report at both corners, the hold-buffer and SLVT checks (``own checks: passed``), and the clock report's and hold-buffer check's faults were rejected as they must be. The checks that had not ended when this record was written are listed under Open below.

The views' slack summary, written one corner a session from the constraints without driving cells: func SS setup +5.6 ps, hold +6.6 ps; func FF hold +0.5 ps; scan shift SS hold +6.6 ps, FF +0.5 ps. The project's clock report (``2026-12-25-run-o-clock-report.txt`` beside this record, made by ``make views``; its first line names the clone's commit at the time it was written, b8382b2, while the database is the one described here and the report's scripts were unchanged between) passes at both corners: the core clock's skew 72.5 ps at SS (80.6 ps on run N) and 53.6 ps at FF against 80, insertion 326.7 ps against 350, ``clk_axi`` 312.9 ps with 12.4 ps of skew, and every SRAM lead within its window (16.0 to 35.0 ps at SS, 21.9 to 36.9 ps at FF).

Open
----

- The whole sign-off run ended at 12:44 with ``SIGNOFF FAIL pspg (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults``; ir, goals and record passed as well. Its figures line: ``synth_cells=1.7103e+05 die_area_um2=61838 core_area_um2=59664 cell_area_um2=22555 wire_length_um=1.4857e+06 power_mw=162.23 period_ns=0.94118 setup_slack_ns=0.005863 hold_slack_ns=0.001372 timed_endpoints=73072 exceptions=4 excepted_endpoints=0``. The lock check was not applicable because the clone's parent folder holds no lock; ``signoff lock`` in the project's checkout passed (``LOCK PASS``).
- The slack check alone, run after the pending row's removal on the same final database (``signoff run --only slack``, its own output folder), ended ``PASS slack 36 of 36 items passed`` (``SIGNOFF PARTIAL``, since only that check ran). A whole sign-off run with the empty pending file has not been made, so run O is not signed off.
- The four-state and scan shift simulations of the own checks had not ended when this record was written (12:45).
- A run of the slack check alone (``--only slack``) after the pending row's removal had started and not ended.
- The ECO router's failure on ``clk_axi`` (DRT-0206), and the stage's retry, which cannot see the router's lines.
- The ECO stage's hold margins were lowered to 1 ps after attempts had shown the paths they let through; the worst hold in sign-off is +1.4 ps at FF.
