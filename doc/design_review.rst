Design review
=============

The plan of Pegmatite-SPG was reviewed against its requirements before the design work, by working concrete cases through it. A second reading of the plan added cases 16 to 20. Cases 21 to 23 are faults of release 1.1, worked through the changed rules in the same way. Each row gives the failing case, its severity, the fix now in the specification, and the testbench run (``+test=NAME``) or flow check that covers it, with its state in run P, the release run of release 1.0 (cases 21 to 23: in run V, the sign-off checks on release 1.2, whose bench and gate simulation ran the same runs on its RTL and on its synthesized and routed netlists). Testbench runs are judged in the sign-off run on run P, on the RTL and, in gate simulation, on the synthesized and routed netlists. Flow checks are those of run P on its final database and extracted SPEF.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A segment snapped to band edges crosses a neighbour: a contact 25.6 rows tall in a 64-row band gives a crossed shape 89.6 wide.
     - high
     - x is sampled at every band boundary from the flattened segment that contains it, and the error is stated (Band sampling).
     - ``geometry`` (a figure inside one band, shallow segments), passes in sign-off on run P
   * - 2
     - Lanes fill the edge list with future edges: 24 records of 64 bands opening in band 0 need 1,158 slots against 1,024, and band 0 never completes.
     - high
     - Lanes work one band ahead, park open sides in their SRAM and make continuations on request. A band is swept only when every lane and the ingest are past it.
     - ``long_records``, and the watchdog of every run, pass in sign-off on run P
   * - 3
     - A registered ready on a sending port loses or repeats a word: S2 is lost when ready falls a cycle after S1 was taken.
     - high
     - The incoming ready loads the output register directly on the shot stream, R and B. Skid buffers are used only where the block receives.
     - ``stalls``, ``registers``, pass in sign-off on run P
   * - 4
     - A two-edge sweep cannot take six segments a cycle for long.
     - high
     - Continuations and openings enter through the bank write ports that the sweep leaves free. The sustained rate is two edge-bands, one strip and one shot a cycle.
     - ``workload`` (segments_per_cycle, peak_segments_per_cycle), passes in sign-off on run P at 0.2108 segments a cycle with a peak of 2 in one cycle, and 0.9516 shots a cycle against 0.95
   * - 5
     - Counters on the half-rate clock count half the shots.
     - medium
     - Counters and status live on ``clk`` and are read over the timed one-period path, with a snapshot of the high word.
     - ``workload`` and every run that checks counters, pass in sign-off on run P
   * - 6
     - A reset of one domain corrupts the other: ``axi_rst_n`` in mid-stripe zeroes the tolerance, and a lane halves forever.
     - high
     - The core keeps a shadow set that is loaded at stripe start and reset only by ``rst_n``. Requests are four-phase levels held low in reset.
     - ``reset_core``, ``reset_axi``, pass in sign-off on run P
   * - 7
     - Port handshakes lag the reset tree: ``edge_in_ready`` stays 1 for three cycles after ``rst_n`` falls.
     - medium
     - Port ready and valid registers reset from the pin register and are released after the last stage of the tree.
     - handshake assertions in every run, pass in sign-off on run P
   * - 8
     - The next stripe's records enter the current stripe's sweep.
     - medium
     - The ingest stops after the last record until the stripe has drained and the next set is loaded.
     - ``basic`` (stripes back to back), passes in sign-off on run P
   * - 9
     - A clock gate blocks the synchronous reset of a stalled lane.
     - medium
     - Every gate's enable is ORed with its reset and with the abort flush.
     - ``reset_core``, passes in sign-off on run P
   * - 10
     - Halving and doubling alternate forever (tolerance 16, D2 = 8, D3 = 16).
     - high
     - Double only when the bound on the doubled differences is within the tolerance. After a halving that bound is the old one.
     - model self-test (25 tests pass) and ``geometry`` (an S-bend at its inflection), which passes in sign-off on run P
   * - 11
     - The logic budgets left out flop timing, OCV and skew.
     - medium
     - The budgets are 696 ps between flops and 560 ps after an SRAM read (Timing budgets).
     - setup at the slow corner, +5.9 ps in sign-off on run P (the release run), closed
   * - 12
     - Hold repair at about 2,500 SRAM inputs exceeds the hold-buffer cap.
     - medium
     - SRAM clock pins are clocked early within the skew limit, write data is registered beside each SRAM, and the bank write mask is tied.
     - hold-buffer area on run P, 1.72% after routing, passes; hold +1.4 ps at FF in sign-off on run P, and every SRAM clock pin leads its neighboring flops within its window at SS and FF (the clock report on run P), closed
   * - 13
     - The macro columns do not fit at seven or eight lanes, and the merger SRAM is taller than the space below the manager.
     - medium
     - Extra lane SRAMs stand upright along the north edge, and the merger SRAMs stand upright east of the center (case 19).
     - floorplan check, passes in CI and on run P's final database
   * - 14
     - The 64-bit entry cannot hold its fields at full width.
     - medium
     - x is stripe-relative in 19 bits with 2 fraction bits, the step has 20 bits, and the 6-bit count is a remaining count with longer runs cut (Edge entry).
     - ``geometry`` (long edges at the largest step), passes in sign-off on run P
   * - 15
     - 2 x 0.941176 ns is not 1.882353 ns, so the clock edges drift apart.
     - low
     - The SDC gives ``clk_axi`` exactly twice the period of ``clk``.
     - sign-off on run P, whose sdc and crossings checks pass
   * - 16
     - Rounding a figure's top outward interleaves two figures. F2 at x 290-350 moving left 3 units a row and a rectangle at x 300-400 with its top at y=84 form one strip reaching x 98-400 at y=128.
     - high
     - Tops round down to the first boundary that the side crosses, so every top sample lies on its figure. The y error is stated (Band sampling).
     - model self-test (25 tests pass) and ``geometry`` (this case), which passes in sign-off on run P
   * - 17
     - Two records of one side that join inside a band leave no lane with both ends of the chord.
     - high
     - The records of a side form a chain that goes to one lane, which carries the sample across the joint.
     - ``geometry`` (a chain joining at y=84), passes in sign-off on run P
   * - 18
     - A full opening sorter deadlocks against a continuation queued behind a blocked opening in the same lane.
     - high
     - A lane reserves a sorter entry before it computes an opening, so an opening never blocks the lane and continuations always finish.
     - ``long_records``, ``capacity``, pass in sign-off on run P
   * - 19
     - The plan rotates SRAMs by 90 degrees, which the fin direction of the process does not allow.
     - medium
     - Only R0, MX, MY and R180 are allowed, and the merger SRAMs stand upright.
     - floorplan check, passes in CI and on run P's final database
   * - 20
     - The core can load a half-written or reset set for the next stripe.
     - high
     - A commit command. The core loads only a committed set and keeps ``edge_in_ready`` low until it has one, and the load or ``axi_rst_n`` clears the commit.
     - ``registers``, ``reset_axi``, ``reset_core``, pass in sign-off on run P
   * - 21
     - A figure whose boundary turns inside one band: a U at x 1000-1400 whose prongs end and start inside band 101 beside a rectangle at 2000-2200 leaves the band with edges at 1000 (+1), 2000 (-1) and 2200 (+1), which pair the U with the rectangle; a comb whose middle prong ends where its outer prongs start leaves a band with no edge.
     - high
     - Both ends of a side round down to the next boundary, so both ends of every horizontal piece meet at one boundary and each band pairs as the figure's cross-section at its top. A side that ends inside a band closes with a chord to its end point, and a crossed strip bottom closes to a point (Band sampling, Edge rule, Strip generator).
     - ``topology`` (these two cases and generated combs, frames and holes), model self-test and the shot check against the figures; the run passes in sign-off on run V, on the RTL and in gate simulation, and the self-test and the shot check pass in ``make check``
   * - 22
     - A horizontal piece between two records of one chain on a band boundary: the lower record's first segment starts on the boundary and is taken as spanning the band, so a run of up to 16 bands is aimed from the upper record's x.
     - high
     - A segment that starts a chain's later record on the boundary gives a chord of one band (Edge rule).
     - ``topology`` (the jog both ways, after a short and a straight first segment), model self-test; the run passes in sign-off on run V, on the RTL and in gate simulation, and the self-test in ``make check``
   * - 23
     - ``STATUS.DONE`` lasts one ``clk`` cycle when a committed set waits at a stripe end, and ``irq``, registered on ``clk_axi``, misses it at about one end in three.
     - low
     - A waiting set is not loaded in the first cycle of DONE, so DONE spans a ``clk_axi`` edge (Stripe sequence and configuration).
     - ``done_irq``, passes in sign-off on run V, on the RTL and in gate simulation
