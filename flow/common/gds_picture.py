"""Picture of a GDS with KLayout's default layer colours, the whole
hierarchy drawn. GDS layers from HIDE up are left out, so that a top's M8
and M9 straps (layers 80 and up in ASAP7) do not cover the rest.

    $PYTHON_EXE flow/common/gds_picture.py GDS PNG [WIDTH] [HIDE]
"""

import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
hide = int(sys.argv[4]) if len(sys.argv) > 4 else None

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
if hide is not None:
    for node in view.each_layer():
        if node.source_layer >= hide:
            node.visible = False
layout = view.active_cellview().layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels, {box.width():.2f} x {box.height():.2f} um")
