import os

import pya

# Variables from klayout -rd: gds, lyp, out, width (pixels), hide (GDS layer numbers).
view = pya.LayoutView()
view.load_layout(os.path.abspath(gds), True)
view.load_layer_props(os.path.abspath(lyp))

# LAYERS
# The upper supply straps are left out, since they would cover the cells and signal wires.
hidden = set(int(number) for number in hide.split())
for layer in view.each_layer():
    if layer.source_layer in hidden:
        layer.visible = False
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# PICTURE
# The height follows the die's aspect, so that nothing is stretched.
box = view.active_cellview().cell.dbbox()
pixels = int(width)
height = max(1, int(round(pixels * box.height() / box.width())))
view.save_image(os.path.abspath(out), pixels, height)
print("picture: %s, %d x %d pixels" % (out, pixels, height))
