Run R: the release run of release 1.1
=====================================

Run R is the release run of release 1.1: ``make signoff THREADS=12`` in a fresh clone of commit 683aa22 (``git clone`` of the repository into a folder beside it, its ``build`` a link to an empty folder), started at 04:24 and left to run to its end with nothing changed in the clone and no stage run by hand. The machine (15 cores, 48 GB, no swap) ran nothing else of weight. One short OpenROAD session (2 threads, under a minute) read the grid database while the second sign-off ran, to place the grid generator's warnings (see Grid warnings).

Its purpose: the first ``make signoff`` from a clean checkout that builds release 1.0's database, the hold-margin ECO's database and the hand-off views of the ECO's database, and runs the sign-off command on both configurations with the project's own checks, from one commit to its verdicts.

Timeline
--------

The times come from the recipe's own lines (``signoff: ... at``) and from the end of each stage's log.

=======================================  ===========  ===============================================================
step                                     time         notes
=======================================  ===========  ===============================================================
synthesis                                4 min        04:24 to 04:28
floorplan, grid, global placement        4 min        to 04:32
placement                                5 min        to 04:37
clock tree (both steps)                  11 min       04:37 to 04:48
global routing and repairs               40 min       04:48 to 05:28
detailed routing                         50 min       05:28 to 06:18, 5 iterations (47,538, 7,360, 5,395, 126, 0
                                                      violations), least free memory 8 GB
extraction, ECO stage, final and stream  25 min       06:18 to 06:43, the ECO stage without routing
sign-off of ``pspg``                     64 min       06:43 to 07:47, 12 jobs
beside it: hold-margin ECO and stream    39 min       06:43 to 07:22: scan-shift session to 06:58, functional session
                                                      to 07:04, routing to 07:07, final session to 07:10, hold
                                                      reports and pictures to 07:21, stream to 07:22
beside it: own checks on ``6_final``     47 min       07:22 to 08:09, with their fault tests
sign-off of ``pspg_hold_margin``         70 min       08:09 to 09:20, 12 jobs
beside it: views and own checks          77 min       08:09 to 09:26, when make ended with status 0
=======================================  ===========  ===============================================================

The whole run took 5 h 2 min, from 04:24 to 09:26. The first sign-off ended 22 minutes before the own checks on release 1.0 beside it, since those started only after the ECO, so the second sign-off waited for them. The least free memory on the machine was 8 GB in detailed routing, 13 GB while the first sign-off and the ECO's timing session ran together, and 19 GB in the second part.

Release 1.0's database
----------------------

The global-route, routed and final databases have the MD5 sums of run P (routed 5181047711cd18a32ad06710779df2f4, final dd87e45a87f9216b06a88a6f12012b80), with the same detailed-routing violations per iteration, so release 1.0 rebuilds bit for bit at 12 threads from the commit after its release. Sign-off of ``signoff/pspg.toml`` on it ended::

    SIGNOFF PASS pspg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of run P (setup +5.863 ps, hold +1.372 ps, power 162.23 mW, 0.9516 shots a cycle). The project's own checks on it beside the ECO passed, each also failing on its planted faults: the floorplan check, the clock report at SS and FF, the hold buffers, the SLVT share (2.24%), the four-state simulation and the scan shift simulation.

The hold-margin ECO
-------------------

The ECO's stages ran from the release database as in run Q. The scan-shift session's log:

::

    eco hold scan_shift: start: slow setup 5487.3 hold 8.3, typical setup 5642.8 hold 5.3, fast setup 5729.0 hold 1.2
    eco hold scan_shift: 74 endpoints under 7 ps (stitch 7, input 52, sram 15)
    eco hold scan_shift: after 88 threshold swaps: slow setup 5487.3 hold 13.8, typical setup 5642.8 hold 8.8, fast setup 5729.0 hold 1.3
    eco hold scan_shift: after 5 hold buffers: slow setup 5487.3 hold 15.3, typical setup 5642.8 hold 11.5, fast setup 5729.0 hold 7.0
    eco hold scan_shift: 0 endpoints under 7 ps at the end

The functional session changed nothing. The routing session routed the 15 nets with every other wire held, in four iterations (35, 1, 1 and 0 violations), 144 s at a peak of 5.6 GB on 4 threads, with at least 13 GB of the machine free beside the first sign-off. The edit database and the final database have the MD5 sums of run Q's rebuild (d9c646a0... and f9006d75e965a2dcf2ce29ab4e776bd5), so the ECO too repeats exactly. The flow's hold reports on its own extraction (``reports/7_hold_hold_func.txt`` and ``_scan_shift.txt``): setup +5.6 ps at SS, hold +15.3 ps at SS, +11.5 at TT and +7.0 at FF in both modes, no endpoint under 6 ps.

Sign-off of the ECO
-------------------

``signoff run signoff/pspg_hold_margin.toml -j 12`` on the ECO's database and stream ended::

    SIGNOFF PASS pspg_hold_margin: 30 passed; not applicable: antenna, rebuilt, levels, faults

