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
| shot rate | at least 0.95 shots a cycle | 0.9514 (segments 0.2107 a cycle, peak 2) | bench, workload run, commit of this README |
| size | about 50,000 cells, `LANES` 4 to 8 | 162,428 cells at `LANES = 4` (151,397 without buffers and ties, against sign-off's bar of 150,000) | run C synthesis |
| testbench | every run passes | 11 of 11 runs pass | `signoff run --only lock,design,bench,goals`, commit of this README |
| mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 95% (19 of 20) | `signoff run --only mutants`, commit of this README |
| coverage | 90% of lines and of branches over all runs | 98.9% of lines, 98.4% of branches | `signoff run --only coverage`, commit of this README |

## Status

Closed: the specification, interface and design review; the reference model (25 self-tests pass); the whole RTL at full size with the project's SRAM models; the self-checking testbench with eleven runs, which reach 98.9% of the RTL's lines and 98.4% of its branches; the SDC of both modes; the flow through placement with the floorplan designed from the data flow and checked in CI.

Open, and weaknesses found along the way (the checks that fail stand in [signoff/pending](signoff/pending) with their figures):

- Placed setup slack is -320.7 ps after timing repair (run D), against the -47 ps that the trial netlist aims at. The worst path runs from the band-height setting through a lane's `opening_busy` into the manager's pass start. Hold, -15.6 ps, is read before any clock tree. Timing-driven global placement gave -188.1 ps before repair but takes 47 minutes at this size, so the flow uses routability-driven global placement.
- The workload passes at 0.9514 shots a cycle, 24 cycles inside the 0.95 bound over 16,818 cycles, so the margin is thin.
- The design is three times the planned 50,000 cells, and the synthesized netlist is 1,397 cells over sign-off's size bar at the lowest lane count.
- Four mutants survive. Two (`pspg_lane.sv`, the `S_LOAD` read enable stuck at 1, and a held bit of the continuation position) change only SRAM reads or held values that no output uses in any reachable sequence; two (the lane's queue-empty test and the manager's bank-conflict compare) change only cycle counts, which the specification bounds from above alone, so no check of the bench can see them yet.
- Not started: scan stitching, clock trees, routing, GDS, the whole sign-off run, and the project's own scripts for clock skew, hold-buffer area, SLVT share, the scan shift simulation and the four-state simulation.

The abort flush still reaches the lanes, manager, strip generator and merger through their reset stage, and their own `flush` inputs are tied low; the inputs remain as unused ports.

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
