import os
import re

import pya

# Variables from klayout -rd: gds, def (for the places of the cells), cells (instance names), lyp,
# out, width (pixels), margin (um), hide (GDS layer numbers).
names = cells.split()
units = 1000.0
places = {}
with open(globals()["def"]) as source:
    for line in source:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and match.group(1).replace("\\", "") in names:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
missing = [name for name in names if name not in places]
if missing:
    raise RuntimeError("cells not in the DEF: " + " ".join(missing))

view = pya.LayoutView()
view.load_layout(os.path.abspath(gds), True)
view.load_layer_props(os.path.abspath(lyp))
layout = view.active_cellview().layout()

# LAYERS
hidden = set(int(number) for number in hide.split())
for layer in view.each_layer():
    if layer.source_layer in hidden:
        layer.visible = False
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# WINDOW
# The changed cells, each outlined, in a window that holds them all with a margin.
window = pya.DBox()
markers = []
for name, (master, x, y) in places.items():
    size = layout.cell(master).dbbox() if layout.cell(master) else pya.DBox(0, 0, 1, 1)
    cell_box = pya.DBox(x, y, x + size.width(), y + size.height())
    window += cell_box
    marker = pya.Marker(view)
    marker.set(cell_box)
    marker.color = 0xff0000
    marker.line_width = 3
    markers.append(marker)
    print("cell: %s %s at %.2f %.2f um" % (name, master, x, y))
window = window.enlarged(float(margin), float(margin))
view.zoom_box(window)
pixels = int(width)
height = max(1, int(round(pixels * window.height() / window.width())))
view.save_image(os.path.abspath(out), pixels, height)
print("picture: %s, %d x %d pixels" % (out, pixels, height))
