import os
import sys

import klayout.db as db
import klayout.lay as lay

# ASSEMBLED LAYOUT PICTURE
# The top's merged GDS, partitions and macros included, drawn to a PNG of the given width.
gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
if not os.path.exists(gds):
    raise SystemExit(f"gds_picture: {gds} is missing")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
# The supply straps on M7 to M9 cover the strip, so they are left out of the picture.
hidden = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer >= 70:
        properties.visible = False
        view.set_layer_properties(iterator, properties)
        hidden += 1
    iterator.next()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
if not os.path.exists(out) or os.path.getsize(out) == 0:
    raise SystemExit(f"gds_picture: no picture written to {out}")
print(f"gds_picture: {out}, {width} x {height} px")
