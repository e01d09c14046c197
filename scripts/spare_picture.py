# Picture of the spare clusters over a level's layout: reads the GDS and the final DEF and marks each
# cluster of spare cells. Run by make (runs/<block>_spares.png).
import os
import re

import pya

# Variables from klayout -rd: gds, spares_def, lyp, out, width (pixels), show (GDS layer numbers).
view = pya.LayoutView()
view.load_layout(os.path.abspath(gds), True)
view.load_layer_props(os.path.abspath(lyp))
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# SPARE CLUSTERS
# Each cluster is drawn as a red square of 30 um round its cells, large enough to be seen at the
# picture's scale.
units = None
clusters = {}
with open(os.path.abspath(spares_def)) as lines:
    for line in lines:
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            continue
        match = re.match(r"\s*-\s+(spare_[a-z]+_\d+)_\w+\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            clusters.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
if units is None or not clusters:
    raise RuntimeError("spare_picture: no units or no spare cells in the DEF")

marker = layout.layer(pya.LayerInfo(1000, 0))
half = 15.0
for points in clusters.values():
    x = sum(point[0] for point in points) / len(points) / units
    y = sum(point[1] for point in points) / len(points) / units
    top.shapes(marker).insert(pya.DBox(x - half, y - half, x + half, y + half))
properties = pya.LayerPropertiesNode()
properties.source = "1000/0"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.begin_layers(), properties)

# LAYERS
# Only the layers named are shown, with the clusters on top, since wires and straps would cover them.
shown = set(int(number) for number in show.split()) | {1000}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# PICTURE
box = top.dbbox()
pixels = int(width)
height = max(1, int(round(pixels * box.height() / box.width())))
view.save_image(os.path.abspath(out), pixels, height)
print("picture: %s, %d clusters, %d x %d pixels" % (out, len(clusters), pixels, height))
