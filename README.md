# Pegmatite-SPG

Pegmatite-SPG is the curvilinear shot-path generator of one writing stripe of a variable-shaped-beam mask writer's data path ASIC. It takes cubic Bezier figure edges from the pattern decompressor over a 256-bit stream, flattens them by adaptive forward differencing in parallel lanes, sweeps the stripe band by band through an active-edge list in eight two-port banks, pairs the edges of each band into trapezoid strips, joins strips across bands and splits them to the maximum shot size, and sends 128-bit shot records to the shot sequencer. It is one flat ASAP7 block at 1.0625 GHz with an AXI4-Lite register bus at half that clock. The function is defined in [doc/specification.rst](doc/specification.rst) and the ports and registers in [doc/interface.rst](doc/interface.rst).

![placed layout, run C](runs/img/4_place.png)

The placed block at `LANES = 4` (run C): lane SRAMs in the west and east columns, the eight banks in facing pairs in the upper middle, the merger SRAMs upright east of the center, and the stream pins along the south edge.

The design is **not signed off**. The RTL, testbench, reference model, constraints and the flow through placement are in. The clock tree, routing, GDS and the whole sign-off run are not done yet.

## Targets and measured results

Figures come from the runs recorded in [runs/](runs/index.rst), at the commit each names. Timing is at the SS corner with ideal clocks, 5% derating and the specification's uncertainty, after placement.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, setup | 941.176 ps, slack >= 0 | -320.7 ps (TNS -130.9 ns) after timing repair at placement; -188.1 ps with timing-driven global placement and no repair | run D (9af7e5b); run A (4cfd4c6) |
| hold, SS and FF | slack >= 0 | -15.6 ps, before any clock tree | run C |
| register clock | 1,882.352 ps, slack >= 0 | +342 ps or more on every `clk_axi` endpoint | run B |
| port budgets | 376, 423 and 941 ps outside | written with `at_mean_arrival`; signoff's early `sdc` and `constrained` pass | early run on run B's global placement |
| clock skew, insertion | 80 ps; 350 and 420 ps | not measured, no clock tree yet | |
| hold buffers | under 10% of cell area | not measured | |
| SLVT share | at most 25% of cells | 0 (LVT 38,004, RVT the rest of 162,414) | run C synthesis |
| starting utilization | 54% | 54.03% | run C floorplan |
| outline | 3:2, long edge south | core 295.38 x 195.48 um, die 299.70 x 199.80 um | run C floorplan |
| south-edge pin order | the neighbours' order, unchanged | 500 south and 31 north pins in the committed order | floorplan check on run B |
| static IR drop | 2% per rail | not measured | |
| scan | 12 chains | scan flops placed, chains not stitched | run C |
| shot rate | at least 0.95 shots a cycle | 0.9516 (segments 0.2108 a cycle, peak 2) | bench, workload run, commit of this README |
| size | about 50,000 cells, `LANES` 4 to 8 | 162,428 cells at `LANES = 4` (151,397 without buffers and ties, against sign-off's bar of 150,000) | run C synthesis |
| testbench | every run passes | 12 of 12 runs pass | `signoff run signoff/pspg.toml --only lock,design,bench,coverage,mutants`, commit of this README |
| mutants | 85% of 30, 70% of 20 in control logic | 93% (28 of 30), 95% (19 of 20) | `signoff run signoff/pspg.toml --only mutants`, and again with `--only lock,design,bench,coverage,mutants`, commit of this README |
| coverage | 90% of lines and of branches over all runs | 99.1% of lines, 97.9% of branches | `signoff run signoff/pspg.toml --only lock,design,bench,coverage,mutants`, commit of this README |

## Status

Closed: the specification, interface and design review; the reference model (25 self-tests pass); the whole RTL at full size with the project's SRAM models; the self-checking testbench with twelve runs, which reach 99.1% of the RTL's lines and 97.9% of its branches; the SDC of both modes; the flow through placement with the floorplan designed from the data flow and checked in CI.

Open, and weaknesses found along the way (the checks that fail stand in [signoff/pending](signoff/pending) with their figures):

- Placed setup slack is -320.7 ps after timing repair (run D), against the -47 ps that the trial netlist aims at. The worst path runs from the band-height setting through a lane's `opening_busy` into the manager's pass start. Hold, -15.6 ps, is read before any clock tree. Timing-driven global placement gave -188.1 ps before repair but takes 47 minutes at this size, so the flow uses routability-driven global placement.
- The workload passes at 0.9516 shots a cycle, 28 cycles inside the 0.95 bound over 16,814 cycles, so the margin is thin.
- The design is three times the planned 50,000 cells, and the synthesized netlist is 1,397 cells over sign-off's size bar at the lowest lane count.
- Three mutants survive, all in `pspg_lane.sv`. None of them changes the shot stream, a counter, an error bit or a handshake. One adds SRAM reads, one clears a held bit that nothing reads, and one moves cycle counts by less than any bound of the specification can show. The reasons are given under Surviving mutants below.
- Not started: scan stitching, clock trees, routing, GDS, the whole sign-off run, and the project's own scripts for clock skew, hold-buffer area, SLVT share, the scan shift simulation and the four-state simulation.

The abort flush still reaches the lanes, manager, strip generator and merger through their reset stage, and their own `flush` inputs are tied low; the inputs remain as unused ports.

### Surviving mutants

The draw of `signoff run signoff/pspg.toml --only mutants` leaves these three. Each was run again against the bench with the mutant switched on, and the cycle counts below come from those runs.

| mutant | change | why no port shows it |
|---|---|---|
| 0, line 784, lane 3 | The `S_LOAD` arm of `lane_read` is taken in every state that has no read of its own, so the lane also reads its SRAM there whenever `head_count != 0 && !head_known`, at the address that the state already drives. | Read data are captured only in `S_LOAD`, `S_FETCH_CAPTURE`, `S_CAPTURE_A`, `S_CAPTURE_B` and the prefetch cycle after `S_LOAD`, and each of these follows a read that the lane makes without the mutant as well. A write in the same cycle still takes the port. No stored value changes. |
| 23, line 1185, lane 2 | Bit 6 of `continuation_position_q` is cleared when `S_EMIT` holds the register, which happens only while `emit_ready` is 0. | That needs a continuation still waiting for its bank when the lane has the next one ready. A waiting continuation yields only to the sweep's write stage, which fills a given bank at most once in four cycles, and to lanes 0 and 1, which hold one continuation each, so it is taken within three cycles. The next one needs two row reads, the fix, the seek, the operands and the divide, ten cycles at the least in the bench runs. Coverage also shows this arm of `S_EMIT` unreached. |
| 90, line 907, lane 3 | `head_count == 6'd0` is stuck at 1 where `head_known`, `head_floor` and `head_fraction` load, so every record that opens a side replaces the head's band compare with its own. | The ingest sends such a record only when its first band is at most the band being collected, and that band never falls within a stripe, so the head counts as due in every cycle in which it did before. The change only saves the fetch of the head (`S_FETCH`) after an opening whose prefetch lost the port to an ingest write. Openings start earlier or on time (the capacity run takes 148 fewer cycles), and the specification bounds cycle counts from above only. |

## Using the repository

The project needs the tools of the chip machine image: `signoff` (the project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, jq and Python 3. The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`; no kit file is copied here.

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, generated-case check, `signoff run --only lock,design,bench,mutants`, the flow through global placement, the floorplan check and its fault test, and `signoff run --early` on the globally placed database (about 25 minutes on 8 threads) |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | one flow stage each; a stage reruns when the content of its inputs changes |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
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
