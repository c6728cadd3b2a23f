import os
import re
import resource
import sys
import time

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString

tcl("source flow/pspg/setup.tcl")
tcl("foreach file [lsort [glob flow/lib/*.tcl]] { source $file }")
build_dir = tcl("set build_dir")
source_stage = os.environ.get("SOURCE_STAGE", "7_hold_edit")
target_stage = os.environ.get("TARGET_STAGE", "7_hold_route")
tcl(f"read_db {build_dir}/{source_stage}.odb")
block = openroad.get_db_block()
started = time.time()


def report(message):
    print(f"eco hold route: {message}", flush=True)


def peak_gb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6


def stop(message):
    print(f"FLOW-ERROR: {message}", flush=True)
    sys.exit(1)


# a tool command whose error stops the session
def run(command):
    if tcl(f"catch {{{command}}} message") != "0":
        stop(f"{command.split()[0]}: {tcl('set message')}")


# nets to route: signal nets with two or more pins that the edits left
# without a wire
def needs_route(net):
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        return False
    return net.getWire() is None and net.getITermCount() + net.getBTermCount() >= 2


# a retry starts the session again, with the held nets that stood in the
# previous attempt's way routed as well (their names in the release file).
# a second global routing in one session did not take up a net that had been
# special at the first: its guides missed its pins (DRT-0218)
attempt = int(os.environ.get("ROUTE_ATTEMPT", "1"))
attempts = int(tcl("set eco_route_attempts"))
release_file = f"{build_dir}/reports/{target_stage}_released.txt"
released = []
if attempt == 1:
    if os.path.isfile(release_file):
        os.remove(release_file)
elif os.path.isfile(release_file):
    with open(release_file) as file:
        released = file.read().split()
for name in released:
    net = block.findNet(name)
    if net is None:
        stop(f"the release file names a net {name} that {source_stage} lacks")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

to_route = [net.getName() for net in block.getNets() if needs_route(net)]
# the main ECO stage may change nothing, and its database then stands as it is
if not to_route and os.environ.get("NOTHING_TO_ROUTE_OK") == "1":
    report(f"{source_stage} has no signal net without a wire; saved unchanged as {target_stage}")
    tcl(f"save_stage {target_stage}")
    with open(f"{build_dir}/reports/{target_stage}_routed.txt", "w") as file:
        file.write("")
    sys.exit(0)
if not to_route:
    stop(f"{source_stage} has no signal net without a wire")
report(f"attempt {attempt}: {len(to_route)} signal nets without a wire, {len(released)} of them released by earlier attempts")


