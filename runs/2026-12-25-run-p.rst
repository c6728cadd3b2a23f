Run P: the release run
======================

Run P is the release run of release 1.0: ``make signoff THREADS=12`` in a fresh clone of commit 4956ac1 (``git clone`` of the repository into a folder beside it, its ``build`` a link to an empty folder), started at 13:03 and left to run to its end with nothing changed in the clone and no stage run by hand. The machine (15 cores, 48 GB, no swap) ran nothing else of weight while the run built the layout; a CI run of the repository (``.ci/run`` in another clone, about 23 minutes) ran beside synthesis to global routing, and a layout picture was drawn from the final database while sign-off ran.

Its purpose: the first ``make signoff`` from a clean checkout that runs from one commit to its verdict. Run O had built the same layout, but its clone was brought forward between stages and its ECO stage's last session was run by hand (the run record Run O), and its sign-off failed only on a pending row that it had itself made stale.

Stages
------

==========================  =========  ===============================================================
stage                       time       notes
==========================  =========  ===============================================================
synthesis                   4 min      13:03 to 13:07; 171,042 cells (171,028 on sign-off's count)
floorplan and grid          1 min      54.07% starting utilization
global placement            4 min
placement                   5 min      scan chains: 11 of 1,519 to 1,520 flops on ``clk``, 1 of 497 on ``clk_axi``
clock tree (both steps)     11 min     13:17 to 13:28
global routing and repairs  39 min     13:29 to 14:07
detailed routing            55 min     14:08 to 15:03, 5 iterations (47,538, 7,360, 5,395, 126, 0 violations), peak 39.7 GB
ECO stage                   20 min     15:03 to 15:23, no routing
final stage and stream      8 min      15:23 to 15:31
sign-off                    75 min     15:31 to 16:46, 12 jobs; the views and own checks beside it until 16:52, when make ended with status 0
==========================  =========  ===============================================================

The global-route database has the MD5 sum of runs N and O (e98820f4...), and the routed and final databases are run O's bit for bit (5181047...; dd87e45a...), so the flow repeats exactly at a fixed thread count. The stream differs from run O's in its bytes only where it records when it was written.

ECO stage
---------

The scan-shift session read the routed database at -4.2 ps of hold and met its 1 ps margin with 6 threshold swaps in three rounds (hold +1.2 ps in scan shift). The functional session read setup -4.7 ps and hold +1.2 ps with ``scan_en`` at 0, found no path under its 1 ps margin, trimmed the core clock's skew at SS from 80.6 to 72.5 ps by moving one leaf buffer of the latest registers (``u_aem.bank_write_enable[7]``'s) to SLVT, and took setup to +5.6 ps with 78 swaps to SLVT on 6 paths. No instance changed its layout and no net lost its wire, so the stage saved its database without routing.

Final stage and layout
----------------------

.. image:: img/6_final_run_p.png

The layout picture of the final database (``make build/pspg/6_final.png``, drawn after the run had written the database) shows the macros by role; it is the same picture as run O's.

Sign-off
--------

