import os
import re
import sys

import pya

# NEW CELLS
# The GDS carries no instance names, so the round's added cells are placed from
# the final DEF and drawn as black squares over the layout.
added = []
with open(os.environ["PICTURE_CELLS"]) as report:
    for line in report:
        kind, name = line.split()
        if kind == "added":
            added.append(name)

places = {}
component = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(os.environ["PICTURE_DEF"]) as deffile:
    for line in deffile:
        match = component.match(line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
missing = [name for name in added if name not in places]
if not added or missing:
    sys.exit(f"picture_fix: {len(added)} added cells, {len(missing)} not placed in the DEF: {missing[:5]}")

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], 0)
view.load_layer_props(os.environ["PICTURE_LYP"])
cellview = view.cellview(0)
layout = cellview.layout()
marker = layout.layer(1000, 0, "eco_cells")
half = int(float(os.environ.get("PICTURE_MARK_UM", "16")) * 500)
for name in added:
    x, y = places[name]
    cellview.cell.shapes(marker).insert(pya.Box(x - half, y - half, x + half, y + half))

node = pya.LayerPropertiesNode()
node.source = "1000/0"
node.name = "new cells"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(os.environ["PICTURE_PNG"], 1200, 820)
print(f"picture_fix: {len(added)} new cells marked in {os.environ['PICTURE_PNG']}")