# every other wire is held: its shapes become special wiring of its own net,
# which the routers read as fixed, and the wire itself is detached and kept
# in the block until routing is over. run O's routing passes on the whole
# database held every routed net in each clip of the die and reached 41 GB
# on 8 threads a fifth into their first iteration, so this pass routes only
# the nets that the edits touched
RECT_CODE = 14


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    shapes = 0
    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_iterator.begin(wire)
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1

    # the router's patches are rectangles beside a point, which the path
    # iterator leaves out. the decoder gives their points, and the offsets
    # are read from the wire's own codes (a rectangle code and three operands)
    offsets = [(wire.getData(index), wire.getData(index + 1), wire.getData(index + 2), wire.getData(index + 3))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_CODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets.pop(0)
            odb.dbSBox.create(swire, layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, "NONE")
            shapes += 1
    if offsets:
        stop(f"{net.getName()}: {len(offsets)} patches that the decoder did not place")
    wire.detach()
    net.setSpecial()
    return wire, shapes


# the router's checker reads special wiring for metal spacing but misses
# corner spacing against it: run U's first timing pass left corner-spacing
# markers between its nets and held nets that only a fresh check found, and
# routing both nets of each again made new ones (8 nets, 12 markers). held
# nets near the nets to route are therefore given back to the router as
# regular wires of the FIXED type, which it keeps and checks as its own. all
# of them at once did not fit the machine (23 GB in the first iteration
# beside sign-off), so only those within NEAR of the new guides
NEAR = 1000
TYPE_BITS = 0xE0


def raw_wire(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# the wire's own codes again, with every path of the given type
def retype(net, wire_type):
    wire = net.getWire()
    before = raw_wire(wire)
    offsets = [(wire.getData(index), wire.getData(index + 1), wire.getData(index + 2), wire.getData(index + 3))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_CODE]
    codes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            codes.append(("path", decoder.getLayer()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            codes.append(("junction", decoder.getJunctionValue()))
        elif opcode == odb.dbWireDecoder.SHORT:
            codes.append(("short", decoder.getJunctionValue(), decoder.getLayer()))
        elif opcode == odb.dbWireDecoder.VWIRE:
            codes.append(("vwire", decoder.getJunctionValue(), decoder.getLayer()))
        elif opcode == odb.dbWireDecoder.RULE:
            codes.append(("rule", decoder.getRule()))
        elif opcode == odb.dbWireDecoder.POINT:
            codes.append(("point", decoder.getPoint()[:2]))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            codes.append(("point", decoder.getPoint_ext()[:3]))
        elif opcode == odb.dbWireDecoder.VIA:
            codes.append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            codes.append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            codes.append(("rect", offsets.pop(0)))
        elif opcode == odb.dbWireDecoder.ITERM:
            codes.append(("iterm", decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            codes.append(("bterm", decoder.getBTerm()))
        else:
            stop(f"{net.getName()}: wire code {opcode} that the retyping does not know")
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    while index < len(codes):
        code = codes[index]
        rule = codes[index + 1][1:] if index + 1 < len(codes) and codes[index + 1][0] == "rule" else ()
        if code[0] == "path":
            encoder.newPath(code[1], wire_type, *rule)
        elif code[0] == "junction":
            encoder.newPath(code[1], wire_type, *rule)
        elif code[0] == "short":
            encoder.newPathShort(code[1], code[2], wire_type, *rule)
        elif code[0] == "vwire":
            encoder.newPathVirtualWire(code[1], code[2], wire_type, *rule)
        elif code[0] == "point":
            encoder.addPoint(*code[1])
        elif code[0] == "via":
            encoder.addVia(code[1])
        elif code[0] == "tech_via":
            encoder.addTechVia(code[1])
        elif code[0] == "rect":
            encoder.addRect(*code[1])
        elif code[0] == "iterm":
            encoder.addITerm(code[1])
        elif code[0] == "bterm":
            encoder.addBTerm(code[1])
        index += 2 if rule else 1
    encoder.end()
    after = raw_wire(net.getWire())
    if len(after) != len(before) or any(new[1] != old[1] or new[0] & ~TYPE_BITS != old[0] & ~TYPE_BITS
                                        for new, old in zip(after, before)):
        stop(f"{net.getName()}: the retyped wire differs from the wire beyond its type")


# the database keeps the guides of the routing that made it, which no longer
# reach the pins of a changed net (DRT-0218) and are cleared before each
# global routing, and that routing's pin access points. the router writes
# access points only for the pins that it analyzed, those of the nets to
# route, and with the old points in place it crashed while writing them (in
# dbITerm::setAccessPoint)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for access_point in list(block.getAccessPoints()):
    odb.dbAccessPoint.destroy(access_point)

held = {}
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wire, shapes = hold(net)
    held[net.getName()] = wire
    held_shapes += shapes
report(f"{len(held)} routed nets held with {held_shapes} shapes as fixed wiring "
       f"({time.time() - started:.0f} s, peak {peak_gb():.1f} GB)")

# global and detailed routing of the nets to route, with the flow's layers,
# capacity adjustments and router settings
tcl("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
tcl("foreach {layer adjustment} $global_route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }")
tcl("set_thread_count $threads")
drc_report = f"{build_dir}/reports/{target_stage}_drc.rpt"
router_out = os.environ.get("ROUTER_OUT", "")


def markers(path):
    if not os.path.isfile(path):
        stop(f"no router report {path}")
    with open(path) as file:
        text = file.read()
    count = len(re.findall(r"^violation type: ", text, re.MULTILINE))
    names = set()
    for sources in re.findall(r"^\s*srcs: (.*)$", text, re.MULTILINE):
        names.update(re.findall(r"net:(\S+)", sources))
    return count, {name.replace("\\", "") for name in names}


# the held nets with a shape within a distance of a pin
def nets_near(pin_name, distance):
    instance_name, _, term_name = pin_name.rpartition("/")
    instance = block.findInst(instance_name.replace("\\", ""))
    if instance is None:
        return set()
    box = instance.findITerm(term_name).getBBox()
    x1, y1 = box.xMin() - distance, box.yMin() - distance
    x2, y2 = box.xMax() + distance, box.yMax() + distance
    found = set()
    for name in held:
        if name in fixed_nets:
            wire_box = block.findNet(name).getWire().getBBox()
            if wire_box is not None and wire_box.xMax() >= x1 and wire_box.xMin() <= x2 \
                    and wire_box.yMax() >= y1 and wire_box.yMin() <= y2:
                found.add(name)
            continue
        for swire in block.findNet(name).getSWires():
            for shape in swire.getWires():
                if shape.xMax() >= x1 and shape.xMin() <= x2 and shape.yMax() >= y1 and shape.yMin() <= y2:
                    found.add(name)
                    break
    return found


# the next attempt routes the held nets that stood in the way, from the
# start: a session of its own replaces this one
def retry(names, reason):
    if attempt >= attempts:
        stop(f"detailed routing, attempt {attempt} of {attempts}: {reason}")
    for name in sorted(names):
        report(f"attempt {attempt}: {name} is routed again in the next attempt, {reason}")
    with open(release_file, "w") as file:
        file.write("\n".join(sorted(set(released) | names)) + "\n")
    sys.stdout.flush()
    os.environ["ROUTE_ATTEMPT"] = str(attempt + 1)
    with open("/proc/self/cmdline", "rb") as file:
        command = [word.decode() for word in file.read().split(b"\0") if word]
    os.execv("/proc/self/exe", command)


for net in block.getNets():
    net.clearGuides()
run(f"global_route -congestion_iterations $global_route_iterations -allow_congestion "
    f"-congestion_report_file {build_dir}/reports/{target_stage}_congestion.rpt")
report(f"attempt {attempt}: global routing done ({time.time() - started:.0f} s, peak {peak_gb():.1f} GB)")

# the held nets with a shape within NEAR of a guide of a net to route, found
# through a grid of the bloated guides
GRID = 2000
cells = {}
for name in to_route:
    for guide in block.findNet(name).getGuides():
        box = guide.getBox()
        x1, y1, x2, y2 = box.xMin() - NEAR, box.yMin() - NEAR, box.xMax() + NEAR, box.yMax() + NEAR
        for column in range(x1 // GRID, x2 // GRID + 1):
            for row in range(y1 // GRID, y2 // GRID + 1):
                cells.setdefault((column, row), []).append((x1, y1, x2, y2))


def near_guides(net):
    for swire in net.getSWires():
        for shape in swire.getWires():
            sx1, sy1, sx2, sy2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            for column in range(sx1 // GRID, sx2 // GRID + 1):
                for row in range(sy1 // GRID, sy2 // GRID + 1):
                    for x1, y1, x2, y2 in cells.get((column, row), ()):
                        if sx2 >= x1 and sx1 <= x2 and sy2 >= y1 and sy1 <= y2:
                            return True
    return False


fixed_nets = {name for name in held if near_guides(block.findNet(name))}
fixed_raw = {}
for name in sorted(fixed_nets):
    net = block.findNet(name)
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()
    held[name].attach(net)
    retype(net, "FIXED")
    fixed_raw[name] = raw_wire(net.getWire())
report(f"attempt {attempt}: {len(fixed_nets)} held nets within {NEAR / 1000:g} um of the new guides as FIXED wires "
       f"({time.time() - started:.0f} s, peak {peak_gb():.1f} GB)")

# the router names a pin without access (DRT-1231) and a net that it broke
# (DRT-0206) on standard output, which make sends to ROUTER_OUT
out_start = os.path.getsize(router_out) if router_out and os.path.isfile(router_out) else 0
if os.path.isfile(drc_report):
    os.remove(drc_report)
failed = tcl(f"catch {{detailed_route -output_drc {drc_report} -droute_end_iter $router_iterations "
             f"-or_seed 1 -verbose 1}} message") != "0"
message = tcl("set message") if failed else ""
if router_out and os.path.isfile(router_out):
    with open(router_out) as file:
        file.seek(out_start)
        message += "\n" + file.read()
report(f"attempt {attempt}: detailed routing {'stopped' if failed else 'done'} "
       f"({time.time() - started:.0f} s, peak {peak_gb():.1f} GB)")

if failed:
    blocking = set()
    for pin in re.findall(r"Pin (\S+) does not have access point", message):
        blocking |= nets_near(pin, 1000)
    broken = set(re.findall(r"checkConnectivity break, net (\S+)", message))
    if not blocking and not broken:
        stop(f"detailed routing, attempt {attempt}: {tcl('set message')}")
    # a broken net that is routed here is routed again in the next attempt
    # anyway; a held one is released
    retry(blocking | (broken & set(held)), "since the router stopped beside it or broke it")

violations, marker_nets = markers(drc_report)
report(f"attempt {attempt}: {violations} router markers on {len(marker_nets)} nets")
if violations:
    blocking = marker_nets & set(held)
    if blocking and attempt < attempts:
        retry(blocking, "since a router marker names it")
    # a pass that ends with markers is kept, as in the release's ECO stage,
    # and sign-off's routing check judges the database
    report(f"the pass ends with {violations} markers ({drc_report})")

unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
if unrouted:
    stop(f"{len(unrouted)} nets have no wire after detailed routing: {' '.join(unrouted[:10])}")

# the held wires go back to their nets as they were: the FIXED ones,
# unchanged by the router, to the ROUTED type, the others from the special
# wiring
for name in sorted(fixed_nets):
    net = block.findNet(name)
    if net.getWire() is None or raw_wire(net.getWire()) != fixed_raw[name]:
        stop(f"the router changed the FIXED wire of {name}")
    retype(net, "ROUTED")
for name, wire in held.items():
    if name in fixed_nets:
        continue
    net = block.findNet(name)
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()
    wire.attach(net)
report(f"{len(held)} held wires attached again")

# the antenna check of the whole database, as a report; sign-off's antenna
# check judges
antenna_report = os.environ.get("ANTENNA_REPORT", "")
if antenna_report:
    run(f"check_antennas -report_file {antenna_report}")
    report(f"antenna report {antenna_report}")

tcl(f"save_stage {target_stage}")
# the nets that this pass routed, for the check that follows it
with open(f"{build_dir}/reports/{target_stage}_routed.txt", "w") as file:
    file.write("\n".join(sorted(to_route)) + "\n")
report(f"saved {target_stage} ({time.time() - started:.0f} s, peak {peak_gb():.1f} GB)")
