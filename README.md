# Pegmatite-SPG

Pegmatite-SPG is the curvilinear shot-path generator of one writing stripe of a variable-shaped-beam mask writer's data path ASIC. It takes cubic Bezier figure edges from the pattern decompressor over a 256-bit stream, flattens them by adaptive forward differencing in parallel lanes, sweeps the stripe band by band through an active-edge list in eight two-port banks, pairs the edges of each band into trapezoid strips, joins strips across bands and splits them to the maximum shot size, and sends 128-bit shot records to the shot sequencer. It is one flat ASAP7 block at 1.0625 GHz with an AXI4-Lite register bus at half that clock. The function is defined in [doc/specification.rst](doc/specification.rst) and the ports and registers in [doc/interface.rst](doc/interface.rst).

![floorplan, run J](runs/img/4_place_run_j.png)

The placed block at `LANES = 4` (run J, the frozen RTL), with every macro outlined by role: the four lane SRAMs in the west and east columns, the eight banks in facing pairs in the upper middle with the manager between them, and the two merger SRAMs upright on the south strip east of the center. The stream pins run along the south edge.

The design is **not signed off**, and there is no release yet. The RTL is frozen at commit 59591f2 (die 304.56 x 203.04 um, 61,838 um2, core 300.24 x 198.72 um at 54.07%). Run O is a `make signoff` from a clean checkout on 12 threads (the run record Run O), brought forward to later commits between stages, with its ECO stage at commit 7eaa08d: it rebuilt run N's routed database in two hours, and its ECO stage held hold in scan shift in a session of its own, mended hold by threshold swaps alone (no buffer, no routing) and trimmed the core clock's skew. Its whole sign-off run met setup and hold in both modes at every corner (setup +5.9 ps at SS, hold +1.4 ps at FF in both modes, +8.8 ps at SS, +4.8 ps at TT in scan shift) and passed drc, lvs, placement, grid, electrical, parasitics and corners among others, and passed 27 checks, ir, routing, power, clocks, drc and lvs among them, but its verdict is SIGNOFF FAIL, since the slack check failed on the pending row that the run itself had made stale (`nothing fails under the pending row pspg:slack: remove the row`). The row is removed, and the slack check alone then passed on the same database (36 of 36 items); a whole sign-off run with the empty pending file has not yet been made, so the design is not signed off. The project's own clock report on run O is in its record. Two ECO attempts whose hold buffers needed a routing pass ended with the router breaking `clk_axi`'s port net (DRT-0206), which is open.

## Targets and measured results

