# Pegmatite-SPG

Pegmatite-SPG is the curvilinear shot-path generator of one writing stripe of a variable-shaped-beam mask writer's data path ASIC. It takes cubic Bezier figure edges from the pattern decompressor over a 256-bit stream, flattens them by adaptive forward differencing in parallel lanes, sweeps the stripe band by band through an active-edge list in eight two-port banks, pairs the edges of each band into trapezoid strips, joins strips across bands and splits them to the maximum shot size, and sends 128-bit shot records to the shot sequencer. It is one flat ASAP7 block at 1.0625 GHz with an AXI4-Lite register bus at half that clock. The function is defined in [Pegmatite-SPG specification](doc/specification.rst) and the ports and registers in [Pegmatite-SPG interface](doc/interface.rst).

![final layout with its routing, run V](runs/img/6_final_nets_run_v.png)

The routed block of release 1.2 (run V's final database), with every macro filled by role and the signal and clock routing drawn without the supply grid: the four lane SRAMs in the west and east columns, the eight banks in facing pairs in the upper middle with the manager between them, and the two merger SRAMs upright on the south strip east of the center. The stream pins run along the south edge.

**Release 1.2 is commit acc5552, and it is not signed off: both configurations passed every sign-off check (SIGNOFF PASS, run V) on databases built in one build folder from run S's stages, and the run from a clean checkout that signs a design off (`make signoff` with an empty build folder) has not been made.** It carries the RTL of commit 5277004, which mends three faults of release 1.1 found at the block's ports: a figure whose boundary turns inside a band got wrong shots, a jog of a chain on a band boundary became a slanted run, and a DONE interrupt was lost when a set waited (the design review's cases 21 to 23, and the specification's Band sampling, Edge rule and Stripe sequence). The specification, the reference model, the RTL and the testbench changed together, and the testbench checks every generated case's shots against the figures themselves. Run S took that RTL to a routed database with no router violation ([Run S: the first layout of the band-topology RTL](runs/2026-12-26-run-s.rst)), and run V built the ECO stage of commit 5cebeaf on it and ran sign-off on both databases ([Run V: the band-topology RTL through the sign-off checks, with FIXED neighbours in every held pass](runs/2026-12-27-run-v.rst); the release note [Pegmatite-SPG release 1.2](doc/release_1_2.rst)): `SIGNOFF PASS pspg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` on the final database, and `SIGNOFF PASS pspg_hold_margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` on the hold-margin ECO's database, from which `make views` wrote the hand-off views (record is not applicable because `--record` wrote both runs' figures to `runs/signoff.csv`). Every one of the project's own checks passed on both databases, with its fault tests, and `signoff/pending` is empty. The ECO stage has a clock session that mends what the router left far from the tree's estimate (lane 0's SRAM feed and a branch buffer taken 160 to 180 um round the bank cluster, registers on branch nets, branch buffers far from their late leaves), two rounds of timing sessions on extracted wires, and every routing pass with the other wires held, the held nets within 1 um of the pass's new guides given to the router as FIXED wires that it checks as its own (runs T and U, [Run T](runs/2026-12-27-run-t.rst) and [Run U](runs/2026-12-27-run-u.rst), show why).

**Release 1.1 is commit 683aa22, signed off in run R** (`make signoff THREADS=12` in a fresh clone with an empty build folder, 5 h 2 min; [Run R: the release run of release 1.1](runs/2026-12-26-run-r.rst); [Pegmatite-SPG release 1.1](doc/release_1_1.rst)): release 1.0's final database (frozen RTL of commit 59591f2) with the hold-margin ECO on it, both signed off (`SIGNOFF PASS pspg: 29 passed`, `SIGNOFF PASS pspg_hold_margin: 30 passed`). Its function has the three faults that release 1.2 mends.

**The hold-margin ECO** takes the final database to at least 6 ps of hold in both modes at SS, TT and FF, so that the ASIC's flat timing keeps the block's hold paths positive (the specification's section Hold-margin ECO). It is a make stage on that database (`make hold`) with its own sign-off configuration, `signoff/pspg_hold_margin.toml`, whose `[frozen]` table starts from the final database and whose goal is sign-off's hold slack of at least 6 ps. In run V it made 56 threshold swaps and added 4 hold buffers, routed 20 nets with every other wire held (1,199 s at 14.1 GB on 4 threads, 2,492 of the held nets as FIXED wires), and took hold at FF from +0.6 to +6.8 ps, with setup at +5.9 ps as before; the frozen check found ports, pins, pin order, outline, logic and placement unchanged (4 cells added, 56 resized, none moved or removed). In release 1.1 (run R) it took hold from +1.4 to +6.9 ps.

**Release 1.0** is commit 4956ac1, signed off in run P ([Run P: the release run](runs/2026-12-25-run-p.rst); [Pegmatite-SPG release 1.0](doc/release.rst)). Its database, and the hold-margin ECO on it, are built by `make signoff` at commit 683aa22. The figures below come from run V unless another run or commit is named.

## Targets and measured results

The table is release 1.2's. Timing is at the SS corner with 5% derating and the specification's uncertainty, from sign-off's extraction in run V: the hold-margin ECO's database unless the row names the final database before it.

| target | requirement | measured in run V (release 1.2) | source |
|---|---|---|---|
| core clock, setup | 941.176 ps, slack >= 0 | +5.9 ps (func SS); TT +181.7 ps, FF +246.6 ps | sign-off, slack |
| hold, SS, TT and FF | slack >= 0, and at least 6 ps in both modes (the ECO's goal) | +6.8 ps at FF in both modes, +8.8 ps at TT, +9.4 ps at SS; the final database before the ECO: +0.6, +8.3 and +9.4 ps | sign-off of `pspg_hold_margin`, slack and goals; of `pspg` for the final database |
| frozen against the final database | ports, pins, pin order, outline, logic and placement unchanged | 0 changes to each; 4 cells added, 56 resized, none moved or removed; 20 nets routed by the ECO | sign-off, frozen; the ECO's routing log |
| slew, capacitance | 320 ps, Liberty capacitance | no pin over either limit; worst slew 307.8 ps at SS (`wire1228/A`), worst capacitance 19.43 fF of 23.04 fF at FF (`_294447_/Y`) | sign-off, electrical |
| clock slew | 60 ps on clock pins | 22.7 ps at TT | sign-off, clocks |
| port budgets | 376, 423 and 941 ps outside; scan shift at 100 MHz | written with `at_mean_arrival` from the register nearest each clock's mean arrival, and read again after the tree; sdc (21 items), constrained (19 items) and slack pass | sign-off, sdc, constrained and slack |
| port skew | 5% of the period at the port registers | 21.3 ps of 47.1 on `clk` at SS (22.9 ps at FF), 5.6 ps of 94.1 on `clk_axi` | sign-off, clocks |
| clock skew, insertion | 80 ps; 350 and 420 ps | `clk` skew 56.5 ps at SS and 54.5 ps at FF, insertion 343.9 ps at SS; `clk_axi` insertion 309.4 ps, skew 10.4 ps | the project's clock report, committed beside run V's record |
| SRAM clock pins | 15 to 45 ps ahead of the mean of their 64 nearest registers at SS, 5 to 45 ps at FF | all 14 within the window: 18.0 to 38.1 ps at SS, 17.7 to 33.1 ps at FF | the same clock report |
| static IR drop | 2% per rail | 0.94% on VDD (6.59 mV, at bank 2), 1.55% on VSS (10.9 mV, at a clock buffer of the manager's sweep clock), fed over the 30 M9 supply pins of each rail | sign-off, ir |
| power | the plan's 100 mW (an estimate, not a limit) | 163.0 mW at TT on the workload: macros 118.9 mW (their Liberty power and the specification's estimate on top), clock tree 20.5 mW, registers 17.8 mW, logic 5.8 mW | sign-off, power |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass (see Status for what each covers) | sign-off, drc and lvs |
| routing | no violation, no open | 0 router violations, 0 of 189,315 signal nets open | sign-off, routing |
| hold buffers | under 10% of cell area | 9,019 buffers, 2.87% of the standard-cell area | own check, run V |
| SLVT share | at most 25% of cells | 3,006 SLVT cells, 1.59% of standard cells (1.22% of their area) | own check, run V |
| starting utilization | 54% | 53.97% (57.65% with the tree, repairs and hold buffers at the end) | the floorplan log of run S, whose stages run V kept; sign-off, placement |
| outline | 3:2, long edge south, at most 61,838 um2 | die 304.56 x 203.04 um (61,838 um2), core 300.24 x 198.72 um | sign-off, goals |
| south-edge pin order | the neighbours' order, unchanged | 500 south and 31 north pins in the committed order | floorplan check on both of run V's databases |
| scan | 12 chains, split by clock | 11 chains of 1,519 to 1,520 flops on `clk`, 1 of 497 on `clk_axi`; the scan shift simulation passes through all 12 chains (`SCAN SHIFT PASS: 12 chains, 1537-bit pattern`) and fails with two scan inputs swapped | run V, `make scan-shift` on the ECO's netlist |
| four-state simulation | no control output unknown after reset | 8 control outputs known in each of 400 cycles after reset (`XPROP PASS`); fails with both resets unknown and with the merger's reset stage cut | run V, `make xprop` on the ECO's netlist |
| shot rate | at least 0.95 shots a cycle | 0.9516 (segments 0.2108 a cycle, peak 2) | sign-off, bench and goals |
| size | about 50,000 cells, `LANES` 4 to 8; the specification's corrected plan is about 165,000 at `LANES = 4` | 169,865 cells (159,190 without buffers and ties, of the 330,000 that the limits allow) | sign-off, size |
| testbench | every run passes | bench 16 of 16 items on the RTL, and gatesim 24 of 24 items on the synthesized netlist from four start states | sign-off, bench and gatesim |
| mutants | 85% of 30, 70% of 20 in control logic | default draw 97% (29 of 30), 90% (18 of 20); further draws: seed 7 87% (26), 95%; seed 11 90% (27), 80%; seed 13 90% (27), 100% (under Surviving mutants) | sign-off, mutants (run V; the further draws under Surviving mutants) |
| coverage | 90% of lines and of branches over all runs | 98.7% of lines, 98.1% of branches | sign-off, coverage (run V) |

## Status

Closed: the specification, interface and design review; the reference model (31 self-tests pass on main); the whole RTL at full size with the project's SRAM models, frozen with its outline and changed once after release 1.1 (commit 5277004); the self-checking testbench with twelve runs, among them the topology and DONE-interrupt runs, and the check of every generated case's shots against its figures; the SDC of both modes; the flow from synthesis through the ECO stage to the stream, with scan chains stitched by location, the clock trees as the specification describes them, routing on M2 to M7 and the grid up to M9; the hand-off views, clock report and manifest, built by `make signoff`; the project's own scripts for the clock report, hold-buffer area, SLVT share, the floorplan, the four-state simulation and the scan shift simulation, each with a fault test; release 1.0, signed off in run P; the hold-margin ECO on release 1.0's database with its own sign-off configuration; release 1.1, whose release run (run R) built both databases from a clean checkout and signed off both configurations, with the hand-off views built from the ECO's database; and the mend of release 1.1's three faults in the specification, the model, the RTL and the testbench, on which CI's function step passes (bench 16 of 16 items, coverage, mutants); the ECO stage's clock session, timing sessions and held routing with FIXED neighbours; and release 1.2, the layout of that RTL, whose two databases passed sign-off on both configurations in run V, with the hand-off views built from the ECO's database. `signoff/pending` is empty.

Open, and weaknesses found along the way:

- Release 1.2 has had no release run: run V kept run S's stages up to the routed database and built the ECO stage, the hold-margin ECO and both sign-off runs in the same build folder, so a clean checkout is not shown to give the same databases bit for bit (releases 1.0 and 1.1 did, at 12 threads). A second build of the ECO stage alone, from a copy of the routed database in a fresh clone, gave the same final database bit for bit (run V's record). A clean `make signoff THREADS=12` would take about 6 hours: run S's global routing took 2 h 1 min and its detailed routing 52 minutes at 40.1 GB, and run V's ECO stage 1 h 54 min.
- The ECO stage's held passes give the router the held nets within 1 um of the new guides as FIXED wires, which mended the corner-spacing markers of runs T and U (18 nm where the rule asks 20 nm, which the router's checker misses against special wiring), but makes each pass slower and larger: in run V one attempt each, 10 to 22 minutes at 14.1 to 30.0 GB (63 nets with 16,639 FIXED neighbours at 30.0 GB on 8 threads), where run U's passes took 1 to 5 minutes at 5 to 10 GB. Holding every net so does not fit the machine. A pass with more nets than the clock session's first may not fit beside other work.
- The clock tree still comes out of the clock-tree and routing stages with the faults that the ECO's clock session mends (run S: lane 0's feed 182 um for 54 um, a branch net 161 um for 49 um, `clk` at 119.1 ps of skew), and the global-route stage still loses setup in its own legalization (+9.2 to -46.6 ps in run S), which the ECO stage's threshold swaps make up. The layout carries 9,019 hold buffers (2.87% of the standard-cell area; release 1.1: 5,315, 1.72%). Run S's global-route stage spent most of its 2 h 1 min in the hold repair of the paths into lane 0's SRAM; where the added buffers stand was not counted.
- The capacitance pin of runs T and U was missed by the ECO's slew loop because `report_check_types -violators` lists no capacitance violator in this OpenSTA; since commit f4f791f the loop reads the worst 1,000 pins of each check. A design with more than 1,000 pins over a limit would need more than one round for them.
- Under main's band sampling a figure gains up to one band at its bottom, and shots of separate figures can overlap within one band below a bottom or a horizontal piece of one of them (the specification, Band sampling). Release 1.1 lost up to one band at the top and the bottom of a figure instead.
- The pass and continuation bounds of the specification (Active-edge manager, Pass time) were counted by hand from the state machines and compared with eleven testbench runs, in which no pass and no continuation exceeded them (the record Pass and continuation timing, Bounds). They are not proven. The continuation bound's waits for a previous continuation and for a chain record never occurred in those runs, and the drain time is stated as its parts, without a fixed bound.
- Under main's rules no continuation finds a side without a further edge, so the lanes' dead entries for continuations and the manager's handling of them in the list no longer run; the lanes' dead entries for dropped openings still do.
- The testbench runs at `LANES = 4` only (the capacity cases are built for four lanes), and its shot check allows one band in y, which is 1,024 cu at `BAND = 6`, and does not check figures of one tag against each other.
- Hold in release 1.2 is +6.8 ps at FF (run V; release 1.1 +6.9 ps in run R), where the sign-off command's notes on closing (asap7, at 20,000 cells and more) report hold inside a block 4 to 6 ps worse in flat timing at the top than alone, which would leave the worst paths about 1 ps above 0. The ECO's sessions hold 7 ps on their own extraction. The final database before the ECO has +0.6 ps (run V), and release 1.0's +1.4 ps.
- Main's ECO stage routes every change with the other wires held, each pass followed by a check of the router's checker on the saved database (run V: 19 s to 134 s at up to 22.4 GB, no pair found). Release 1.1's ECO stage routes its changes in place, and that pass did not fit the machine: 41.1 GB on 8 threads a fifth into its first iteration after run P, 49 GB at a fifth in run S, the first build that needed it, and twice in run O it broke `clk_axi`'s port net (DRT-0206), whose cause was not found (the run record Run Q gives what the database shows). The release's stage needed no routing in run P and stays as released, so its retry of such a pass has never run. The hold-margin ECO routes its nets with every other wire held as fixed wiring instead: its 15 nets took 141 s at a peak of 5.3 GB on 4 threads, and its retry ran once, in run Q, on a pass that ended with a marker (the router held to two iterations) and routed clean at the second attempt. Its branches for a pin without access (DRT-1231) and a broken net (DRT-0206) have not run. The router's memory follows the nets that it routes: 286 nets spread over the die took about 27 GB on 4 and on 8 threads.
- Power is 163.0 mW at TT against the plan's estimate of 100 mW (run V; release 1.1 162.2 mW). The macros draw 118.9 mW of it on sign-off's count, which puts the specification's 54 mW of SRAM power on top of their own Liberty power; the clock tree draws 20.5 mW and the registers 17.8 mW. Clock gates on the ingest's wide, rarely loaded registers would save about 2.2 mW (the run record Run L), and no RTL change was made for it.
- The workload passes at 0.9516 shots a cycle, 28 cycles inside the 0.95 bound over 16,814 cycles, so the margin is thin.
- The SRAMs have a typical timing view only, which sign-off derates, so every timing figure through an SRAM is an estimate. drc ran the kit's deck on 131 of the die's 651 windows, which the sign-off command draws, and lvs traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck; both read the SRAMs as black boxes with their LEF pins.
- The rtl check passes, but not as a full proof: 90 of 54,350 compare points (run V) (bits 55 and 56 of the banks' write data among them) rest on 64 random runs of 20,000 cycles rather than a proof, and 19 registers behind those listed under `[[retimed]]` (bits 55 and 56 of sorter entries) never changed in those cycles. equiv and rtl compare with `scan_en` and `scan_mode` at 0, and leave `scan_out` out; the scan shift simulation covers the chains.
- On main the default draw of mutants leaves three survivors, all in `pspg_lane.sv`, and the three further draws pass their bars (seed 7 catches 26 of 30, where release 1.1's caught 25). Every survivor of the four draws, 18 in all, has a reason under Surviving mutants; those carried over from release 1.1 were re-read on the changed lines but not run again with the mutant switched on, and seed 7's mutant 16 rests on reading the RTL without a proof.
- The static drop on `VSS` is 1.55% of the supply (10.9 mV, 78% of the limit) at a clock buffer of the manager's sweep clock in run V, where release 1.1's was 0.95%; `VDD`'s is 0.94%. A study on run V's final database traced it to the grid ([The VSS drop of run V: a rail that the grid leaves unstrapped under the bank pair](runs/2026-12-27-vss-drop-study.rst)): the core grid's M5 straps end at the macro grid's halo, 2.0 um from the banks, and the last row below banks 4 to 7 ends 52 nm short of that edge with a `VSS` rail on which no via to M5 is placed, so that rail runs 29.6 um unstrapped under banks 5 and 6, where the sweep clock's buffers stand. With the macro grid's halo 0.3 um smaller the study gave 0.95% on `VSS` (bank 2) and 0.94% on `VDD`. The grid was not changed: the change rebuilds every stage from the grid, and its routing and DRC have not been tried.
- The views' slack summary, written from the constraints without `set_driving_cell`, reads hold at +5.4 ps at FF in both modes in run V (sign-off: +6.8 ps) and in run R (+6.9 ps), since an input port then switches with an ideal edge; the top level's driver adds its delay to those arcs (Pegmatite-SPG integration notes, Hold-margin ECO).
- The grid generator warns 218 times (PDN-0110) that no M4-M5 via fits. All lie at the east ends of the two merger SRAMs' M4 `VDD` pins, where the last M5 strap of each macro grid overlaps them by 40 nm, too little for a via, so those two straps join no SRAM pin and the SRAMs are fed over the other straps (the run record Run R, Grid warnings). Sign-off's grid and ir checks pass; the grid was not changed.
- The design is three times the 50,000 cells of the original plan. The specification's plan is now about 165,000 cells at `LANES = 4`, and sign-off's size check passes.
- In run V the two sign-off runs took 62 and 67 minutes with the own checks and the views beside them, after the ECO stage (1 h 54 min) and the hold-margin ECO (52 minutes). `make signoff THREADS=12` took 5 h 2 min from a clean checkout in run R, for release 1.1: 2 h 19 min to release 1.0's stream (detailed routing 50 minutes at about 40 GB, 8 GB left on the machine), 64 minutes for its sign-off with the ECO (39 minutes) and the own checks beside it, which ended 22 minutes after the sign-off, and 77 minutes for the ECO's sign-off with the views and own checks beside it. That fits one working session only when it is started early in it.
- The abort flush reaches the lanes, manager, strip generator and merger through their reset stage, and their own `flush` inputs are tied low; the inputs remain as unused ports.

### Surviving mutants

Each draw below was run with `signoff run signoff/pspg.toml --only mutants -j 4` and the seed shown, on the RTL of commit 5277004 and the testbench of commit 56bd804 (the default draw in CI's function step at commit f67cde7, with the same RTL and testbench). The geometry run sends every stripe again with the sides that open on one row in reverse order, and the registers run has write bursts with one channel ahead of the other; both were added after a seed 7 draw on release 1.0's testbench caught 24 of 30.

| draw | caught of 30 (26 needed) | control logic, caught of 20 (14 needed) | survivors |
|---|---|---|---|
| default | 29 | 18 | 0, 90, 101 |
| `--seed 7` | 26 | 19 | 5, 9, 12, 16, 96 |
| `--seed 11` | 27 | 16 | 13, 15, 27, 94, 98, 99, 101 |
| `--seed 13` | 27 | 20 | 18, 22, 27 |

No test written from the documents catches these survivors. Each reason below was first given on release 1.1's RTL, where the same mutation survived under another number, and was checked there by running the bench with the mutant switched on, with the cycle counts quoted; on the current RTL the reasons rest on reading the changed lines, except the default draw's mutant 101, which is new. The rows for seed 11's mutants 98, 99 and 101 and seed 13's mutant 22 rest on reading the RTL. The default draw's three:

| mutant | change | why no port shows it |
|---|---|---|
| 0, line 801, lane 3 | The `S_LOAD` arm of `lane_read` is taken in every state that has no read of its own, so the lane also reads its SRAM there whenever `head_count != 0 && !head_known`, at the address that the state already drives. | Read data are captured only in `S_LOAD`, `S_FETCH_CAPTURE`, `S_CAPTURE_A`, `S_CAPTURE_B` and the prefetch cycle after `S_LOAD`, and each of these follows a read that the lane makes without the mutant as well. A write in the same cycle still takes the port. No stored value changes. |
| 90, line 924, lane 3 | `head_count == 6'd0` is stuck at 1 where `head_known`, `head_floor` and `head_fraction` load, so every record that opens a side replaces the head's band compare with its own. | The ingest sends such a record only when its first band is at most the band being collected, and that band never falls within a stripe, so the head counts as due in every cycle in which it did before. The change only saves the fetch of the head (`S_FETCH`) after an opening whose prefetch lost the port to an ingest write. Openings start earlier or on time, and the specification bounds cycle counts from above only. |
| 101, line 1220, lane 3 | In `S_DEAD`, the condition that guards the load of `continuation_entry_q` is inverted, so a dropped opening also writes its dead entry into `continuation_entry_q`. | `continuation_valid_q` is set by its own, unmutated arm, so the entry written there is never sent: the manager reads `continuation_entry_q` only with `continuation_valid_q`, and every continuation that the lane sends loads the register again in `S_EMIT`. A continuation never reaches `S_DEAD` without a closing edge under the current rules (Lane flattening, the `more` bit). |

The further draws' survivors:

| mutant | change | why no port shows it |
|---|---|---|
| seed 7, 5, `pspg_strip.sv` line 191 | A beat that makes no strip waits for the strip output register instead of passing at once. | The strips and their order are unchanged and a strip may leave a cycle later. On release 1.1's RTL the workload took 16,814 cycles with and without it, and the specification bounds cycle counts from above only. |
| seed 7, 9, `pspg.sv` line 80 | Stage 1 of the register reset is left out of `axi_port_hold`. | The hold differs only when `axi_rst_n` is low at exactly one `clk_axi` edge. At the minimum length of 4 cycles, stage 2 is high in every cycle in which stage 1 is. |
| seed 7, 12, `pspg_clock_gate.sv` line 8, merger gate | The test enable is inverted, so the merger's gate is open in every cycle in functional mode. | While `gate_enable` is 0, only the SRAM address, write and data registers and the free entry of the closed buffer load, and each is loaded again in the cycle that uses it, with both SRAMs disabled in between. |
| seed 7, 16, `pspg_lane.sv` line 1348, lane 0 | `head_waiting` ignores `head_seen`, so in the cycle after a head arrives in an empty queue the lane reports the band compare of the previous head. | That compare can be false only for the first head of a stripe, whose stale compare comes from the stripe before. Lane 0's first head is side 0, and side 1 has the same first row and goes to lane 1 one record later, where it keeps the band open until lane 1 reports its own opening. Reading of the RTL only. |
| seed 7, 96, `pspg_merge.sv` line 262 | With the head trapezoid in an even queue slot, a strip that closes it opens its new trapezoid a cycle later instead of in the same cycle. | The next cycle takes the real compare and opens the same trapezoid, so list writes and shots are unchanged. On release 1.1's RTL the workload took 16,832 cycles against 16,814 (0.9506 shots a cycle, above 0.95). |
| seed 11, 13, `pspg_regfile_128x64.sv` line 11, bank 3 | Bank 3 reads on the falling edge of `clk`, half a cycle early. | The sweep reads bank 3 at one row in consecutive cycles and never at two rows without a cycle between, so the captured word is that of the right row, at most one cycle newer. Only a continuation written into a placeholder changes such a row, and the manager sees it one cycle sooner. |
| seed 11, 15, `pspg_lane.sv` line 1386, lane 0 | Lane 0's clock gate is open in every cycle. | The extra edges fall only in idle cycles with empty queues, in which the lane's registers hold or load values that the next enabled edge loads again before they are read. |
| seed 11, 27, `pspg_lane_axis.sv` line 328, lane 2 | The halved y bound counts as over the tolerance when it is up to two sixteenths of a cu below it, so lane 2 may halve twice where it should step. | The doubled bound after that halving is the bound before it, which is within the tolerance, so the lane doubles at once and restores the exact differences before any step. No point changes. |
| seed 11, 94, `pspg_aem.sv` line 296 | In one step of the OR over the banks that forms `slot_writes`, the value from the banks before it is taken as 0. | The slot's bank select is one-hot from the first reset on, so when the mutated bank is selected no bank before it is. |
| seed 11, 98, `pspg_strip.sv` line 128 | `second_zero` is inverted. | It is used only for a beat with a second side and no first, which the manager never sends. |
| seed 11, 99, `pspg_merge.sv` line 643 | With the shot register empty and the sequencer not ready, the terms stage waits for `shot_ready` rather than for an empty register. | A trapezoid's top corners load a cycle later, with the same shots. |
| seed 11, 101, `pspg_ingest.sv` line 189 | `collect_valid_q` is stuck at 1. | It matters only in the first cycle of a stripe, when the held record is the stripe's first, whose first band is the collected band, so that record goes at most one cycle earlier. |
| seed 13, 18, `pspg_aem.sv` line 276 | In one step of the OR over the banks that forms a slot's flags, the `read_hold` bit from the banks before it is taken as 0. | As for seed 11's mutant 94, the bank select is one-hot. |
| seed 13, 22, `pspg_lane.sv` line 173, lane 2 | `head_due` is stuck at 1. | The ingest sends a record that opens a side only when its first band is at most the collected band, which never falls within a stripe, so a queued head is due once `head_seen` is set, and before that `head_seen` masks the value. |
| seed 13, 27, `pspg_lane.sv` line 1214, lane 2 | When `S_EMIT` emits an edge with `more` set and cannot write row b in the same cycle, `job_open` is inverted instead of held until `S_PARK_B` clears it. | In the parking states `job_open` reaches only `opening_busy`, and the lane leaves them with the same state. |

## Using the repository

The project needs the tools of the chip machine image: `signoff` (the project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, jq, Python 3 and the jemalloc library (Debian package `libjemalloc2`), which the detailed router runs under. The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`; no kit file is copied here.

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, generated-case check, the test of the parasitic fit, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan check and its fault test, and `signoff run --early` on the globally placed database (about 30 minutes on 8 threads); every step runs even when an earlier one fails, and the last line counts the steps that passed and failed |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds`, `views` | one flow stage each; a stage reruns when the content of its inputs changes. `views` writes, from the hold-margin ECO's database (`HANDOFF=6_final` for the final database before it), the GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode with its values, Liberty models of both modes at SS and FF, the slack summary, the clock report and a manifest into `build/pspg/views/` |
| `make signoff` | the final database and stream from a clean checkout, then `signoff run signoff/pspg.toml` on it with the hold-margin ECO and the project's own checks on the final database beside it, then `signoff run signoff/pspg_hold_margin.toml` on the ECO's database with the hand-off views and the own checks on that database beside it (5 h 2 min with `THREADS=12` on a 15-core, 48 GB machine in run R, at commit 683aa22; on main the ECO stage took 1 h 54 min in run V, its held passes up to 30.0 GB on 8 threads, and the two sign-off runs 62 and 67 minutes; detailed routing peaks at about 40 GB; `ROUTER_ITERATIONS` caps the router's iterations; `SIGNOFF_FLAGS=--record` writes both runs' figures to `runs/signoff.csv`, as the first sign-off of a new layout must) |
| `make hold`, `hold-gds` | the hold-margin ECO on the final database (release 1.0's at commit 683aa22): its two timing sessions, the routing of the nets it changed (`ECO_ROUTE_THREADS`, 4), fill, extraction, hold reports in `build/pspg/reports/7_hold_hold_*.txt`, pictures, and its stream |
| `make own-checks`, `xprop`, `scan-shift` and their `-fault` targets | the project's own checks of what sign-off does not measure |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `python3 flow/rc_fit.py DEF SPEF --output FILE` and `flow/rc_correlation.tcl` | fit per-layer wire resistance and capacitance of a routed database to its extraction, and compare the global-route estimate with the extracted timing, before and after the fit |
| `python3 model/test_model.py` | the reference model's self-test |
| `bash .ci/run` | what CI runs: installs what is missing, then `make check` |

`build/` holds every result and is not committed. Set `THREADS` to pin the thread count (default 4).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `pspg`, parameter `LANES` (4) |
| `tb/` | the self-checking testbench and the project's simulation models of the three SRAM macros |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected shots |
| `constraints/` | one SDC for each mode, `func` and `scan_shift` |
| `flow/` | the Tcl flow library and the block's stage scripts, pin order and floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review, release note |
| `runs/` | the table of runs and a record of each run that decided something |
