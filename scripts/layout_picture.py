# =============================================================================
# layout_picture.py : small PNG of a placed or routed block
# =============================================================================

# Draws the dump that floorplan_check.py writes of a database
# (build/owncheck/floorplan_routed/floorplan_dump.json after make
# final-checks). Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/layout_picture.py DUMP PNG [WIDTH]
import json
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

dump_path = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

with open(dump_path) as source:
    data = json.load(source)

# Layers and colours
STYLE = [("die", "#000000", 1), ("cells", "#8aa4c0", 0), ("hold", "#e09030", 0),
         ("tree", "#203080", 0), ("macros", "#c04040", 0), ("keepout", "#d0a000", 5),
         ("pins", "#00a000", 0), ("spares", "#e000e0", 0)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(STYLE)}


def box(values):
    return db.DBox(values[0], values[1], values[2], values[3])


# Cells by kind
top.shapes(layers["die"]).insert(box(data["die"]))
for inst in data["insts"]:
    name = inst["name"]
    if inst["block"]:
        kind = "macros"
    elif inst["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    elif name.startswith("spare_"):
        kind = "spares"
    elif name.startswith("hold"):
        kind = "hold"
    elif name.startswith(("clkbuf", "delaybuf", "dmc_sram_clkbuf")):
        kind = "tree"
    else:
        kind = "cells"
    top.shapes(layers[kind]).insert(box(inst["box"]))

# Keep-out and pins
die_width = data["die"][2] - data["die"][0]
die_height = data["die"][3] - data["die"][1]
top.shapes(layers["keepout"]).insert(db.DBox(0, 0, die_width / 5, die_height / 4))
for pin in data["pins"]:
    if not pin["signal"]:
        continue
    for shape in pin["shapes"]:
        x = (shape["box"][0] + shape["box"][2]) / 2
        y = (shape["box"][1] + shape["box"][3]) / 2
        top.shapes(layers["pins"]).insert(db.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))

# Drawing
with tempfile.TemporaryDirectory() as folder:
    layout_path = os.path.join(folder, "picture.oas")
    layout.write(layout_path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(layout_path, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, colour, dither) in enumerate(STYLE):
        node = lay.LayerProperties()
        node.source = "%d/0@%d" % (number, index + 1)
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(-2, -2, die_width + 2, die_height + 2))
    view.save_image(picture, width, int(width * (die_height + 4) / (die_width + 4)))
