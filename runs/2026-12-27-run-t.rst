Run T: the clock edits and held routing of the ECO stage on run S's layout
=========================================================================

Run T finishes run S's layout of the band-topology RTL (commit 5277004). Its stages up to the routed database are run S's (``make gds THREADS=12`` at 5277004, the record Run S: the first layout of the band-topology RTL): the scripts of those stages did not change since, so make kept their databases by the sums of their inputs. From the routed database on, run T is ``make final THREADS=12`` with the ECO stage of commit d3d934c and two later changes to it (the SRAM leads set after the clock trims, and two rounds of the timing sessions), in the same build folder, then ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. Those two changes were committed in commit 648262a, together with the two changes that came after the sign-off (see What was changed after it), so no commit holds exactly the scripts that built run T's final database: it is d3d934c with 648262a's changes to ``flow/pspg/route_eco.tcl`` (the SRAM-lead move and the 2 ps guard) and to the Makefile (the second round), and without its capacitance and checker changes. Nothing else of weight ran on the machine beside it, except the clock reports and clock studies named below (4 threads, a minute or two each) and CI runs of the repository.

Why the ECO stage changed
-------------------------

Run S's ECO stage read the skew of ``clk`` at 119.1 ps, lane 0's SRAM 3.0 ps ahead of its registers after every chain cell went to SLVT, and it ran out of memory routing 225 nets in place. A study of run S's routed database and its extraction (``clock_diag``, a script outside the repository that lists every register's arrival at SS with its branch of the tree) found the causes in the wires, not in the tree's plan:

* Lane 0's SRAM feed ran 182 um for the 54 um from its feed buffer, beside ``delaybuf_7_clk`` east of bank 7, to its first repeater west of bank 5: 137 ps at SS, round the south of the bank cluster. Four feed nets of banks 4 to 6 also ran 3 to 5 times their span, but their leads stayed in the window.
* The branch buffer ``clkbuf_5_28__f_u_aem.sweep_clock``, east of bank 7, drove its eight leaf buffers in the channel between banks 2 and 3 over 161 um of wire: 118 ps, and its 78 manager registers were the latest of ``clk`` at 396 ps, against 300 to 345 ps for most registers.
* Three registers hung on branch nets of the tree (two merger registers, 277 ps, and one lane register, 289 ps), 31 to 43 ps before the median register.
* Over the banks, the clock's routing layers (M5 to M7) carry the macro grid's dense M5 straps and its vias to M6, which the router went round.

The clock report also has a limit on insertion delay (350 ps), which run S's ECO stage did not read: 313 registers stood over it.

The ECO stage now has these parts (the Makefile's ECO section):

1. The clock session (``flow/pspg/route_eco_clock.tcl``, procedures in ``flow/pspg/eco_clock.tcl``), in two rounds, each from the previous database's extraction. It hangs an SRAM feed whose lead is under the window and whose wire is a detour (over 2.5 times its pins' span) on the nearest tap with a path round the macros; moves a branch buffer whose output wire is such a detour, or whose loads have their middle more than 30 um away while its registers are over 345 ps, to the middle of its loads; and moves registers hung on branch nets that arrive 25 ps before the median to the nearest leaf buffer. The edited nets are routed with every other wire held, and extracted.
2. Two rounds of the timing sessions, the second from the first's extraction: hold in scan shift, then the functional session, which trims skew and insertion delay by threshold flavor (leaf buffers, then the buffers above the late registers, up to the clock gates and below the trunk), sets the SRAM leads after those trims, and repairs slew, setup and hold as before.
3. Every routing pass runs ``flow/pspg/route_eco_hold.py``, which routes the nets without a wire while every other net's wire is held as fixed wiring, as the hold-margin ECO has done since run Q.

