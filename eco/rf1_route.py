# Route of the change's nets alone
# The router moves neighbouring wires and clock trunks on a routed block, so
# the nets are routed in a scratch database read from the edited DEF, in
# which every other net is special: its wires become fixed shapes that the
# router works around. The new wires are then copied into the edited
# database. Routing in the edited database itself stops with a crash in the
# router's update of pin access points.
import os
import re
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
scratch.evalTclString(f"source {os.environ['PROJECT_DIR']}/flow/settings.tcl")
scratch.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
scratch.evalTclString("global_route -verbose")
scratch.evalTclString(f"set_thread_count {threads}")
scratch.evalTclString(f"detailed_route -output_drc {eco}/rf1_route_drc.rpt "
                      "-droute_end_iter $detail_route_iterations -verbose 1")
unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"no wires on {' '.join(unrouted)}")
if os.path.getsize(f"{eco}/rf1_route_drc.rpt") > 0:
    fail(f"the router left violations, see {eco}/rf1_route_drc.rpt")

# Copy into the edited database
# The wires go over as the scratch database's DEF statements, encoded as the
# DEF reader would, since the wire decoder gives no patch rectangles here.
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

database = odb.dbDatabase.create()
odb.read_db(database, f"{eco}/rf1_edit.odb")
target = database.getChip().getBlock()
target_tech = database.getTech()
token = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\w+)")


def encode(name, paths):
    net = target.findNet(name)
    if net.getWire() is not None:
        fail(f"{name} already has wires")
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


for name in changed:
    if name not in statements:
        fail(f"{name} is not in the scratch DEF")
    encode(name, statements[name])
    length = target.findNet(name).getWire().getLength() / target.getDbUnitsPerMicron()
    print(f"rf1_route: {name} routed, {len(statements[name])} segments and vias, {length:.2f} um")
odb.write_db(database, f"{eco}/rf1_route.odb")
