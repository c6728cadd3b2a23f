Run Q: the hold-margin ECO on release 1.0's database
=====================================================

Run Q is the first build of the hold-margin ECO (the specification's section Hold-margin ECO). Its start is release 1.0's final database: the build folder held run P's databases, and ``make final gds`` on the committed scripts (with the release's ECO script and Makefile rule as they were at 4956ac1) found nothing to rebuild. The final database's MD5 sum is run P's, dd87e45a87f9216b06a88a6f12012b80, as is the routed one's (5181047711cd18a32ad06710779df2f4). ``make hold hold-gds THREADS=12`` then built the ECO's database and stream from it, and ``signoff run signoff/pspg_hold_margin.toml`` judged them. The run decided the ECO's method: threshold swaps and five hold buffers, routed with every other wire held.

Hold on the release database
----------------------------

A session run by hand, outside the flow, read hold on the release database and its extraction at SS, TT and FF with ``find_timing_paths``, one mode a session, and sorted the endpoints into the classes that ``flow/pspg/hold_report.tcl`` uses (the flow's own report counts only those under the 6 ps goal). Both modes gave the same endpoints. 256 endpoints lie under 10 ps, all at FF but four, 74 under the sessions' 7 ps and 46 under the 6 ps goal:

==========================================  =========  =========  =========  ============  =========  ============
class of endpoint                           under 10   under 7    under 6    worst (ps)    after:     after: worst
                                                                                           under 10   (ps)
==========================================  =========  =========  =========  ============  =========  ============
input: stream ports to their pin registers  124        52         35         +2.0          92         +7.2
scan stitch: into a scan input pin          61         7          5          +1.3          55         +7.3
SRAM pins: bank write data and addresses    65         15         6          +5.3          48         +7.0
register to register                        2          0          0          +9.9          2          +9.9
==========================================  =========  =========  =========  ============  =========  ============

The columns headed "after" come from the same analysis (one session, three corners, functional mode) on the rebuilt ECO database and its own extraction, where no endpoint lies under 7 ps.

The worst stitch paths are ``u_aem.sweep_hit[0][7]`` to ``g_lane[1].u_lane.job_position[3]`` (+1.25 ps, through a buffer of the launching register's other loads) and ``scan_in[1]`` and ``scan_in[10]`` to the first register of their chains (+1.3 and +2.0 ps). The input paths run from ``edge_in_data`` through an LVT input buffer and the hold buffers of the release to ``u_ingest.data_pin``; the SRAM paths from a bank write register through an inverter (and in some a hold buffer) to the bank's pin.

The edits
---------

The scan-shift session made 88 threshold swaps in six rounds: 54 buffers from LVT to RVT (input buffers, stitch buffers and a few older hold buffers), 21 launching registers from LVT to RVT (``SDFHx1``, bank write registers and stitch launchers among them), and 13 clock leaf buffers to SLVT, which bring the capturing registers of port paths earlier. That took hold at FF from +1.2 to +1.3 ps at its worst, since the paths through the ports' own buffers had no slower cell left: ``repair_timing -hold`` then put five RVT ``BUFx2`` hold buffers on them (``hold10278`` to ``hold10282``, ahead of the input buffers of ``scan_in[1]`` and ``scan_in[10]`` and ahead of the hold buffers of ``edge_in_data[1]``, ``[120]`` and ``[234]``), and hold stood at +7.0 ps at FF, +11.5 at TT and +15.3 at SS. Setup in scan shift has the 10 ns period. The functional session read setup +5.6 ps at SS and hold +7.0 ps, found no endpoint under 7 ps and changed nothing. The cell changes, by session, are in ``reports/7_hold_shift_changes.txt``.

.. image:: img/7_hold_changes_run_q.png

The picture (``make hold``, from ``flow/eco_hold_image.tcl``) shows the swapped cells highlighted, most along the south edge at the stream inputs, and names the new buffers, two under the north edge at the scan inputs and three on the south edge.

Routing
-------

The new buffers cut five nets into ten, and with the five nets that their legalization touched, 15 signal nets had no wire. The routing session held the other 185,929 routed nets: their 3,906,787 shapes became special wiring of their own nets and their wires were detached, in 32 s. Global routing took a second, and detailed routing on 4 threads went through four iterations with 35, 1, 1 and 0 violations, in 141 s at a peak of 5.3 GB (5.5 GB in the rebuild below). The held wires were attached again unchanged.

Two faults of this method were found and fixed on the way, both on a test database in which the wires of 286 scan input nets of the release database had been destroyed:

- The first pass stopped at DRT-0218 (``Guide is not connected to design``): the database keeps the global routes of the routing that made it, which no longer reach the changed nets' pins. The session clears every net's guides before global routing.
- The router then routed the 286 nets to 0 violations in six iterations (442, 31, 12, 4, 4, 0) in 13 minutes at a peak of 27.5 GB on 8 threads, and crashed while writing its pin access points to the database (``odb::dbITerm::setAccessPoint``, in ``drt::io::Writer::updateDbAccessPoints``, read from a backtrace under gdb). The release database carries the access points of its own routing, and the router analyzes only the pins of the nets that it routes. The session removes the old access points before routing. The sign-off command's notes on closing (ECOs) report the same kind of session crashing when it starts from the ``.odb`` rather than from the DEF, which may be this.

A later test on the same 286 nets with 4 threads, beside the sign-off run, reached 26.5 GB in its first iteration and was killed by the kernel for want of memory. The router's memory follows the number and spread of the nets that it routes, and depends little on its threads: 286 nets spread over the die took about 27 GB on 4 and on 8 threads, and the ECO's 15 nets 5.3 GB.

Why the release's ECO routing did not fit
-----------------------------------------

The release's ECO stage routes its changes in place: after its edits it builds guides for every net and runs the detailed router on the whole database, which keeps the wires it finds. In the test after run P (run O's database, one hold buffer) the router's track assignment worked on 895,273 vertical and 652,012 horizontal guide segments, the same count as a routing from scratch, its first iteration visited every clip of the die with every routed net in it, and the session already held 10.5 GB of timing data when pin access ended (1.4 GB in run P's routing session). It reached 41.1 GB on 8 threads a fifth into the first iteration. Holding the routed nets as fixed wiring leaves the router 15 nets and 2,818 guides, and the timing data stays in the sessions before.

