"""Picture of the routed layout from the GDS: $PYTHON_EXE flow/layout_picture.py GDS PNG

Draws the routing layers M2 to M7 (GDS layers 20, 30, 40, 50, 60 and 70 of the kit's map) of the whole
hierarchy, one colour a layer, with the cell outlines hidden; the fake SRAMs have no layout, so their
areas show only the wires that pass over them.
"""
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    raise SystemExit(__doc__)
gds, png = sys.argv[1:]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
colours = {20: 0x3060c0, 30: 0x30a040, 40: 0xc08020, 50: 0xc03030, 60: 0x8040b0, 70: 0x20a0a0}
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer in colours and node.source_datatype == 0:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 0
        node.visible = True
        shown += 1
    else:
        node.visible = False
    iterator.next()
if not shown:
    raise SystemExit("no routing layer found in " + gds)
view.zoom_fit()
view.save_image(png, 1600, 1010)
print("wrote", png)
