Pegmatite-SPG release 1.2
=========================

Release 1.2 of Pegmatite-SPG is the layout of the RTL of commit 5277004, built by the flow of commit 5cebeaf. It is not signed off: both configurations passed every sign-off check in run V (the run record Run V: the band-topology RTL through the sign-off checks, with FIXED neighbours in every held pass) on databases built in one build folder from run S's stages, and the run from a clean checkout that signs a design off (``make signoff`` with an empty build folder) has not been made. Release 1.2 is commit acc5552, the commit that added this note. It holds the RTL, constraints and flow scripts of commit 5cebeaf, except the picture script, which gained a switch for the run record's picture; it adds the run record, this note and the documents. Against release 1.1 it changes the function in three places, which the specification, the reference model, the RTL and the testbench changed together (the design review, cases 21 to 23):

- A figure whose boundary turns inside a band now gets the shots of its cross-section at each band's top boundary; release 1.1 could give shots outside the figure or lose a band (Pegmatite-SPG specification, Band sampling and Edge rule).
- A jog of a chain on a band boundary gives a chord of one band instead of a slanted run (the same sections).
- ``STATUS.DONE`` is held for a second ``clk`` cycle before a waiting set loads, so the register clock always sees it and ``irq`` is no longer lost (Pegmatite-SPG specification, Stripe sequence and configuration).

Under the new band sampling a figure can gain up to one band at its bottom, and shots of separate figures can overlap within one band below a bottom or a horizontal piece of one of them; release 1.1 lost up to one band at the top and the bottom instead.

How it was built
----------------

Run S took the RTL through synthesis, the floorplan (unchanged scripts, the same outline and pins as release 1.1), placement, the clock tree, global routing and detailed routing (0 violations). Run V then ran, in the same build folder, with ``THREADS=12``: ``make final`` (the ECO stage: a clock session with two rounds, two rounds of timing sessions on extracted wires, every routing pass with the other wires held and the held nets near its new guides given to the router as FIXED wires), ``make gds hold-gds`` (the final stream and the hold-margin ECO with its stream) and ``make signoff SIGNOFF_FLAGS=--record``, which found those results up to date, ran sign-off on the final database with ``signoff/pspg.toml`` with the project's own checks beside it, and then the ECO's database on ``signoff/pspg_hold_margin.toml`` with the hand-off views and the own checks beside it. make kept run S's stages because the sums of their inputs had not changed.

Unlike releases 1.0 and 1.1, this release is therefore not shown to rebuild its databases bit for bit from the committed files. A second build of the ECO stage alone, from a copy of the routed database in a fresh clone, gave the same final database bit for bit. The MD5 sums of run V's databases are in its record.

Verdict
-------

