import argparse
import hashlib
import os
import re
import subprocess
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--stage", default="6_final")
parser.add_argument("views", nargs="+")
arguments = parser.parse_args()
design = arguments.design
stage = arguments.stage
final_script = "flow/pspg/final.tcl" if stage == "6_final" else "flow/pspg/eco_hold_final.tcl"

made_by = [
    (rf"{design}\.gds", f"klayout def2stream.py on {stage}.def with the kit's cell layouts (make {'gds' if stage == '6_final' else 'hold-gds'}), copied"),
    (rf"{design}\.lef", "write_abstract_lef -bloat_occupied_layers, flow/pspg/views_abstract.tcl"),
    (rf"{design}\.v", "write_verilog -remove_cells with the cells that have no signal pin, flow/pspg/views_abstract.tcl"),
    (rf"{design}_pg\.v", "write_verilog -include_pwr_gnd, flow/pspg/views_abstract.tcl"),
    (rf"{design}\.spef", f"extract_parasitics -ext_model_file rcx_patterns.rules, {final_script}, copied"),
    (rf"{design}_(\w+)_(slow|fast)\.lib",
     r"write_timing_model at the \2 corner alone, from constraints/{design}_\1.sdc without set_driving_cell, flow/pspg/views.tcl"),
    (rf"{design}_(\w+)\.sdc", r"write_sdc after reading constraints/{design}_\1.sdc with propagated clocks at both corners, flow/pspg/views_sdc.tcl"),
    (r"slack\.txt", "worst slack and TNS for setup and hold in each write_timing_model session, on its constraints, flow/pspg/views.tcl"),
    (r"clock_report\.txt", f"SRAM insertion delays, leads and skew at SS and FF from {stage}.odb and its SPEF, flow/check/clock_report.tcl"),
]


def describe(name):
    for pattern, text in made_by:
        match = re.fullmatch(pattern, name)
        if match:
            return match.expand(text).replace("{design}", design)
    sys.exit(f"no entry for {name}")


def git(*command):
    return subprocess.run(["git", *command], check=True, capture_output=True, text=True).stdout


missing = [path for path in arguments.views if not os.path.isfile(path) or os.path.getsize(path) == 0]
if missing:
    sys.exit(f"missing or empty views: {' '.join(missing)}")

changed = git("status", "--porcelain").splitlines()
tree = "clean" if not changed else f"with uncommitted changes in {len(changed)} files"

lines = [
    f"{design} hand-off views (this manifest is written by flow/pspg/views_manifest.py in make views)",
    "",
    f"commit {git('rev-parse', 'HEAD').strip()}, working tree {tree}",
    f"database {arguments.build}/{stage}.odb with {arguments.build}/{stage}.spef",
    "",
]
width = max(len(os.path.basename(path)) for path in arguments.views)
lines.append(f"{'file':<{width}}  {'bytes':>11}  made by")
for path in arguments.views:
    name = os.path.basename(path)
    lines.append(f"{name:<{width}}  {os.path.getsize(path):>11}  {describe(name)}")

# the kit's SRAM macros are abstracts, so their cells reach the GDS empty
layout = klayout.db.Layout()
gds = next(path for path in arguments.views if path.endswith(".gds"))
layout.read(gds)
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.parent_cells():
        placements = sum(1 for _ in cell.each_parent_inst())
        empty.append(f"{cell.name} ({placements} placed)")
lines += [
    "",
    "The kit has one set of extraction rules, so the one SPEF serves both corners.",
    "The GDS references these cells and leaves them empty for the integrator's library to fill:",
    ", ".join(sorted(empty)) if empty else "none",
    "",
    "sha256",
]
for path in arguments.views:
    with open(path, "rb") as view:
        lines.append(f"{hashlib.file_digest(view, 'sha256').hexdigest()}  {os.path.basename(path)}")
print("\n".join(lines))