Copies of a branch buffer beside its far loads were also tried in the first round and taken out: each copy's input wire loaded the branch buffer's parent, and the late registers came out later (insertion delay 377.8 ps, skew 90.1 ps on that database's extraction).

Timeline
--------

=======================================  ===========  ===============================================================
step                                     time         notes
=======================================  ===========  ===============================================================
extraction of the routed database        4 min        02:34 to 02:38
clock session, round 1                   4 min        8 edits, 47 instances changed, 58 nets to route
its routing                              5 min        63 nets, 0 violations, peak 9.5 GB on 8 threads
extraction, clock session round 2        8 min        1 edit (``clkbuf_5_29__f_u_aem.sweep_clock``), 12 nets
its routing                              1 min        0 violations, peak 5.4 GB
timing sessions, round 1                 30 min       03:40 to 04:11 with extraction and routing (26 nets, 0
                                                      violations, 7.5 GB)
timing sessions, round 2                 13 min       one threshold swap in scan shift, nothing to route
final stage, picture and stream          16 min       04:24 to 04:40
=======================================  ===========  ===============================================================

A first build of the timing sessions (one round, with the SRAM leads set before the trims) ran from 02:56 and reached a final database at 03:35; the clock report read bank 7's lead at 14.5 ps on it and the final stage hold at -2.3 ps at bank 6's write data, so the stage's scripts changed as above, and make rebuilt the stage from the clock session's database from 03:40.

Clock edits
-----------

Round 1, from the routed database's extraction::

    clock: g_lane\[0\].u_lane.u_sram.u_ram led by -33.4 ps, its feed wire ran 182 um for 60 um of pins from delaybuf_7_clk; the feed now hangs on clkbuf_1_0_0_clk at (120.2, 98.8) um, 59 um from macro_clock_154928_feed1
    clock: clkbuf_5_28__f_u_aem.sweep_clock drove 8 loads over 161 um of wire for 50 um of pins; moved with 1 dummy loads from (160.4, 150.9) to (141.9, 173.3) um
    clock: g_lane[0].u_lane.record_q[178]$_DFFE_PP_/CLK at 289.3 ps (median 322.4 ps) hung on the branch net clknet_5_27_0_g_lane\[0\].u_lane.gated_clk; now on clkbuf_leaf_179_g_lane\[0\].u_lane.gated_clk, 2 um away
    clock: u_merge.ram_write_data[56]$_DFF_P_/CLK at 277.5 ps (median 322.4 ps) hung on the branch net clknet_5_13_0_u_merge.gated_clk; now on clkbuf_leaf_49_u_merge.gated_clk, 43 um away
    clock: u_merge.ram_write_data[61]$_DFF_P_/CLK at 277.1 ps (median 322.4 ps) hung on the branch net clknet_5_13_0_u_merge.gated_clk; now on clkbuf_leaf_50_u_merge.gated_clk, 2 um away
    clock: clkbuf_5_19__f_clk_regs, with 1 late leaf buffers (latest register 347.6 ps), moved 33 um to the middle of its 5 loads at (192.1, 49.7) um
    clock: clkbuf_5_30__f_g_lane\[1\].u_lane.gated_clk, with 3 late leaf buffers (latest register 352.2 ps), moved 40 um to the middle of its 9 loads at (151.0, 187.7) um
    clock: clkbuf_5_31__f_g_lane\[1\].u_lane.gated_clk, with 7 late leaf buffers (latest register 351.8 ps), moved 46 um to the middle of its 13 loads at (152.2, 193.9) um

Round 2, from the first round's extraction, where lane 0's new feed ran 62 um for its 60 um of pins::

    clock: clkbuf_5_29__f_u_aem.sweep_clock, with 10 late leaf buffers (latest register 359.1 ps), moved 52 um to the middle of its 10 loads at (142.9, 179.9) um

The project's clock report (``flow/check/clock_report.tcl``) on the first round's database read skew 73.1 ps and insertion delay 360.8 ps at SS, with lane 0 14.5 ps and merger 1 14.4 ps ahead. The timing sessions' first round then moved 72 leaf buffers and 6 buffers above the late registers to SLVT (insertion 360.6 to 344.3 ps on the extracted wires), set four SRAM chains' leads by one SLVT cell each (lane 0 22.2 ps, lane 2 21.7 ps, bank 7 22.2 ps, merger 1 20.8 ps), mended 70 pins over the slew limit as in run S, and moved 95 cells to SLVT on 9 paths (setup -47.8 to +5.6 ps).

Final database
--------------

The final stage's own report on its extraction: setup +5.6 ps, hold +1.0 ps (worst at ``u_aem.bank_write_data[3][55]``'s scan input), design area 34,399 um2 (58%). The clock report on the final database and its extraction, run by hand before sign-off::

    clk       16741 sinks, insertion delay  344.2 ps (limit 350), skew   56.7 ps (limit 80)
    clock report, slow corner: passed
    clk       16741 sinks, insertion delay  223.2 ps (limit 350), skew   54.4 ps (limit 80)
    clock report, fast corner: passed

.. image:: img/6_final_run_t.png

