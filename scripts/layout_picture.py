"""Layout picture."""

import sys

import klayout.db as db
import klayout.lay as lay

# Usage: layout_picture.py GDS LYP PNG [WIDTH]
gds, layer_properties, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

# Load the layout with the platform's colours
print(f"picture: loading {gds}")
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Show the routing layers M2 to M7 only, since the wells, implants and supply straps cover everything
hidden = 0
for layer in view.each_layer():
    if not 20 <= layer.source_layer <= 70:
        layer.visible = False
        hidden += 1
print(f"picture: {hidden} layers hidden")

# Render
cell = view.active_cellview().cell
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture: wrote {png}, {width} x {height}")
