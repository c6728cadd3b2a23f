import os
import re
import resource
import sys
import time

import odb
import openroad

# the router's checker on a database that a held routing pass saved, in a
# session of its own. run T's passes left 22 corner-spacing markers on M2
# and M3, each between a net that a pass routed and a net whose wire was
# held, which the pass's router report did not show; the checker run inside
# the pass, on the router's own state, found none of them either, at a peak
# of 34 GB. read afresh, the database gives the checker every wire as a
# routed one. a marker that pairs a routed net with another net names that
# other net in the pass's release file, and the exit status 3 asks for the
# pass again, which then routes both. the bare checker also reports markers
# that sign-off's routing check leaves out (on run T's final database, 111
# in a 40 um square that held 7 of sign-off's 22), so only such pairs count
tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString
tcl("source flow/pspg/setup.tcl")
build_dir = tcl("set build_dir")
stage = os.environ["TARGET_STAGE"]
last = os.environ.get("LAST_CHECK") == "1"
started = time.time()


def report(message):
    print(f"eco route check: {message}", flush=True)


def stop(message):
    print(f"FLOW-ERROR: {message}", flush=True)
    sys.exit(1)


routed_file = f"{build_dir}/reports/{stage}_routed.txt"
if not os.path.isfile(routed_file):
    stop(f"no list of routed nets {routed_file}")
with open(routed_file) as file:
    routed = set(file.read().split())
if not routed:
    report(f"{stage}: the pass routed no net")
    sys.exit(0)

tcl(f"read_db {build_dir}/{stage}.odb")
tcl("set_thread_count $threads")
block = openroad.get_db_block()

xs, ys = [], []
path_iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in routed:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        stop(f"{stage}: the routed net {name} has no wire")
    path_iterator.begin(net.getWire())
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            xs += [shape.xMin(), shape.xMax()]
            ys += [shape.yMin(), shape.yMax()]
unit = block.getDbUnitsPerMicron()
x1, x2 = min(xs) - 2 * unit, max(xs) + 2 * unit
y1, y2 = min(ys) - 2 * unit, max(ys) + 2 * unit

# strips of at most 60 um across, each checked on its own, which keeps the
# checker's memory down
strips = max(1, -(-(x2 - x1) // (60 * unit)))
width = -(-(x2 - x1) // strips)
groups = []
for index in range(strips):
    left = x1 + index * width
    right = min(x2, left + width)
    out = f"{build_dir}/reports/{stage}_check_{index}.rpt"
    if os.path.isfile(out):
        os.remove(out)
    if tcl(f"catch {{drt::check_drc -box {{{left} {y1} {right} {y2}}} -output_file {out} -marker_name eco_check_{index}}} message") != "0":
        stop(f"drt::check_drc: {tcl('set message')}")
    if not os.path.isfile(out):
        stop(f"the checker wrote no report {out}")
    with open(out) as file:
        text = file.read()
    for block_text in re.split(r"^violation type: ", text, flags=re.MULTILINE)[1:]:
        names = set()
        for sources in re.findall(r"^\s*srcs: (.*)$", block_text, re.MULTILINE):
            # the names as the database spells them, escapes included
            names.update(re.findall(r"net:(\S+)", sources))
        bbox = re.search(r"bbox = (.*)$", block_text, re.MULTILINE)
        groups.append((block_text.splitlines()[0].strip(), names, bbox.group(1) if bbox else ""))

peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
pairs = [(kind, names, place) for kind, names, place in groups if names & routed and names - routed]
report(f"{stage}: {len(groups)} markers in {strips} strips, {len(pairs)} pair a routed net with another "
       f"({time.time() - started:.0f} s, peak {peak:.1f} GB)")
release = set()
for kind, names, place in pairs:
    report(f"{kind}: {' '.join(sorted(names))} at {place}")
    release |= names - routed
if not release:
    sys.exit(0)
if last:
    report(f"{stage}: the last attempt ends with {len(pairs)} such markers; sign-off's routing check judges")
    sys.exit(0)
release_file = f"{build_dir}/reports/{stage}_released.txt"
released = set()
if os.path.isfile(release_file):
    with open(release_file) as file:
        released = set(file.read().split())
with open(release_file, "w") as file:
    file.write("\n".join(sorted(released | release)) + "\n")
report(f"{stage}: {len(release)} nets are routed again in the next attempt")
sys.exit(3)
