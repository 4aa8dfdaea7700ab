# Pictures of the ECO's two sites, with DB (the ECO's database), NETS (the
# changed nets, four for each channel) and OUT (PNG prefix) in the
# environment: cell outlines in grey, the reconnected spare cell filled, and
# the changed nets' wires coloured by layer and their vias in black.
import os
import sys

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.join(os.environ["PROJECT_DIR"], "scripts", "layout_picture"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drawing import save_picture  # noqa: E402
from rf1_shapes import wire_shapes  # noqa: E402

COLOURS = {"M1": 0x8c8c8c, "M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0x9467bd,
           "M6": 0xff7f0e, "M7": 0x17becf}
MARGIN = 3000

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DB"])
block = database.getChip().getBlock()
with open(os.environ["NETS"]) as handle:
    names = handle.read().split()
if len(names) != 8:
    sys.exit(f"rf1_picture: {len(names)} changed nets, not 8")

for channel in (0, 1):
    nets = [block.findNet(name) for name in names[4 * channel:4 * channel + 4]]
    spare = [iterm.getInst() for iterm in block.findNet(f"eco_rf1_ch{channel}_step").getITerms()
             if iterm.isOutputSignal()][0]
    layout = kdb.Layout()
    layout.dbu = 1.0 / block.getDbUnitsPerMicron()
    top = layout.create_cell(f"rf1_ch{channel}")
    cells = layout.layer(1, 0)
    marked = layout.layer(2, 0)
    vias = layout.layer(3, 0)
    layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(COLOURS)}

    # Changed wires
    box = kdb.Box()
    for net in nets:
        wire = net.getWire()
        if wire is None:
            sys.exit(f"rf1_picture: {net.getName()} has no wire")
        for item in wire_shapes(wire):
            rectangle = kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax())
            if item.isVia():
                top.shapes(vias).insert(rectangle)
            elif item.getTechLayer().getName() in layers:
                top.shapes(layers[item.getTechLayer().getName()]).insert(rectangle)
            box += rectangle
    box = box.enlarged(MARGIN, MARGIN)

    # Cells in the site
    for inst in block.getInsts():
        outline = inst.getBBox()
        rectangle = kdb.Box(outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
        if rectangle.overlaps(box) and inst.getMaster().getType() == "CORE":
            top.shapes(marked if inst == spare else cells).insert(rectangle)
    top.shapes(cells).insert(box)
    clipped = layout.create_cell(f"rf1_ch{channel}_site")
    clipped.copy_tree(top)
    for index in layout.layer_indexes():
        region = kdb.Region(clipped.shapes(index)) & kdb.Region(box)
        clipped.shapes(index).clear()
        clipped.shapes(index).insert(region)
    layout.delete_cell(top.cell_index())

    styles = [(cells, 0xb0b0b0, False, 1), (marked, 0xffd700, True, 2)]
    styles += [(layers[name], colour, True, 1) for name, colour in COLOURS.items()]
    styles.append((vias, 0x000000, True, 1))
    save_picture(layout, styles, f"{os.environ['OUT']}_ch{channel}.png", 0.5, 900)
    print(f"rf1_picture: channel {channel}, {spare.getName()}, site {box.width() / 1000:.1f} x {box.height() / 1000:.1f} um")
