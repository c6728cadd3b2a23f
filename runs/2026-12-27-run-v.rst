Run V: the band-topology RTL through the sign-off checks, with FIXED neighbours in every held pass
==================================================================================================

Run V finishes run S's layout of the band-topology RTL (commit 5277004) with the ECO stage of commit 5cebeaf, which holds two changes over run U's: the slew loop reads capacitance from the worst 1,000 pins of each check (commit f4f791f), and every held routing pass gives the router the held nets within 1 um of its new guides as FIXED wires, which it checks as its own (commit abdd54a). Its stages up to the routed database are run S's, kept by make through the sums of their inputs, which had not changed. It is therefore not a sign-off run as the requirements define one (``make signoff`` from a clean checkout, rebuilding every level), and its verdicts do not sign release 1.2 off. The run had three parts, all with ``THREADS=12`` in the same build folder:

* ``make final`` at commit 5cebeaf, 12:43 to 14:37, which ran the whole ECO stage again from run S's routed database.
* ``make -j2 gds hold-gds``, 15:55 to 16:47: the final stream, and the hold-margin ECO with its stream, run before the sign-off rather than beside it, since the held pass with FIXED neighbours was expected to need more memory (it peaked at 14.1 GB on 4 threads, so it would have fitted beside the sign-off).
* ``make signoff SIGNOFF_FLAGS=--record``, from 16:47: make found the final database, its stream and the ECO's database up to date, ran ``signoff run signoff/pspg.toml`` with the project's own checks on the final database beside it, then ``signoff run signoff/pspg_hold_margin.toml`` with the hand-off views and the own checks on the ECO's database beside it.

