# Pegmatite-SPG

Pegmatite-SPG is the curvilinear shot-path generator of one writing stripe of a variable-shaped-beam mask writer's data path ASIC. It takes cubic Bezier figure edges from the pattern decompressor over a 256-bit stream, flattens them by adaptive forward differencing in parallel lanes, sweeps the stripe band by band through an active-edge list in eight two-port banks, pairs the edges of each band into trapezoid strips, joins strips across bands and splits them to the maximum shot size, and sends 128-bit shot records to the shot sequencer. It is one flat ASAP7 block at 1.0625 GHz with an AXI4-Lite register bus at half that clock. The function is defined in [doc/specification.rst](doc/specification.rst) and the ports and registers in [doc/interface.rst](doc/interface.rst).

![placed layout](runs/img/4_place.png)

The design is **not signed off**. The RTL, testbench, reference model, constraints and the flow through placement are in; the clock tree, routing, GDS and the whole sign-off run are not done yet.

## Targets and measured results

FIGURES

## Status

STATUS

## Using the repository

The project needs the tools of the chip machine image: `signoff` (the project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, jq and Python 3. The ASAP7 kit is read in place from `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`; no kit file is copied here.

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, generated-case check, `signoff run --only lock,design,bench`, the flow through placement, the floorplan check and its fault test, and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each; a stage reruns when the content of its inputs changes |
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