The sign-off command ran every check on the final database and stream (``signoff run signoff/pspg.toml -j 12``, from the Makefile's ``signoff`` recipe) and ended::

    SIGNOFF PASS pspg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_shots_per_cycle=0.9516 bench_segments_per_cycle=0.2108 bench_peak_segments_per_cycle=2
      bench_cycles=16814 synth_cells=1.7103e+05 die_area_um2=61838 core_area_um2=59664 cell_area_um2=22555
      wire_length_um=1.4857e+06 power_mw=162.23 period_ns=0.94118 setup_slack_ns=0.005863
      hold_slack_ns=0.001372 timed_endpoints=73072 exceptions=4 excepted_endpoints=0

The command's output, with each check's time and notes, is committed beside this record as run P's sign-off output. After make had ended, the command was run again on the same final database with its release bars (``signoff run signoff/pspg.toml --release -j 12`` in the clone, with its own output folder, 17:28 to 18:37, beside CI and nothing else of weight); it ended with the same verdict line and figures, and its report marks the run as a release. The lock check compared the limits file with the locked one and passed (the clone stood beside the lock's folder, which run O's did not). Every figure of the report equals run O's, whose final database was the same; only the times differ, since run O's sign-off shared the machine with its views and with other work.

Timing, from the report's worst paths (slack check, 36 of 36 items):

==========  ======  ============  ===========  =====================================================================
mode        corner  setup (ps)    hold (ps)    worst hold path
==========  ======  ============  ===========  =====================================================================
func        SS      +5.9          +8.8         ``scan_in[10]`` to ``g_lane[3].u_lane.u_axis_y.ahead[16]``'s SI
func        TT      +190.4        +4.8         the same
func        FF      +251.4        +1.4         ``u_aem.sweep_hit[0][7]`` to ``g_lane[1].u_lane.job_position[3]``'s SI
scan_shift  SS      +5,487.4      +8.8         as in func
scan_shift  TT      +5,643.2      +4.8         as in func
scan_shift  FF      +5,729.0      +1.4         as in func
==========  ======  ============  ===========  =====================================================================

The worst setup path runs from ``g_lane[1].u_lane.level[3]`` to ``g_lane[1].u_lane.u_axis_y.second[4]``. No pin is over a slew or capacitance limit (worst slew 307 ps at SS against 320); clock slew 38.5 ps at TT against 60; port-register skew 25.8 ps on ``clk`` and 5.4 ps on ``clk_axi`` at SS; static drop 0.94% on ``VDD`` and 0.95% on ``VSS`` (6.58 and 6.66 mV, at bank 2); power 162.2 mW at TT on the workload (macros 118.9 mW, clock tree 20.1, registers 17.8, logic 5.4); routing 0 violations and 0 of 186,017 signal nets open. drc ran the kit's deck on 131 of the die's 651 windows, and its 124,446 markers lie in 18 rules that the command does not judge since stock blocks break them too; lvs traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck. Both read the SRAMs as black boxes.

Own checks and views
--------------------

Beside sign-off, ``make views`` and the project's own checks ran on the final database (their output is in the run's ``logs/signoff_side.log``):

- The views: GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode with its values, Liberty models of both modes at SS and FF (one corner a session, from the constraints without ``set_driving_cell``), the slack summary and the clock report. Their manifest and the clock report are committed beside this record as run P's views manifest and clock report, both copied from the run's ``build/pspg/views``. The slack summary: func SS setup +5.6 ps, hold +6.6 ps; func FF hold +0.5 ps; scan shift SS hold +6.6 ps, FF +0.5 ps. The hold figures at FF lie 0.9 ps under sign-off's, since an input port switches with an ideal edge without the driving cell.
- The clock report passed at both corners: the core clock's skew 72.5 ps at SS and 53.6 ps at FF against 80, insertion 326.7 ps at SS against 350; ``clk_axi`` 312.9 ps against 420 with 12.4 ps of skew; every SRAM lead within its window, 16.0 to 35.0 ps at SS and 21.9 to 36.9 ps at FF. It equals run O's report line for line after its first line, which names the commit.
- The floorplan check passed, and failed as it must on its three faults (a macro rotated by 90 degrees, two pins out of the committed order, a signal wire on M8). The hold-buffer check passed (5,310 buffers, 1.72% of the standard-cell area), and the SLVT check (4,171 cells, 2.24% of the standard cells); each of the clock report, hold-buffer and SLVT checks failed as it must on its faults.
- The four-state simulation of the routed netlist passed (``XPROP PASS: 8 control outputs known in each of 400 cycles after reset``) and failed as it must with both resets unknown (2,800 failed checks) and with the merger's reset stage cut (395).
- The scan shift simulation of the routed netlist passed (``SCAN SHIFT PASS: 12 chains, 1537-bit pattern, seed 1``) and failed as it must (``SCAN SHIFT FAIL: 4 errors``) on a copy of the netlist with two scan inputs swapped.

Open
----

- Hold is +1.4 ps at FF, thin against the 4 to 6 ps by which the sign-off command's notes on closing (asap7, at 20,000 cells and more) found hold inside a block worse in flat timing at the top; the integration notes say so.
- The ECO stage's routing retry for a net that the router breaks (DRT-0206, ``clk_axi`` in run O) was changed after this run's commit and did not run here, since the stage needed no routing; it has not yet been seen to run on a failing pass. A test after this run (``flow/pspg/route_eco.tcl`` of the later commit, with the functional hold margin set to 2 ps in a copy, on run O's scan-shift result, which is this run's too) put in one hold buffer as run O's sixth attempt had, and started the routing pass at 17:05; a memory guard stopped it at 17:11, 20% into the router's first iteration, with the router at 41.1 GB on 8 threads and 3 GB left on the machine. Nothing else of weight ran then.
