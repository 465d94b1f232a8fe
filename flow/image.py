# ===========================================================================
# image.py : small picture of a placed database
# ===========================================================================

import os
import sys

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

env = os.environ
build_dir = env["BUILD_DIR"]
database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build_dir, "4_place.odb")
picture = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build_dir, f"{env['LEVEL']}_placed.png")

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split() + env.get("EXTRA_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------

# Layer: frame colour, fill colour, dither pattern (0 solid, 1 hollow), width
styles = {
    "die":       (0x000000, 0xffffff, 1, 2),
    "cells":     (0x1f4e9a, 0x7fa6de, 0, 0),
    "taps":      (0x808080, 0x808080, 0, 0),
    "macros":    (0x303030, 0xc8c8c8, 0, 1),
    "blockages": (0xb02020, 0xb02020, 5, 1),
    "straps":    (0x2a8a2a, 0x2a8a2a, 0, 0),
    "pins":      (0xd07000, 0xd07000, 0, 2),
}
layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())
layers = {name: layout.layer(index, 0, name) for index, name in enumerate(styles)}


def add(layer, rect):
    top.shapes(layers[layer]).insert(kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


add("die", block.getDieArea())
for inst in block.getInsts():
    master = inst.getMaster()
    solids = [box for box in master.getObstructions()
              if box.getTechLayer() is not None and box.getTechLayer().getName() == "M1"]
    if master.isBlock() and solids and inst.getOrient() == "R0" and master.getName() == env.get("SLICE_MASTER"):
        # A slice is drawn as its notched outline.
        x, y = inst.getLocation()
        for box in solids:
            top.shapes(layers["macros"]).insert(kdb.Box(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    elif master.isBlock():
        add("macros", inst.getBBox())
    elif master.getName().startswith("TAPCELL"):
        add("taps", inst.getBBox())
    else:
        add("cells", inst.getBBox())
for blockage in block.getBlockages():
    add("blockages", blockage.getBBox())
# The M8 and M9 mesh, 2 um every 6 um, would cover the picture, so only
# the M5 straps are drawn.
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M5":
                add("straps", wire)
for term in block.getBTerms():
    if term.getSigType() not in ("POWER", "GROUND"):
        for pin in term.getBPins():
            box = pin.getBBox()
            add("pins", box)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, (frame, fill, dither, width) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name)}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = block.getDieArea()
width = 900
view.save_image(picture, width, int(width * die.dy() / die.dx()) + 20)
print(f"image: {picture}")