The sign-off command's verdicts in run V::

    SIGNOFF PASS pspg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pspg_hold_margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. Every one of the project's own checks passed on both databases, and each failed as it must on its planted faults. The checks that the command found nothing to judge: antenna (the kit has no antenna rules), rebuilt (no committed view is listed for comparison), levels (no macro is a hardened block), faults (no fault of the project's own is listed), record (``--record`` wrote the run's figures to ``runs/signoff.csv`` instead of comparing them, as the first sign-off of a new layout must), and frozen in the final database's configuration, which freezes nothing.

What the sign-off checks measured
---------------------------------

The figures are sign-off's on the ECO's database in run V, unless another source is named.

===============================  =================================  =================================================================================================
target                           requirement                        run V
===============================  =================================  =================================================================================================
hold margin (the ECO's goal)     at least +6 ps at SS, TT and FF    +6.8 ps at FF in both modes, +8.8 ps at TT, +9.4 ps at SS (the final database: +0.6, +8.3 and +9.4 ps)
setup                            941.176 ps at SS, slack >= 0       +5.9 ps (func SS), as on the final database
frozen against the final         ports, pins, pin order, outline,   0 changes to each; 4 cells added, 56 resized, none moved or removed; 20 nets routed
database                         logic and placement unchanged
slew, capacitance, clock slew    320 ps, Liberty, 60 ps             no pin over; worst slew 307.8 ps; worst capacitance 19.43 of 23.04 fF; clock 22.7 ps
port-register skew               5% of the period                   21.3 ps on ``clk`` (22.9 ps at FF), 5.6 ps on ``clk_axi``
core clock skew, insertion       80 ps, 350 ps                      56.5 ps, 343.9 ps (the project's clock report)
SRAM clock leads                 15 to 45 ps at SS, 5 to 45 at FF   18.0 to 38.1 ps, 17.7 to 33.1 ps
static IR drop                   2% a rail                          0.94% ``VDD``, 1.55% ``VSS``
power, typical corner, workload  none (the plan's estimate 100 mW)  163.0 mW
DRC, LVS, routing                no error beyond a stock block's    pass; 0 router violations, 0 of 189,315 signal nets open
hold buffers, SLVT share         10% of area, 25% of cells          2.87%, 1.59% (own checks)
outline                          at most 61,838 um2, 3:2            304.56 x 203.04 um
shot rate                        at least 0.95 shots a cycle        0.9516
testbench, coverage, mutants     every run; 90%; 85% and 70%        bench 16 of 16 items; 98.7% and 98.1%; 96.7% and 90%
scan, four-state simulation      every chain shifts; no unknown     12 chains pass; 8 outputs known
===============================  =================================  =================================================================================================

The hand-off views were built by ``make views`` inside run V from the ECO's database: GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode, Liberty models of ``func`` and ``scan_shift`` at SS and FF (one corner a session, from the constraints without ``set_driving_cell``), their slack summary, the clock report and a manifest with each file's SHA-256 sum. The manifest and the clock report are committed beside the run record. The manifest names commit 5cebeaf with a working tree changed in 5 files, none of them read by a stage that makes a database or a view (the run record says which). The slack summary reads setup +5.6 ps and hold +14.1 ps at SS, and hold +5.4 ps at FF, in both modes. The Pegmatite-SPG integration notes give the figures that the integrator needs, from this run.

Open at release
---------------

Nothing stands in ``signoff/pending``. These weaknesses stand, and the README lists them too:

- No release run from a clean checkout (above).
- Hold is +6.8 ps at FF. The sign-off command's notes on closing (asap7, at 20,000 cells and more) found hold inside a block 4 to 6 ps worse in flat timing at the top than alone, which would leave the worst paths about 1 ps above 0. The views' summary reads +5.4 ps at FF without the driver that the constraints assume.
- The ECO stage's held routing passes with FIXED neighbours took up to 30.0 GB on 8 threads (63 nets) in run V. A larger pass may not fit the 47 GB machine.
- The clock tree still comes out of the clock-tree and routing stages with faults that the ECO's clock session mends, and the global-route stage loses setup in its legalization, which the ECO's threshold swaps make up (runs S to V).
- Power and IR drop rest on the specification's SRAM power estimate, which sign-off adds to the SRAMs' own Liberty power, and the SRAMs have a typical timing view only, so every path through an SRAM is an estimate. Power, 163.0 mW, is above the plan's 100 mW estimate. The drop on ``VSS``, 1.55%, is at a clock buffer on a rail that the grid leaves unstrapped for 29.6 um under banks 5 and 6, since that rail, the last row's, lies 52 nm short of the macro grid's halo, where the core grid's straps end, and gets no via to them (the record The VSS drop of run V: a rail that the grid leaves unstrapped under the bank pair, a study on run V's final database that gave 0.95% with the macro grid's halo 0.3 um smaller; the grid was not changed).
- DRC ran the kit's deck on 131 of the die's 651 windows, drawn by the sign-off command, and LVS traced metal and vias to the cells' pins, since the kit has no LVS deck. Both read the SRAMs as black boxes.
- The rtl check rests 90 of 54,350 compare points on random cycles rather than a proof.
- The pass and continuation bounds of the specification were compared with testbench runs, not proven.
- The workload's shot rate of 0.9516 is within 0.2% of its bound.

Release 1.1 (commit 683aa22) stays buildable and signed off, with the function described there.