The sign-off ran on the working tree of commit 5cebeaf with two of the files that it reads changed: ``signoff/pending`` emptied (its three rows were run U's failures, which a routing and electrical run on this database in the build before, and a drc run from 15:58, no longer found), and ``runs/signoff.csv``, which the record check rewrote. Both are committed with this record. The views' manifest therefore names commit 5cebeaf with a changed working tree. Beside the second part ran ``signoff run signoff/pspg.toml --only drc -j 4`` on the new stream (PASS, 806 s), and beside the third two short picture sessions of 4 threads for this record.

Timeline
--------

The times come from the recipe's own lines (``signoff: ... at``) and from the end of each stage's log.

=======================================  ===========  ===============================================================
step                                     time         notes
=======================================  ===========  ===============================================================
clock session, round 1                   7 min        12:43 to 12:50, 8 edits (47 instances changed, 58 nets
                                                      to route)
its routing and check                    25 min       one attempt: 63 nets with 16,639 FIXED neighbours, 1,334 s at
                                                      30.0 GB on 8 threads, 0 router markers; check 134 s at 22.4
                                                      GB, 0 pairs with a routed net
clock session, round 2 with routing      18 min       13:16 to 13:34: 1 edit, 11 instances, 12 nets with 2,969
                                                      FIXED neighbours in 627 s at 15.4 GB; check 0 pairs
timing sessions, round 1                 24 min       13:34 to 13:58: extraction, scan shift (10 threshold swaps,
                                                      2 hold buffers), functional (slew loop 3 rounds: 15 drivers
                                                      to SLVT, 6 made stronger, 2 buffers; 71 leaf buffers and 6
                                                      clock buffers to SLVT; 95 cells to SLVT on 9 paths)
its routing and check                    19 min       one attempt: 31 nets with 9,845 FIXED neighbours, 950 s at
                                                      22.1 GB, 0 router markers; check 101 s, 0 pairs
timing sessions, round 2                 12 min       2 threshold swaps in scan shift, nothing to route
final stage and picture                  7 min        to 14:37
final stream                             1 min        15:55 to 15:56
hold-margin ECO and its stream           52 min       15:55 to 16:47: scan shift (56 threshold swaps, 4 hold
                                                      buffers), functional (nothing under 7 ps), routing of 20
                                                      nets with 2,492 FIXED neighbours (1,199 s at 14.1 GB on 4
                                                      threads, 0 router markers), final session, stream
sign-off of ``pspg``                     62 min       16:47 to 17:50 (routing, the last check, at 3,724 s)
beside it: own checks on ``6_final``     62 min       from 16:48, with their fault tests; they ended before the
                                                      sign-off
sign-off of ``pspg_hold_margin``         67 min       17:50 to 18:57 (routing, the last check, at 3,972 s)
beside it: views and own checks          70 min       17:50 to 19:00, when make ended with status 0
=======================================  ===========  ===============================================================

Final database
--------------

The MD5 sums of the databases: routed (run S's, kept) 53a71e2356b5e4e663dc47ca7eb213c3, final 4e499f00e8570f5664301eb799f0d776, the hold-margin ECO's 9163fa1050df01948c5c86c320578b4b. A second build of the ECO stage, ``make final THREADS=12`` in a fresh clone of commit ccf971a whose build folder held a copy of the stages up to the routed database (19:17 to 21:23, beside CI), gave the same databases bit for bit after the clock session's two rounds (``5_clock_1``, ``5_clock``), after each round of timing sessions with its routing (``5_eco_1``, ``5_eco``) and at the end (``6_final``, MD5 4e499f00e8570f5664301eb799f0d776). The stages from synthesis to the routed database and the hold-margin ECO were not built again.

The final stage's own report: setup +5.6 ps, hold +1.0 ps, design area 34,399 um2 (58%). The clock report (the own checks beside the first sign-off) passes: ``clk`` skew 56.5 ps and insertion delay 343.9 ps at SS (limits 80 and 350 ps), 54.5 and 223.2 ps at FF; ``clk_axi`` 10.4 ps and 309.4 ps at SS; every SRAM clock pin inside its window.

.. image:: img/6_final_nets_run_v.png

The final database with its signal and clock routing, drawn with the flow's picture script and ``IMAGE_NETS=1`` (macros by role, the supply grid left out, each routing layer in the viewer's default color). The outline and the macro placement are run S's, and the picture without the nets is run U's.

Sign-off
--------

Both sign-off runs ended SIGNOFF PASS (the whole output without the notes of passing checks is in ``runs/2026-12-27-run-v-signoff.txt``)::

    SIGNOFF PASS pspg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pspg_hold_margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in both runs because ``--record`` wrote their figures to ``runs/signoff.csv`` rather than comparing them; that file now holds run V's figures.

Figures of ``pspg`` (the final database): setup +5.9 ps at SS (TT +181.7, FF +247.1 ps), hold +0.6 ps at FF (TT +8.3, SS +9.4 ps), the same in scan shift; static IR drop 1.55% (10.9 mV); power 163.0 mW at TT on the workload (macros 118.9 mW, clock 20.5 mW, registers 17.8 mW, logic 5.8 mW); cell area 22,901 um2 (57.7% with the macros); wire length 1.522 m with 2,049,081 vias; 0 router violations; port skew 22.9 ps; clock slew 22.7 ps; drc: no judged marker in the deck's 131 windows (128,329 markers in the 18 rules that stock blocks break too); bench 16 of 16, coverage 98.7% and 98.1%, mutants 96.7% and 90%.

Figures of ``pspg_hold_margin`` (the ECO's database): hold +6.8 ps at FF (TT +8.8, SS +9.4 ps) in both modes, against the goal of at least 6 ps; setup +5.9 ps at SS (TT +181.7, FF +246.6 ps); frozen against the final database: ports, pins, pin order, outline, logic and placement unchanged (4 cells added, 56 resized, none moved or removed); electrical: no pin over a limit, worst slew 307.8 ps on ``wire1228/A`` at SS, worst capacitance 19.43 fF on ``_294447_/Y`` at FF against 23.04; port skew 21.3 ps on ``clk`` and 5.6 ps on ``clk_axi`` at SS (22.9 ps on ``clk`` at FF), clock slew 22.7 ps at TT; IR drop 0.94% on ``VDD`` (at bank 2) and 1.55% on ``VSS`` (10.9 mV at the clock buffer ``clkbuf_3_5_0_u_aem.sweep_clock``); power 163.0 mW; 0 of 189,315 signal nets open, 0 router violations; drc and lvs pass.

Own checks
----------

On the final database, beside the first sign-off: the floorplan check passed and rejected its three planted faults; the clock report passed at SS and FF; hold buffers 9,015, 657.4 um2, 2.87% of the standard-cell area (limit 10%); SLVT 3,006 cells, 1.59% of standard cells (limit 25%); the four-state simulation passed (``XPROP PASS: 8 control outputs known in each of 400 cycles after reset``) and failed on both planted faults; the scan shift simulation passed through all 12 chains and failed with two scan inputs swapped; each fault test of the clock report, hold-buffer and SLVT scripts failed as it must.

On the ECO's database, beside the second sign-off: the same checks passed, each with its fault tests; hold buffers 9,019, 657.7 um2, 2.87%; SLVT 1.59%; the clock report as on the final database (``clk`` 56.5 ps and 343.9 ps at SS). ``make views`` wrote the hand-off views from it; the clock report and the manifest are committed beside this record (``runs/2026-12-27-run-v-clock-report.txt``, ``runs/2026-12-27-run-v-views-manifest.txt``). Every SRAM clock pin is inside its window: leads of 18.0 to 38.1 ps at SS (window 15 to 45) and 17.7 to 33.1 ps at FF (window 5 to 45). The views' slack summary reads setup +5.6 ps and hold +14.1 ps at SS, hold +5.4 ps at FF, in both modes, without the constraints' driver (sign-off, with it: +6.8 ps at FF). The manifest names commit 5cebeaf with a working tree changed in 5 files: ``signoff/pending`` and ``runs/signoff.csv`` (above), ``flow/layout_image.tcl`` (the ``IMAGE_NETS`` switch for this record's picture, edited during the run) and this record with its picture; none of them is read by a stage that makes a database or a view.

What changed against run U
--------------------------

* Corner spacing: no held pass left a marker. Each pass routed in one attempt with 0 router markers, the fresh check after each pass of the main ECO stage found no pair of a routed net with another (the hold-margin ECO's pass has no such check), and sign-off's routing and drc checks found no marker on either database, where run U's first timing pass ended with 5 pairs after four attempts. The price is time and memory: the clock session's first pass took 22 minutes at 30.0 GB on 8 threads (run U: three attempts of about 5 minutes at 9.7 GB), and the hold-margin ECO's pass 20 minutes at 14.1 GB on 4 threads (run U: 3.5 minutes at 5.0 GB). The router still reads the other held nets as special wiring.
* Capacitance: the slew loop saw 71, 15 and 2 pins over a limit in its three rounds and left none; in the final database ``_294288_/Y`` drives only a new buffer (``eco_slew_buffer_114792``, BUFx4), which takes its former load. The worst capacitance after the stage, read by hand at SS, was 19.43 fF on ``_294447_/Y``; sign-off's electrical check passed.
* Setup and hold at the end of the stage are as in run U (+5.6 and +1.0 ps; sign-off +5.9 and +0.6 ps at FF).

Next
----

* A release run from a clean checkout (``make signoff THREADS=12`` with an empty build folder) was not run for this layout; run S's detailed routing took 52 minutes at 40.1 GB and the whole would take about 6 hours. Releases 1.0 and 1.1 rebuilt bit for bit at 12 threads, and this build is not yet shown to.
* The clock tree still comes out of the clock-tree and routing stages with the faults that the ECO stage's clock session mends, and the global-route stage still loses setup in its own legalization, as in runs S to U.