frozen: ports, pins, pin order, outline, logic and placement with 0 changes against release 1.0's final database, and the figures cells_added 5, cells_removed 0, cells_resized 88, cells_moved 0, nets_rerouted 13. goals: ``hold_slack_ns 0.006883 (at least 0.006)``, with the shot rate and the die area. record compared the run's figures with the configuration's rows in ``runs/signoff.csv`` (written in run Q) and passed (18 items). The command's output for both configurations is committed beside this record as run R's sign-off output. Its figures equal run Q's on the same database:

==========  ======  ==========  =========  ==============================================================================
mode        corner  setup (ps)  hold (ps)  worst hold path
==========  ======  ==========  =========  ==============================================================================
func        SS      +5.9        +15.4      ``g_lane[3].u_lane.head_fifo[24][3]`` to ``u_aem.bank_write_data[3][11]``'s SI
func        TT      +190.9      +11.5      the same
func        FF      +251.4      +6.9       ``u_aem.bank_write_data[3][16]`` to bank 3's ``wdata_in[16]``
scan_shift  SS      +5,487.4    +15.4      as in func
scan_shift  TT      +5,643.2    +11.5      as in func
scan_shift  FF      +5,729.0    +6.9       as in func
==========  ======  ==========  =========  ==============================================================================

The worst setup path is release 1.0's (``g_lane[1].u_lane.level[3]`` to ``g_lane[1].u_lane.u_axis_y.second[4]``). No pin is over a slew or capacitance limit (worst slew 307 ps at SS); clock slew 38.5 ps at TT; port-register skew 25.9 ps on ``clk`` and 5.4 ps on ``clk_axi`` at SS; static drop 0.94% on ``VDD`` and 0.95% on ``VSS`` (6.58 and 6.66 mV, at bank 2); power 162.2 mW at TT on the workload (162.25 against release 1.0's 162.23); routing 0 violations and 0 of 186,022 signal nets open. drc ran on the command's 131 windows, with 124,447 markers in the 18 rules that it does not judge (release 1.0: 124,446).

Views and own checks on the ECO
-------------------------------

Beside the second sign-off, ``make views`` wrote the hand-off views from the ECO's database (08:09 to 08:38) and the project's own checks ran on it (to 09:26); their output is in the run's ``logs/signoff_hold_side.log``.

- The views' slack summary: func SS setup +5.6 ps, hold +15.4 ps; func FF hold +5.4 ps; scan shift SS hold +15.4 ps, FF +5.4 ps. The manifest is committed as run R's views manifest. Its Liberty, LEF, netlist and SDC sums equal run Q's. The GDS differs from run Q's in 212 of its 32,611,279 records, all of them the dates of the library and its cells (compared record by record), the SPEF in its date line, and the clock report in its first line, which names the commit.
- The clock report passed at SS and FF (``clk`` skew 72.5 and 53.6 ps, insertion 326.7 ps; ``clk_axi`` 312.9 ps with 12.4 ps of skew; SRAM leads 16.0 to 35.0 ps at SS and 21.9 to 36.9 ps at FF). It is committed as run R's clock report and equals run Q's line for line after its first line, which names the commit.
- The floorplan check passed (500 south and 31 north pins in the committed order), the hold buffers (5,315, 1.72% of the standard-cell area) and the SLVT share (4,184 cells, 2.25%).
- ``XPROP PASS: 8 control outputs known in each of 400 cycles after reset`` and ``SCAN SHIFT PASS: 12 chains, 1537-bit pattern, seed 1`` on the ECO's netlist.
- Every fault test failed as it must: the floorplan check's three faults, the clock report's, hold buffers' and SLVT check's faults, the four-state simulation with both resets unknown and with the merger's reset stage cut, and the scan shift simulation with two scan inputs swapped.

The picture of the ECO's final database (``build/pspg/7_hold.png``, drawn by ``make hold``) is the same file as run P's picture of release 1.0, since it outlines the macros by role and the ECO moves none:

.. image:: img/7_hold_run_r.png

Grid warnings
-------------

The grid generator's 218 warnings (PDN-0110, ``No via inserted between M4 and M5``, in ``logs/3_pdn.log``) were placed with a short session on the grid database: all lie on two vertical lines, x 192.342 to 192.382 um and 225.062 to 225.102 um, 109 each, on ``VDD``. These are the east edges of the two merger SRAMs' M4 ``VDD`` pins (``u_merge.g_list[0]``, mirrored, and ``g_list[1]``), whose pin shapes end 48 nm inside the macro, where the last M5 strap of each macro grid (0.12 um wide, 192.342 to 192.462 um on the first) overlaps them by 40 nm, too little for a via. Those two straps therefore join their SRAM's pins nowhere, and the SRAMs are fed over the other straps of their grids. Sign-off's grid and ir checks pass. No change was made.

Not done in this run
--------------------

The drc check ran on the command's own draw of 131 windows of 651 on both databases. No ``--release`` run of the command followed.