The two broken passes of run O stopped in a guides-tiles iteration on ``clk_axi`` (``Error: clk_axi 1 pin not visited #guides = 19``, DRT-0206). Read from the release database: the port's pin is a 24 nm by 300 nm shape on M5 at the north edge, off every M5 track (the tracks lie at 12 + 48k nm and the pin's center at 153,312 nm, DRT-0422), the net carries the tree builder's double-spacing rule (``CTS_NDR_9``) and runs 100 um south to one delay buffer, and its wire joins the pin by a single V5 via at the pin's center. ``clk``'s pin is off-track and on such a rule as well, and was not broken, so these facts do not explain the failure by themselves, and the router's reason was not found. In the held method ``clk_axi`` is special wiring and the router never works on it.

The retry
---------

An attempt that ends with router markers names held nets in the markers, and an attempt that stops on DRT-1231 or DRT-0206 names a pin or a net. The session then writes those held nets to a release file and starts itself again (a second global routing in one session missed the pins of a net that had been held, DRT-0218), and the next attempt routes them with the others from new guides. To see it run, the session ran on the ECO's edit database with the router held to two iterations (``ROUTER_ITERATIONS=1``): the first attempt ended with 35 and 1 violations, one marker on two nets, of which ``_064985_`` was held. The second attempt routed 16 nets, with 36 and 0 violations, and saved a clean database, at a peak of 5.1 GB. The DRT-1231 and DRT-0206 branches did not run.

Rebuild
-------

The first sign-off run of the ECO (below) found one cell of the start moved. The fix locks every cell of the start while new buffers are legalized. ``make hold hold-gds THREADS=12`` then ran in a clone of the fixed commit whose build folder held copies of run P's databases: it rebuilt only the ECO stages, with the same swaps, buffers and routing as before, and the routing session was rerun after the retry's rework and gave a routed database bit for bit the same (965ecb26...).

Sign-off
--------

The first sign-off run (on the database before the locking fix) ended ``SIGNOFF FAIL pspg_hold_margin: 28 passed; failed: frozen, record``. frozen: ``placement: 1 changes: hold4536 (was 139.59 2.16 R0, is 140.022 2.43 MX)``, a release hold buffer on ``edge_in_data[234]`` whose net a new buffer cut, which the legalizer had moved; and the exception for ``FILLER_*`` matched no change, since the frozen placement does not count fill. record: runs/signoff.csv had no row for the new configuration. Every other check passed, with these figures:

=====================================  ==========================  ======================================
figure                                 release 1.0 (run P)         hold-margin ECO (run Q, first run)
=====================================  ==========================  ======================================
hold, FF (both modes)                  +1.4 ps                     +6.9 ps
hold, TT / SS                          +4.8 / +8.8 ps              +11.5 / +15.4 ps
setup, func SS                         +5.9 ps                     +5.9 ps
core clock skew SS, port skew          72.5 ps, 25.8 ps            72.5 ps, 25.9 ps
clock slew                             38.5 ps                     38.5 ps
worst slew                             307 ps                      307 ps
IR drop                                0.94% / 0.95%               0.94% / 0.95%
power                                  162.2 mW                    162.2 mW
router violations, opens               0, 0                        0, 0 of 186,022
frozen                                 (not applicable)            5 cells added, 88 resized, 14 nets rerouted, 1 moved
=====================================  ==========================  ======================================

The worst hold path after the ECO runs from ``u_aem.bank_write_data[3][16]`` to bank 3's write-data pin (+6.9 ps at FF), and at TT and SS from a lane's head register into a manager register's scan input. The project's own checks on that database passed: the clock report at SS and FF (72.5 and 53.6 ps of skew, insertion 326.7 ps, every SRAM lead in its window), 5,315 hold buffers at 1.72% of the standard-cell area, SLVT at 2.25% of the cells.

The sign-off run on the rebuilt database (``signoff run signoff/pspg_hold_margin.toml --record -j 12``, in the clone, 02:07 to 03:21, with ``make views`` and the project's own checks on the same database beside it) ended::

    SIGNOFF PASS pspg_hold_margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

frozen: ports, pins, pin order, outline, logic and placement with 0 changes, and the figures cells_added 5, cells_removed 0, cells_resized 88, cells_moved 0, nets_rerouted 13. goals: ``hold_slack_ns 0.006883 (at least 0.006)``. The timing, clock, IR, power and routing figures equal those of the first run above (hold +6.9 ps at FF, +11.5 at TT, +15.4 at SS in both modes, setup +5.9 ps). ``--record`` wrote the configuration's 16 main figures to ``runs/signoff.csv``, so its record check was not applicable in that run and compares with them from then on. The command's output is ``2026-12-26-run-q-signoff.txt`` beside this record.

An earlier start of this run was stopped after its lvs check had failed on every cell (``997320 cells differ between the GDS and the database``): the clone's build folder lay one level deeper than the build folder in which its KLayout technology file had been written, and that file's LEF paths count from the DEF's real folder, so the stream lost the cells' vias. The Makefile now gives both by their real paths, and the stream was written again before the run above.

The project's own checks beside it passed, each also failing on its planted faults: the floorplan check (all 500 south and 31 north pins in the committed order), the clock report at SS and FF (``clk`` skew 72.5 and 53.6 ps, insertion 326.7 ps, ``clk_axi`` 312.9 ps with 12.4 ps of skew, every SRAM lead in its window; ``2026-12-26-run-q-clock-report.txt``), the hold buffers (5,315, 1.72% of the standard-cell area), the SLVT share (2.25%), the four-state simulation (``XPROP PASS: 8 control outputs known in each of 400 cycles after reset``) and the scan shift simulation (``SCAN SHIFT PASS: 12 chains, 1537-bit pattern``). The views' slack summary (``make views``): func SS setup +5.6 ps, hold +15.4 ps; func FF hold +5.4 ps; scan shift SS hold +15.4 ps, FF +5.4 ps. The views' manifest is ``2026-12-26-run-q-views-manifest.txt``.

Not done in this run
--------------------

No clean-checkout ``make signoff`` of one commit has built both databases and signed off both configurations: run Q started from run P's databases, and its own sign-off ran by hand after ``make hold``. The release run of release 1.1 is that ``make signoff``, and its time on this machine is not known yet.
