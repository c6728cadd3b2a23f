Pegmatite-SPG release 1.0
=========================

Release 1.0 of Pegmatite-SPG is commit 4956ac1. Run P, the release run, built it with ``make signoff THREADS=12`` in a fresh clone of that commit with an empty build folder. The run took the frozen RTL (commit 59591f2) through synthesis, floorplan, placement, the clock tree, routing, the ECO and final stages and the stream. It then ran ``signoff run signoff/pspg.toml`` on the final database, with the hand-off views and the project's own checks beside it (the run record Run P: the release run). The run started at 13:03 and sign-off ended at 16:46, on a 15-core machine with 48 GB.

Verdict
-------

The sign-off command's verdict on the release run::

    SIGNOFF PASS pspg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After make had ended, the sign-off command was run again on the same final database with its release bars (``signoff run signoff/pspg.toml --release -j 12``, in the release run's clone, its own output folder, 17:28 to 18:37). It ended with the same line, ``SIGNOFF PASS pspg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and its report marks the run as a release.

``signoff/pending`` is empty, so no check of the sign-off command stands open. Every one of the project's own checks passed, and each failed as it must on its planted faults. The checks that the command found nothing to judge, with its reasons: frozen (the configuration freezes nothing, since no ECO on a frozen design is asked for), antenna (the kit has no antenna rules), rebuilt (no committed view is listed for comparison), levels (no macro is a hardened block), faults (no fault of the project's own is listed).

What was signed off
-------------------

==================================  =====================================  ==============================================
target                              requirement                            release run (run P)
==================================  =====================================  ==============================================
setup                               941.176 ps at SS, slack >= 0           +5.9 ps
hold                                slack >= 0 at SS, TT and FF            +1.4 ps at FF in both modes
slew, capacitance, clock slew       320 ps, Liberty, 60 ps                 no pin over; worst 307 ps; clock 38.5 ps
port-register skew                  5% of the period                       25.8 ps on ``clk``, 5.4 ps on ``clk_axi``
core clock skew, insertion          80 ps, 350 ps                          72.5 ps, 326.7 ps (the project's clock report)
SRAM clock leads                    15 to 45 ps at SS, 5 to 45 at FF       16.0 to 35.0 ps, 21.9 to 36.9 ps
static IR drop                      2% a rail                              0.94% ``VDD``, 0.95% ``VSS``
power, typical corner, workload     none (the plan's estimate 100 mW)      162.2 mW
DRC, LVS, routing                   no error beyond a stock block's        pass; 0 router violations, 0 opens
hold buffers, SLVT share            10% of area, 25% of cells              1.72%, 2.24% (own checks)
outline                             at most 61,838 um2, 3:2                304.56 x 203.04 um
shot rate                           at least 0.95 shots a cycle            0.9516
testbench, coverage, mutants        every run; 90%; 85% and 70%            12 of 12; 99.1% and 97.9%; 93% and 95%
scan, four-state simulation         every chain shifts; no unknown         12 chains pass; 8 outputs known
==================================  =====================================  ==============================================

The hand-off views were built by ``make views`` inside the release run: GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode, Liberty models of ``func`` and ``scan_shift`` at SS and FF, their slack summary, the clock report and a manifest with each file's SHA-256 sum. The manifest and the clock report are committed beside the run record; the views themselves are rebuilt by ``make signoff`` or ``make views`` from the committed files. The Pegmatite-SPG integration notes give every figure that the integrator needs, from this run.

Open at release
---------------

Nothing stands in ``signoff/pending``. These weaknesses stand, and the README lists them too:

- Hold is +1.4 ps at FF. The sign-off command's notes on closing (asap7, at 20,000 cells and more) found hold inside a block 4 to 6 ps worse in flat timing at the top than alone, and the block leaves no such margin; the integration notes ask the top level to read the block's hold paths flat.
- An ECO routing pass on the routed database ended twice with the router breaking ``clk_axi``'s port net (DRT-0206, run O). The release run needed no routing in its ECO stage. The hold-margin ECO after the release routes its nets in another way (README).
- Power and IR drop rest on the specification's SRAM power estimate, which sign-off adds to the SRAMs' own Liberty power, and the SRAMs have a typical timing view only, so every path through an SRAM is an estimate.
- DRC ran the kit's deck on 131 of the die's 651 windows, drawn by the sign-off command, and LVS traced metal and vias to the cells' pins, since the kit has no LVS deck. Both read the SRAMs as black boxes.
- The rtl check rests 90 of 54,336 compare points on random cycles rather than a proof.
- The workload's shot rate of 0.9516 is within 0.2% of its bound, and three mutants survive, none of which changes what the ports show (README, Surviving mutants).

Commits after the release add the hold-margin ECO on the release's database with its own sign-off configuration, build the hand-off views from the ECO's database (``HANDOFF=6_final`` gives release 1.0's), give the stream's technology file and DEF by their real paths, add two tests to the testbench, and change the documents and ``make check``'s count. A change to the release ECO stage's routing retry, made after the release, was taken back, so the RTL, the constraints and every script that builds release 1.0's database are as released, and ``make`` rebuilds that database (run Q started from it). Release 1.1 (commit 683aa22, Pegmatite-SPG release 1.1) is the first commit after them to be signed off: its release run, run R, rebuilt release 1.0's routed and final databases bit for bit and signed them off again with the same verdict.
