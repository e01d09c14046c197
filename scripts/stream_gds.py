import os
import sys

import pya

# Variables from klayout -rd: tech, lefs, gds, def, out (lists are space separated).
tech_file = os.path.abspath(tech)
lef_files = [os.path.abspath(name) for name in lefs.split()]
layout_files = [os.path.abspath(name) for name in gds.split()]

# READER
# The LEF files are named with absolute paths, since the technology's own list counts from the DEF's
# folder. Every macro takes its layout from the first GDS file that holds it, none from its LEF. A
# cell below it whose name is taken by a different cell from another file is renamed: the two SRAMs
# share names for cells that differ.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)
config.macro_resolution_mode = 2
config.macro_layout_files = layout_files

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# CHECKS
# A placed cell without shapes or instances means that its layout was not found.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        empty.append(cell.name)
if empty:
    sys.stderr.write("stream: no layout for %s\n" % ", ".join(sorted(empty)))
    sys.exit(1)
print("stream: top cell %s, %d cells below it" % (top.name, len(top.called_cells())))

layout.write(os.path.abspath(out))
print("stream: wrote %s" % out)
