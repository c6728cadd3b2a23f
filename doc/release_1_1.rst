Pegmatite-SPG release 1.1
=========================

Release 1.1 of Pegmatite-SPG is commit 683aa22. It is release 1.0's final database with the hold-margin ECO on it (Pegmatite-SPG specification, Hold-margin ECO): 88 threshold swaps and 5 hold buffers, which take hold to at least +6 ps in both modes at SS, TT and FF, so that the ASIC's flat timing keeps the block's hold paths positive. The RTL, the constraints and every script that builds release 1.0's database are as released, and the hand-off views are written from the ECO's database.

Run R, the release run, built it with ``make signoff THREADS=12`` in a fresh clone of that commit with an empty build folder. The run took the frozen RTL (commit 59591f2) through the flow to release 1.0's final database and stream, and ran ``signoff run signoff/pspg.toml`` on them with the ECO and the project's own checks on release 1.0 beside it. It then ran ``signoff run signoff/pspg_hold_margin.toml`` on the ECO's database and stream, with the hand-off views and the project's own checks on that database beside it (the run record Run R: the release run of release 1.1). The run started at 04:24 and ended at 09:26 (5 h 2 min), on a 15-core machine with 48 GB, with nothing changed in the clone and no stage run by hand.

Verdict
-------

The sign-off command's verdicts on the release run::

    SIGNOFF PASS pspg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pspg_hold_margin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed and final databases of release 1.0 are run P's bit for bit (MD5 5181047... and dd87e45a...), and the ECO's final database is run Q's rebuilt one (f9006d75...), so both releases rebuild exactly at 12 threads. ``signoff/pending`` is empty. Every one of the project's own checks passed on both databases, and each failed as it must on its planted faults. The checks that the command found nothing to judge: antenna (the kit has no antenna rules), rebuilt (no committed view is listed for comparison), levels (no macro is a hardened block), faults (no fault of the project's own is listed), and frozen in release 1.0's configuration, which freezes nothing.

What was signed off
-------------------

The figures are sign-off's on the ECO's database in run R, unless another source is named.

===============================  =================================  =================================================================================================
target                           requirement                        release run (run R)
===============================  =================================  =================================================================================================
hold margin (the ECO's goal)     at least +6 ps at SS, TT and FF    +6.9 ps at FF in both modes, +11.5 ps at TT, +15.4 ps at SS (release 1.0: +1.4, +4.8 and +8.8 ps)
setup                            941.176 ps at SS, slack >= 0       +5.9 ps (func SS), as in release 1.0
frozen against release 1.0       ports, pins, pin order, outline,   0 changes to each; 5 cells added, 88 resized, none moved or removed, 13 nets rerouted
                                 logic and placement unchanged
slew, capacitance, clock slew    320 ps, Liberty, 60 ps             no pin over; worst 307 ps; clock 38.5 ps
port-register skew               5% of the period                   25.9 ps on ``clk``, 5.4 ps on ``clk_axi``
core clock skew, insertion       80 ps, 350 ps                      72.5 ps, 326.7 ps (the project's clock report)
SRAM clock leads                 15 to 45 ps at SS, 5 to 45 at FF   16.0 to 35.0 ps, 21.9 to 36.9 ps
static IR drop                   2% a rail                          0.94% ``VDD``, 0.95% ``VSS``
power, typical corner, workload  none (the plan's estimate 100 mW)  162.2 mW
DRC, LVS, routing                no error beyond a stock block's    pass; 0 router violations, 0 opens
hold buffers, SLVT share         10% of area, 25% of cells          1.72%, 2.25% (own checks)
outline                          at most 61,838 um2, 3:2            304.56 x 203.04 um
shot rate                        at least 0.95 shots a cycle        0.9516
testbench, coverage, mutants     every run; 90%; 85% and 70%        12 of 12; 99.1% and 97.9%; 93% and 95%
scan, four-state simulation      every chain shifts; no unknown     12 chains pass; 8 outputs known
===============================  =================================  =================================================================================================

The hand-off views were built by ``make views`` inside the release run from the ECO's database: GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode, Liberty models of ``func`` and ``scan_shift`` at SS and FF (one corner a session, from the constraints without ``set_driving_cell``), their slack summary, the clock report and a manifest with each file's SHA-256 sum. The manifest and the clock report are committed beside the run record. The slack summary reads setup +5.6 ps and hold +15.4 ps at SS, and hold +5.4 ps at FF, in both modes. The Pegmatite-SPG integration notes give the figures that the integrator needs, from this run, and explain where the summary differs from sign-off.

Timeline
--------

==========================================  ==========  ===============================================
step                                        time        notes
==========================================  ==========  ===============================================
release 1.0's flow, synthesis to stream     2 h 19 min  04:24 to 06:43, detailed routing 50 min at a peak
                                                        of about 40 GB
sign-off of release 1.0                     64 min      06:43 to 07:47, 12 jobs
hold-margin ECO and its stream, beside it   39 min      06:43 to 07:22, its routing 144 s at 5.6 GB
own checks on release 1.0, beside it        47 min      07:22 to 08:09
sign-off of the ECO                         70 min      08:09 to 09:20, 12 jobs
views and own checks on the ECO, beside it  77 min      08:09 to 09:26, when make ended with status 0
==========================================  ==========  ===============================================

The least free memory on the machine was 8 GB, in detailed routing. While the first sign-off and the ECO's timing session ran together it was 13 GB, and during the second sign-off 19 GB. The ECO's routing pass peaked at 5.6 GB on 4 threads.

Open at release
---------------

Nothing stands in ``signoff/pending``. These weaknesses stand, and the README lists them too:

- Hold is +6.9 ps at FF. The sign-off command's notes on closing (asap7, at 20,000 cells and more) found hold inside a block 4 to 6 ps worse in flat timing at the top than alone, which would leave the worst paths (bank 3's write data and the stream input registers) about 1 ps above 0. The views' summary reads +5.4 ps at FF without the driver that the constraints assume.
- The ECO's routing retry ran once, on a pass held to too few iterations (run Q). Its branches for a pin without access (DRT-1231) and for a broken net (DRT-0206) have never run, and the cause of the router breaking ``clk_axi`` in the release ECO's in-place routing (run O) was not found.
- Power and IR drop rest on the specification's SRAM power estimate, which sign-off adds to the SRAMs' own Liberty power, and the SRAMs have a typical timing view only, so every path through an SRAM is an estimate. Power, 162.2 mW, is above the plan's 100 mW estimate.
- DRC ran the kit's deck on 131 of the die's 651 windows, drawn by the sign-off command, and LVS traced metal and vias to the cells' pins, since the kit has no LVS deck. Both read the SRAMs as black boxes.
- The rtl check rests 90 of 54,336 compare points on random cycles rather than a proof.
- The workload's shot rate of 0.9516 is within 0.2% of its bound. Of four draws of mutants, the seed 7 draw catches 25 of 30, one short of its bar, and its six survivors have written reasons but no test (README, Surviving mutants).

Release 1.0 stays buildable and signed off: ``make signoff`` builds its database first and signs it off on ``signoff/pspg.toml``, as run R shows, and ``make views HANDOFF=6_final`` writes its views.
