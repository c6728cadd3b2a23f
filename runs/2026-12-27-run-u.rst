Run U: the ECO stage with the router's checker after each held pass, on run S's layout
======================================================================================

Run U finishes run S's layout of the band-topology RTL (commit 5277004) with the ECO stage of commit 3f47d78, in which the router's checker reads each held routing pass's database afresh and sends the pass round again with the other net of each corner-spacing pair. Its stages up to the routed database are run S's, kept by make through the sums of their inputs. ``make final THREADS=12`` started at 06:35 and ran the clock session's two rounds by 07:16. The session that ran it then ended, and the build was started again at 08:18 with the same commit and build folder: make kept the clock session's database and ran the rest of the stage. ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` followed at 09:37 and ended at 11:58. Beside it ran a Verilator testbench measurement of four threads (the record Pass and continuation timing, Bounds), short timing sessions of two threads and two routing trials described below, one of which the kernel stopped for memory. None of these touched the build's databases.

Timeline
--------

=======================================  ===========  ===============================================================
step                                     time         notes
=======================================  ===========  ===============================================================
clock session, round 1                   8 min        06:36 to 06:44, the same 8 edits as run T
its routing and checks                   20 min       3 attempts: 10 pairs, 1 pair, 0 pairs (63, 73 and 74 nets,
                                                      4.7 to 4.8 min each at 9.7 GB, checks 2 min at 23 GB)
clock session, round 2 with routing      10 min       07:06 to 07:16, the same edit as run T's round 2; 2
                                                      attempts: 2 pairs, then 0
timing sessions, round 1                 49 min       08:18 to 09:07: extraction, scan shift (12 threshold swaps
                                                      and hold buffers, 4 cells changed), functional (clock trims,
                                                      95 cells to SLVT on 9 paths, 22 slew repairs)
its routing and checks                   23 min       4 attempts: 11, 7, 2 and 5 pairs (26 to 45 nets, 3.8 to 4.8
                                                      min each at 7.5 to 8.4 GB, checks 1.2 to 1.4 min at 14 to
                                                      16 GB)
timing sessions, round 2                 12 min       one threshold swap in scan shift, nothing to route
final stage, picture and stream          9 min        to 09:37
=======================================  ===========  ===============================================================

The last attempt of the first timing pass only reports, so its 5 pairs stayed in the database. The final stage ran twice: its first run stopped at once (ORD-0007, no database ``5_clean``), because ``flow/pspg/final.tcl`` was being edited in the working tree for a clean-up stage (see Routing trials), which was withdrawn. The final database comes from the second run, with the committed script.

Final database
--------------

The final stage's own report: setup +5.6 ps, hold +1.1 ps, design area 34,399 um2 (58%). The clock report (run by ``make signoff``'s own checks) gives the figures of run T: ``clk`` skew 56.7 ps and insertion delay 344.2 ps at SS, 54.4 and 223.2 ps at FF.

.. image:: img/6_final_run_u.png

The final database, drawn with the flow's picture script (macros by role). The outline and the macro placement are run S's.

Sign-off
--------

Both sign-off runs ended open (the whole output without the notes of passing checks is in ``runs/2026-12-27-run-u-signoff.txt``)::

    SIGNOFF OPEN pspg (not signed off): 25 passed; open: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pspg_hold_margin (not signed off): 26 passed; open: routing, drc, electrical; not applicable: antenna, rebuilt, levels, faults, record

* routing: 5 corner-spacing markers on ``pspg`` (3 on M2, 2 on M3), exactly the 5 pairs that the first timing pass's last check reported, for example ``_074568_`` and ``net1228`` at (144.171, 145.915) um. The clock session's passes left none. The hold-margin ECO's database has a sixth, ``_026132_`` and ``_087503_`` at (165.087, 167.070) um, from that ECO's own held pass (49 nets), which has no check after it.
* drc: the same markers in the deck's windows, 2 of M2.S.6 and 1 of M3.S.6 (2 of each on the hold-margin database).
* electrical: ``_294288_/Y`` at 23.41 fF (SS), 23.45 (TT) and 23.52 (FF) against Liberty's 23.04 fF, in both modes, as in run T.

Every other check passed: setup +5.9 ps, hold +1.2 ps at FF (+7.0 ps on the hold-margin database, whose goal of 6 ps passed), IR drop 1.55% (VSS, at ``clkbuf_3_5_0_u_aem.sweep_clock``; VDD 0.94%), power 163.0 mW at TT, cell area 22,901 um2, wire length 1.522 m, port skew 22.7 ps, clock slew 22.8 ps, coverage 98.7% and 98.1%, mutants 96.7% and 90%, and bench, gatesim, equiv, rtl, lvs, grid and timing at every corner. The record check wrote both runs' figures to ``runs/signoff.csv``; since neither run signed off, that file was put back to release 1.1's figures.

Beside the sign-off runs, the hold-margin ECO built its database and stream (09:37 to 10:22), and the project's own checks ran on both databases: the floorplan check, the clock report at SS and FF, the hold buffers, the SLVT share (1.59% of standard cells), the four-state simulation and the scan shift simulation passed, and each fault test failed its planted fault.

The capacitance pin
-------------------

Commit 648262a had the ECO's slew loop read capacitance with ``report_check_types -max_slew -max_capacitance -violators``. In a timing session on the first timing pass's database (``5_eco_1``) and its extraction, that command listed no pin, and so did ``report_check_types -max_capacitance -violators`` at either corner, while ``report_check_types -max_capacitance`` alone gave ``_294288_/Y`` at 23.52 fF, slack -0.48 fF, and ``-max_count 5`` listed it first among the five worst. The loop never saw the pin. Commit f4f791f reads the 1,000 worst pins of each check instead (``-max_count 1000``, 22 s), and the loop's pattern then takes exactly ``_294288_/Y`` on that database. No build has run with it.

Routing trials
--------------

The five pairs are corner to corner: for example ``_074568_``'s via enclosure on M3 ends 18 nm beside ``net1228``'s at the same y, where the rule asks 20 nm. These trials ran by hand on the first timing pass's database:

* A clean-up pass (a check over every net that the ECO stage's passes routed, 126 nets, then routing both nets of each pair again with the others held as special wiring). The first check found the same 5 pairs (288 s, 28.9 GB on 4 threads, one check over the whole extent). Routing their 8 nets again gave 0 router markers and 12 new pairs on the fresh check. It was withdrawn.
* ``net1228`` alone held as special wiring, in a session that then ran the checker over 6 um round its pairs: the checker lost its M3 marker against ``net1526`` and kept its two M2 markers. The router's view of held special wiring misses corner-spacing errors that the same wires show as regular wires.
* Every held net given to the router as a regular wire of the FIXED type (the router keeps such nets and checks them as its own): the kernel stopped the session for memory twice, at 17.7 and 23.3 GB, the second time in the router's first iteration, beside the sign-off runs.
* Only the held nets with a shape within 1 um of a new guide as FIXED wires, the rest as special wiring: 5,371 such nets for the 20 nets of the clean-up pass's second attempt. The router read 264 violations after its first iteration, 0 after its sixth, in 1,521 s at 16.1 GB on 4 threads (pin access 7 min, the first two iterations 7.5 min each), and the fresh check found no corner-spacing marker on a routed net.

The last trial is the mend of the corner-spacing markers, and commit abdd54a puts it into ``flow/pspg/route_eco_hold.py``, with a check that the router left every FIXED wire unchanged. That script, run by hand on the same database and nets on 8 threads, routed them in 821 s at 17.0 GB with 0 router markers, left every FIXED wire as it was, and ``flow/pspg/check_eco_route.py`` then found no pair (36 s). No build has run with it. Before it, the retyping of all 189,236 wires to FIXED and back was checked in a session of its own to change nothing but the type bits.

Next
----

* Build the ECO stage again (``make final THREADS=12``) with the capacitance read and the FIXED neighbours, and sign off both configurations with ``--record``. Each held pass will take longer and need more memory (the trials: 14 min at 17.0 GB on 8 threads and 25 min at 16.1 GB on 4 threads for 20 nets), and the hold-margin ECO's pass, which ``make signoff`` runs beside the first sign-off, gets the same routing, so the two together come near the machine's 47 GB.
* The clock tree still comes out of the clock-tree and routing stages with the faults that the clock session mends, and the global-route stage still loses setup in its own legalization, as in runs S and T.