The final database, drawn with the flow's picture script (macros by role). The outline and the macro placement are run S's.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` started at 04:40 on the final database and its stream. The first sign-off, of ``signoff/pspg.toml``, ended at 05:56::

    SIGNOFF FAIL pspg (not signed off): 25 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole output, the failing items and the routing check's 22 markers are in ``runs/2026-12-27-run-t-signoff.txt``. The failures:

* routing: 22 corner-spacing markers, 1 on M2 and 21 on M3. Each pairs a net that one of the ECO stage's held routing passes routed (clock nets of the clock session, ``eco_slew_net_114791``, nets of moved cells) with a net whose wire was held, for example ``_004284_`` and ``clknet_leaf_178_u_aem.sweep_clock`` at (180.963, 140.190) um. The router's reports of those passes showed no marker: it held the other wires as fixed special wiring and did not apply the corner-spacing rule against them. Release 1.1's hold-margin ECO routed 15 nets the same way without a marker.
* drc: the same kind of error, 1 of M2.S.6 and 8 of M3.S.6 (corner to corner 20 nm) in the deck's 131 windows. The deck's 128,315 other markers lie in 18 rules that stock blocks break too, which the command does not judge.
* electrical: one driver over its capacitance limit, ``_294288_/Y`` at 23.41 fF against 23.04 fF at SS (23.45 and 23.52 at TT and FF), in both modes; the ECO stage's slew loop did not read capacitance. No pin is over the slew limit (worst 307.7 ps).

Every other check passed, with setup +5.9 ps and hold +1.3 ps (FF), IR drop 1.55%, power 163.0 mW at TT, port skew 22.7 ps, clock slew 22.8 ps, 0 of 189,310 signal nets open and no short, and bench, coverage (98.7% and 98.1%), mutants (97% and 90%), gatesim, equiv and rtl. The record check wrote the run's figures to ``runs/signoff.csv``; since the run failed, that file was put back to release 1.1's figures.

Beside it, the hold-margin ECO built its database and stream (to 05:22), and the project's own checks on the final database ran: the floorplan check, the clock report at SS and FF (committed as ``runs/2026-12-27-run-t-clock-report.txt``: ``clk`` skew 56.7 ps and insertion delay 344.2 ps at SS, 54.4 and 223.2 ps at FF, every SRAM lead in its window, 18.2 to 39.0 ps at SS), the hold buffers, the SLVT share (1.59% of standard cells), the four-state simulation and the scan shift simulation passed, and each fault test failed its planted fault. The second sign-off, of ``signoff/pspg_hold_margin.toml`` on the ECO's database, was stopped at 05:58 after a few minutes, since that database carries the same markers, to free the machine for the next build.

What was changed after it
-------------------------

Commit 648262a has the ECO stage's slew loop read capacitance as well, and ran the router's checker (``drt::check_drc``) inside each held routing pass once every wire was back. A ``make final THREADS=12`` with it, started at 05:59, showed that this in-pass checker does not serve: on the clock session's first pass it found 3 markers, none on a routed net, at a peak of 34.4 GB, where sign-off had found markers of that pass. That build was stopped at 06:20.

Commit 3f47d78 runs the checker in a session of its own (``flow/pspg/check_eco_route.py``), which reads the pass's saved database afresh and checks the routed nets' extent in strips of at most 60 um. A marker that pairs a routed net with another net sends that net to the pass's release file, and the pass runs again with both routed, up to four attempts, the last of which only reports. The bare checker also reports markers that sign-off leaves out (1,086 in the first pass's extent; on run T's final database, 111 in a 40 um square that held 7 of sign-off's 22), so only pairs with a routed net count. Tried by hand on the clock session's first pass (the database of the stopped build, whose pass routed the same 63 nets as run T's):

============================  ============================================================================
attempt                       result
============================  ============================================================================
1 (the pass as built)         10 pairs, each one of sign-off's 22 markers of run T; 2 min 20 s, 22.4 GB
2 (the 10 held nets routed)   73 nets routed in 4 min 44 s at 9.7 GB, 0 router markers; the check then
                              found 1 pair (``_057418_`` and ``clknet_leaf_32_u_merge.gated_clk``), 23.0 GB
============================  ============================================================================

The later attempts and the other passes have not run, and no database built with this check has been signed off.

Next
----

* Build the ECO stage with the check (``make final THREADS=12``), and run both sign-off configurations with ``--record``. The check's 23 GB must not meet another heavy job.
* The clock session mends the tree after routing. The tap search of the clock-tree stage (``hang_macro_clocks``) does not yet avoid the bank cluster, and the global-route stage still loses setup in its own legalization (+9.2 to -46.6 ps in run S), which the ECO stage's threshold swaps make up (95 cells on 9 paths here).