Figures come from the runs recorded in [runs/](runs/index.rst), at the commit each names. Timing is at the SS corner with 5% derating and the specification's uncertainty, from the stage's own parasitic estimate unless a sign-off run is named.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, setup | 941.176 ps, slack >= 0 | +5.9 ps in the whole sign-off run on run O (clean checkout, ECO at 7eaa08d); +7.1 ps in sign-off on run M's ECO result (45 nets without wires, so optimistic); run N after its ECO +5.6 ps on the stage's extraction; run L's ECO result -2.2 ps (2 endpoints) | sign-off on run M (db47c35, `--only timing,layout,decks`); run N ECO log (15f7601); sign-off on run L (79283f3) |
| hold, SS, TT and FF | slack >= 0 | +1.4 ps at FF in both modes (SS +8.8 ps, scan shift TT +4.8 ps) in the whole sign-off run on run O; earlier -4.0 ps at SS and FF (-0.5 ps at TT) in sign-off on run N, on 2 scan-input paths; +1.6 ps in sign-off on run M's ECO result | sign-off on run N (15f7601, `--only layout,decks,timing`); sign-off on run M (db47c35) |
| slew, clock slew | 320 ps; 60 ps on clock pins | no pin over either limit in sign-off on run M's ECO result (the ECO stage moved two slow drivers to SLVT); run L's ECO result had 3 pins at up to 328.1 ps | sign-off on run M (db47c35); sign-off on run L (79283f3) |
| power | the plan's 100 mW | 162.15 mW at TT on the workload in sign-off on run M's ECO result; on run L 161.6 mW, of which macros 118.9 mW (their Liberty power and the specification's estimate on top, as sign-off adds it), clock buffers 19.6 mW, registers 17.8 mW, logic 5.3 mW | sign-off on run M (db47c35); sign-off on run L (79283f3), its per-instance table |
| port budgets | 376, 423 and 941 ps outside | written with `at_mean_arrival` and read again after the clock tree; signoff's early `sdc` and `constrained` pass | `make check` |
| clock skew, insertion | 80 ps; 350 and 420 ps | run N after its ECO: core clock insertion 334.8 ps, skew 80.6 ps at SS (0.6 ps over) and 57.0 ps at FF; register clock 312.9 ps, skew 12.4 ps. Run L before its ECO: skew 59.9 ps at SS | clock report on run N's final database and SPEF (15f7601), in its views |
| SRAM clock pins | 15 to 45 ps ahead of the mean of their 64 nearest registers at SS, 5 to 45 ps at FF | run N after its ECO: all 14 within the window at SS (16.0 to 35.0 ps) and at FF; bank 3 had left the window after extraction, and the ECO stage brought it back by two SLVT swaps in its chain | clock report on run N's final database (15f7601), run N's ECO log |
| hold buffers | under 10% of cell area | 6,521 buffers, 2.11% of the standard-cell area (run I: 5,191, 1.68%) | own check on run L's final database |
| SLVT share | at most 25% of cells | 3,548 SLVT cells, 1.90% of standard cells (1.40% of their area), all from the timing repair on failing paths | own check on run L's final database |
| starting utilization | 54% | 54.07% | runs I and J floorplan (run G 54.01%) |
| outline | 3:2, long edge south | die 304.56 x 203.04 um, core 300.24 x 198.72 um | runs G and I floorplan |
| south-edge pin order | the neighbours' order, unchanged | 500 south and 31 north pins in the committed order | floorplan check on run I's routed database and in `make check` |
| scan | 12 chains, split by clock | 11 chains of 1,519 to 1,520 flops on `clk`, 1 of 497 on `clk_axi`; the scan shift simulation passes | run I, `make scan-shift` on its routed netlist |
| four-state simulation | no control output unknown after reset | 8 control outputs known in each of 400 cycles | `make xprop` on run I's routed netlist |
| static IR drop | 2% per rail | 0.94% on VDD and 0.95% on VSS (6.58 and 6.66 mV) with the grid as built, in sign-off on run N (the drop study on run L gave 0.94% and 0.95%); 2.90% and 2.86% with the old grid on run M's ECO result | sign-off on run N (15f7601, `--only ir`); sign-off on run M (db47c35) |
| shot rate | at least 0.95 shots a cycle | 0.9516 (segments 0.2108 a cycle, peak 2) | bench, workload run, commit of this README |
| size | about 50,000 cells, `LANES` 4 to 8; the specification's corrected plan is about 165,000 at `LANES = 4` | 171,042 cells (160,393 without buffers and ties, of the 330,000 that the limits allow); sign-off's size check passes | run J synthesis, `signoff run --only size` |
| testbench | every run passes | 12 of 12 runs pass | `signoff run signoff/pspg.toml --only lock,design,bench,coverage,mutants`, commit of this README |
| mutants | 85% of 30, 70% of 20 in control logic | 93% (28 of 30), 95% (19 of 20) | the same run |
| coverage | 90% of lines and of branches over all runs | 99.1% of lines, 97.9% of branches | the same run |

## Status

Closed: the specification, interface and design review; the reference model (25 self-tests pass); the whole RTL at full size with the project's SRAM models, frozen with its outline; the self-checking testbench with twelve runs; the SDC of both modes; the flow from synthesis to the stream and the hand-off views, with scan chains stitched by location, the clock trees as the specification describes them and routing on M2 to M7; run I routed with no router violation, and its GDS passes signoff's drc and lvs; the project's own scripts for the clock report, hold-buffer area, SLVT share, the floorplan, the four-state simulation and the scan shift simulation, each with a fault test, all run on run I's routed database; coverage and mutants in CI.

Open, and weaknesses found along the way (the checks that fail stand in [signoff/pending](signoff/pending) with their figures):

- Setup: met in sign-off on run M's ECO result (+7.1 ps), with 45 nets on the worst paths then without wires, so the figure is optimistic; run L's ECO result read -2.2 ps. The estimating stages read per-layer values fitted to run L's extraction (`flow/rc_fit.py`), global routing repairs setup to a 10 ps margin, and the ECO stage swaps the cells of the worst paths to SLVT until 5 ps holds, where each output keeps 15 ps of hold slack (run N: 78 swaps on 6 paths, -4.7 to +5.6 ps). No sign-off has yet read an ECO result made with the stage's own swaps.
- Detailed routing of an ECO on the routed database ends with the router breaking `clk_axi`'s port net in its fourth iteration (`checkConnectivity break, net clk_axi`, DRT-0206), seen twice in run O after 34 markers that iterations 1 and 2 left; no edit had touched that net, and the router warns at its start that no track passes through the center of the port's pin (DRT-0422). The stage's retry, which takes the wire of such a net and routes again, never ran, because the router's lines reach the log only. Until that is solved, an ECO that needs hold buffers cannot finish, so the ECO stage meets its hold margins (1 ps in scan shift, 2 ps in the functional mode with the scan enable free, where its figures stood within 0.2 ps of sign-off's on runs M and N) by threshold swaps of logic, launching registers and capturing leaf buffers, and buffers only what those leave.
- Hold: met in the whole sign-off run on run O (+1.4 ps at FF in both modes), after the ECO stage read scan shift in a session of its own. Before that, hold missed by 4.0 ps at SS and FF in sign-off on run N, on two paths from a scan input (`scan_in[10]`, `scan_in[1]`) to the first register of its chain, which is clocked 54.8 ps after the port budget's reference register; the ECO stage had read +1.2 ps and repaired only below 0. It now repairs below its 5 ps margin (on run N's routed database: 3 hold buffers, +5.3 ps, and a routing pass, not yet finished). Hold was met in sign-off on run M's ECO result (+1.6 ps) and on run L's (+7.9 ps). The ECO stage repairs hold only where it misses, to 5 ps on the extracted wires, and run N's needed no buffer (+1.2 ps); the margin at the stage is thin against sign-off's own extraction.
- Slew: no pin over a limit in sign-off on run M's ECO result. The ECO stage holds slew to 310 ps and moves a slow net's driver to SLVT first (run M: two drivers, ten pins cleared), which keeps the wires.
- The core clock's skew is 72.5 ps at SS and 53.6 ps at FF on run O's final database, within 80 ps, after the ECO stage moved one leaf buffer to SLVT (the project's clock report passes at both corners, and signoff/pending is empty). Before that it was 80.6 ps at SS on run N's final database, 0.6 ps over the 80 ps limit, between a merger write-data register (earliest) and a manager bank-write-enable register (latest); 57.0 ps at FF. Every SRAM lead is within its window at both corners after the ECO stage. The skew is the project's own check (`clock_skew` in signoff/pending); sign-off's clocks group passed on run M's ECO result.
- Static IR drop: 2.90% on VDD and 2.86% on VSS in sign-off on run M's ECO result and 2.91%/2.87% on run L's, over 2%, in the channels between the banks of a pair, with the old grid. Sign-off puts the specification's macro power on top of each macro's Liberty power, so a bank draws 8.8 mW rather than 3 mW, and the channel's rails reached their one M5 strap over up to 4 um. The grid now has M5 at 2.7 um and M8 and M9 at 10 um; a drop study on run L's routed database (`flow/check/ir_study.tcl`, which reproduced sign-off's 20.3 mV as built) gives 6.6 and 6.7 mV (0.95%). In sign-off on run N, the first routed database with it, the drop is 0.94% on VDD and 0.95% on VSS, and the pending row is removed.
- Power is 161.6 mW in sign-off on run L against the plan's 100 mW; the macros draw 118.9 mW of it on sign-off's count (64.9 mW of their own Liberty power and the specification's 54 mW on top). The standard cells draw 42.7 mW, of which the clock buffers 19.6 mW and the registers 17.8 mW. Clock gates on the ingest's wide, rarely loaded registers would save about 2.2 mW (run L record), and no RTL change was made for it.
- The rtl check failed on run H because unpacked arrays were inferred as memories and their flops renamed. With arrays mapped word by word it fails on run I only on 16 lane-field bits that synthesis replaced by constants, which are now listed under [[retimed]], and `signoff run --only rtl` then passes. 90 of 54,335 compare points rest on 20,000 random cycles rather than a proof, and 18 registers behind the listed ones never changed in those cycles.
- The workload passes at 0.9516 shots a cycle, 28 cycles inside the 0.95 bound over 16,814 cycles, so the margin is thin.
- The design is three times the 50,000 cells of the original plan. The specification's plan is now about 165,000 cells at `LANES = 4`, and sign-off's size check passes.
- Detailed routing took 2 h 5 min on 8 threads at a peak of 36.7 GB in run L, 2 h 18 min in run M and 3 h 25 min in run N (35.5 GB, beside up to three other jobs), against 47.8 GB with swap in run I. The router holds each batch of routing clips (a quarter of the design) until it is written back, so its peak follows the design's area; jemalloc returns each batch's memory. An ECO routing pass costs about 80 minutes, since the router's first three iterations visit every clip of the die however few nets changed, and run L's and run M's ECO routing stopped on DRT-1231 at the same pin. The ECO stage now routes only when a cell changes its layout or a net loses its wire; in run N it needed no routing. A whole `make signoff` on 8 threads was about seven hours (synthesis to the clock tree about 45 minutes, global routing with its repairs 70 to 80, detailed routing over two hours, the ECO and final stages 35, the views 45, sign-off over an hour and a half). On 12 threads, with the machine to itself, run O took 68 minutes from a clean checkout to the global-route database (the same database as run N's, bit for bit) and 50 minutes for detailed routing (the same violations after each iteration as on 8 threads, peak 39.6 GB); the ECO stage's routing pass peaks at about 43 GB on 8 threads and was killed for want of memory on 12, so it is held to 8. The views and the project's own checks now run beside sign-off.
- The ECO stage's threshold swaps by `repair_timing -sequence vt_swap` left the swapped cells' nets without wires: on run M's ECO result sign-off's lvs found 45 nets open, which the router, having ended with no violation, never saw, and which a stage that counts a flavor swap as no change did not route. The stage now makes its setup swaps itself with `replace_cell` (on run M: 37 swaps, setup -6.1 to +7.0 ps, hold unchanged, no wire lost) and routes any net that a repair leaves without a wire. Run L's ECO result is not affected, since its ECO routed every net without a wire.
- The scan-shift Liberty models lacked the arcs of scan chains 0 to 10, the 11 chains on `clk` behind the clock gates. With `scan_en` held at 1 the ICG's conditional CLK to GCLK arc, which carries the falling edge only, is always enabled, and OpenSTA then disables the plain arc, so the registers behind the gates had no rising clock edge in that mode (16,968 unconstrained endpoints on run M's routed database). The views stage now leaves the gates' test pins unknown to the timer (`set_logic_dc`), which gives every chain its arcs (22 `scan_in` and 11 `scan_out` groups more, the func models unchanged) and moves the scan-shift SDC's reference register to one near the real mean. Whether sign-off's own scan-shift timing sees the registers behind the gates was not checked.
- Three mutants survive, all in `pspg_lane.sv`. None of them changes the shot stream, a counter, an error bit or a handshake. One adds SRAM reads, one clears a held bit that nothing reads, and one moves cycle counts by less than any bound of the specification can show. The reasons are given under Surviving mutants below. A probe bound into the lanes on all twelve bench runs showed that no lane emits a continuation while its previous one waits (the shortest gap between one lane's emits is 10 cycles, the longest wait 1 cycle), so mutant 23 cannot be reached from the ports.

The abort flush still reaches the lanes, manager, strip generator and merger through their reset stage, and their own `flush` inputs are tied low; the inputs remain as unused ports.

### Surviving mutants

The draw of `signoff run signoff/pspg.toml --only mutants` leaves these three. Each was run again against the bench with the mutant switched on, and the cycle counts below come from those runs.

| mutant | change | why no port shows it |
|---|---|---|
| 0, line 784, lane 3 | The `S_LOAD` arm of `lane_read` is taken in every state that has no read of its own, so the lane also reads its SRAM there whenever `head_count != 0 && !head_known`, at the address that the state already drives. | Read data are captured only in `S_LOAD`, `S_FETCH_CAPTURE`, `S_CAPTURE_A`, `S_CAPTURE_B` and the prefetch cycle after `S_LOAD`, and each of these follows a read that the lane makes without the mutant as well. A write in the same cycle still takes the port. No stored value changes. |
| 23, line 1185, lane 2 | Bit 6 of `continuation_position_q` is cleared when `S_EMIT` holds the register, which happens only while `emit_ready` is 0. | That needs a continuation still waiting for its bank when the lane has the next one ready. A waiting continuation yields only to the sweep's write stage, which fills a given bank at most once in four cycles, and to lanes 0 and 1, which hold one continuation each, so it is taken within three cycles. The next one needs two row reads, the fix, the seek, the operands and the divide, ten cycles at the least in the bench runs. Coverage also shows this arm of `S_EMIT` unreached. |
| 90, line 907, lane 3 | `head_count == 6'd0` is stuck at 1 where `head_known`, `head_floor` and `head_fraction` load, so every record that opens a side replaces the head's band compare with its own. | The ingest sends such a record only when its first band is at most the band being collected, and that band never falls within a stripe, so the head counts as due in every cycle in which it did before. The change only saves the fetch of the head (`S_FETCH`) after an opening whose prefetch lost the port to an ingest write. Openings start earlier or on time (the capacity run takes 148 fewer cycles), and the specification bounds cycle counts from above only. |

## Using the repository

The project needs the tools of the chip machine image: `signoff` (the project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, jq, Python 3 and the jemalloc library (Debian package `libjemalloc2`), which the detailed router runs under. The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`; no kit file is copied here.

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, generated-case check, the test of the parasitic fit, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan check and its fault test, and `signoff run --early` on the globally placed database (about 30 minutes on 8 threads) |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds`, `views` | one flow stage each; a stage reruns when the content of its inputs changes. `views` writes the GDS, LEF abstract, netlists with and without physical cells, SPEF, the SDC of each mode with its values, Liberty models of both modes at SS and FF, the slack summary, the clock report and a manifest into `build/pspg/views/` |
| `make signoff` | the whole level from a clean checkout to the GDS, then `signoff run signoff/pspg.toml` with the hand-off views and the project's own checks (with their fault tests) beside it (about seven hours on 8 threads before the views and own checks ran beside sign-off; detailed routing peaks at 37 GB and the ECO stage's pin access at 41 GB, and `ROUTER_ITERATIONS` caps the router's iterations) |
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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
