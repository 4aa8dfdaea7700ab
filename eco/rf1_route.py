# Route of the change's nets alone
# The router moves neighbouring wires and clock trunks on a routed block, so
# the nets are routed in a scratch database read from the edited DEF, in
# which every other net is special: its wires become fixed shapes that the
# router works around. The new wires are then copied into the edited
# database. Routing in the edited database itself stops with a crash in the
# router's update of pin access points.
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rf1_shapes import wire_shapes  # noqa: E402

eco = os.environ["BUILD"]
threads = int(os.environ["ECO_THREADS"])


def fail(message):
    sys.exit(f"rf1_route: {message}")


# Scratch database
tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
scratch = Design(tech)
scratch.readDef(f"{eco}/rf1_edit.def")
block = scratch.getBlock()

with open(f"{eco}/rf1_nets.txt") as handle:
    changed = handle.read().split()
for name in changed:
    if block.findNet(name) is None:
        fail(f"no net {name}")

# Held nets
held = 0
boxes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        for box in wire_shapes(wire):
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
                x, y = box.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            boxes += 1
        odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
print(f"rf1_route: {held} nets held as {boxes} special shapes, {len(changed)} to route")

# Route
# The router's checker does not hold new wires to the corner spacing of a
# special net's shapes, so each route is checked again on the edited
# database, where the held wires are ordinary nets. A marker on a changed net
# becomes a small obstruction in the next attempt's scratch database
# (rf1_obstructions.txt), and make runs up to four attempts, each in a
# session of its own, since the router keeps its first view of the design.
attempt = int(os.environ["ECO_ATTEMPT"])
obstructions = f"{eco}/rf1_obstructions.txt"
if attempt == 1 and os.path.exists(obstructions):
    os.remove(obstructions)
if os.path.exists(obstructions):
    with open(obstructions) as handle:
        for line in handle:
            layer, *corners = line.split()
            odb.dbObstruction_create(block, block.getDataBase().getTech().findLayer(layer),
                                     *(int(corner) for corner in corners))
            print(f"rf1_route: obstruction on {line.strip()}")
scratch.evalTclString(f"source {os.environ['PROJECT_DIR']}/flow/settings.tcl")
scratch.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
scratch.evalTclString("global_route -verbose")
scratch.evalTclString(f"set_thread_count {threads}")

database = odb.dbDatabase.create()
odb.read_db(database, f"{eco}/rf1_edit.odb")
target = database.getChip().getBlock()
target_tech = database.getTech()
token = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\w+)")
marker = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                    r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
CHECK_MARGIN = 500
OBSTRUCTION_MARGIN = 15


def route(attempt):
    report = f"{eco}/rf1_route_drc_{attempt}.rpt"
    scratch.evalTclString(f"detailed_route -output_drc {report} "
                          "-droute_end_iter $detail_route_iterations -verbose 1")
    unrouted = [name for name in changed if block.findNet(name).getWire() is None]
    if unrouted:
        fail(f"no wires on {' '.join(unrouted)}")
    if os.path.getsize(report) > 0:
        fail(f"the router left violations, see {report}")


# The wires go over as the scratch database's DEF statements, encoded as the
# DEF reader would, since the wire decoder gives no patch rectangles here.
def scratch_statements():
    scratch.evalTclString(f"write_def {eco}/rf1_scratch.def")
    with open(f"{eco}/rf1_scratch.def") as handle:
        text = handle.read()
    nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    statements = {}
    for entry in nets_section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and match.group(1) in changed:
            routed = entry.split("+ ROUTED", 1)
            if len(routed) != 2:
                fail(f"{match.group(1)} has no routing in the scratch DEF")
            statements[match.group(1)] = re.split(r"\bNEW\b", routed[1])
    for name in changed:
        if name not in statements:
            fail(f"{name} is not in the scratch DEF")
    return statements


def encode(name, paths):
    net = target.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for path in paths:
        words = path.split(None, 1)
        layer = target_tech.findLayer(words[0])
        if layer is None:
            fail(f"{name}: no layer {words[0]}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        position = 0
        rest = words[1]
        while position < len(rest.rstrip()):
            match = token.match(rest, position)
            if match is None:
                fail(f"{name}: cannot read '{rest[position:].strip()}'")
            position = match.end()
            while position < len(rest) and rest[position].isspace():
                position += 1
            if match.group(1) is not None:
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                if match.group(3) is not None:
                    encoder.addPoint(x, y, int(match.group(3)))
                else:
                    encoder.addPoint(x, y)
            elif match.group(4) is not None:
                encoder.addRect(*(int(match.group(k)) for k in range(4, 8)))
            else:
                via = target_tech.findVia(match.group(8))
                if via is None:
                    fail(f"{name}: no via {match.group(8)}")
                encoder.addTechVia(via)
    encoder.end()


# Markers on the changed nets, from the checker run on each changed net's box
def markers(attempt):
    boxes = []
    for name in changed:
        box = [None, None, None, None]
        for shape in wire_shapes(target.findNet(name).getWire()):
            corners = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            box = [corner if old is None else pick(old, corner)
                   for old, corner, pick in zip(box, corners, (min, min, max, max))]
        boxes += [box[0] - CHECK_MARGIN, box[1] - CHECK_MARGIN, box[2] + CHECK_MARGIN, box[3] + CHECK_MARGIN]
    prefix = f"{eco}/rf1_check_{attempt}"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "rf1_check.tcl")]
    environment = dict(os.environ, DATABASE=f"{eco}/rf1_route.odb", OUT=prefix,
                       BOXES=" ".join(str(value) for value in boxes))
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "rf1_check: " not in result.stdout:
        fail(f"the check did not run: {result.stdout[-2000:]} {result.stderr[-2000:]}")
    found = {}
    for index in range(len(changed)):
        with open(f"{prefix}_{index}.rpt") as handle:
            text = handle.read()
        if text.count("violation type") != len(marker.findall(text)):
            fail(f"cannot read every marker of {prefix}_{index}.rpt")
        for kind, sources, x0, y0, x1, y1, layer in marker.findall(text):
            nets = [source[4:] for source in sources.split() if source.startswith("net:")]
            if any(net in changed for net in nets):
                found[(kind, layer, x0, y0, x1, y1)] = nets
    return found


dbu = target.getDbUnitsPerMicron()
route(attempt)
statements = scratch_statements()
for name in changed:
    encode(name, statements[name])
odb.write_db(database, f"{eco}/rf1_route.odb")
found = markers(attempt)
with open(obstructions, "a") as handle:
    for (kind, layer, x0, y0, x1, y1), nets in sorted(found.items()):
        print(f"rf1_route: {kind} on {layer} at {x0} {y0} between {' '.join(nets)}")
        corners = [int(round(float(value) * dbu)) for value in (x0, y0, x1, y1)]
        handle.write(f"{layer} {corners[0] - OBSTRUCTION_MARGIN} {corners[1] - OBSTRUCTION_MARGIN} "
                     f"{corners[2] + OBSTRUCTION_MARGIN} {corners[3] + OBSTRUCTION_MARGIN}\n")
if found:
    print(f"rf1_route: attempt {attempt}, {len(found)} markers on the changed nets")
else:
    for name in changed:
        length = target.findNet(name).getWire().getLength() / dbu
        print(f"rf1_route: {name} routed, {len(statements[name])} segments and vias, {length:.2f} um")
    print(f"rf1_route: attempt {attempt} clean")
