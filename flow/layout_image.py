# ==============================================================================
#  layout_image.py  picture of a placed layout from layout_image.tcl output
# ==============================================================================
# Usage: python3 layout_image.py RECTS PNG [WIDTH_PX]

import sys
import klayout.db as db
import klayout.lay as lay

rects_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

# Unit colours in order of cell count
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0xaec7e8, 0xffbb78]
fixed = {
    "die": (0x000000, False), "core": (0x606060, False), "macro": (0x9fa8b0, True),
    "blockage": (0xff4040, True), "tap": (0xd0d0d0, True), "glue": (0xc8c8c8, True),
    "pin": (0x000000, True),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}
counts = {}
boxes = []
with open(rects_path) as handle:
    for line in handle:
        kind, *values = line.split()
        boxes.append((kind, [float(value) for value in values]))
        counts[kind] = counts.get(kind, 0) + 1

units = sorted((kind for kind in counts if kind.startswith("unit:")), key=lambda kind: -counts[kind])
colours = {kind: (palette[index % len(palette)], True) for index, kind in enumerate(units)}
colours.update(fixed)

# Glue and taps first, so units and macros are drawn over them
order = ["core", "glue", "tap", *units, "blockage", "macro", "pin", "die"]
for index, kind in enumerate(order):
    layers[kind] = layout.layer(index + 1, 0)
for kind, (lx, ly, ux, uy) in boxes:
    if kind in layers:
        top.shapes(layers[kind]).insert(db.DBox(lx, ly, ux, uy))

# Legend below the die: a swatch and the name of each unit of 20 cells or more
die = next(values for kind, values in boxes if kind == "die")
text_layer = layout.layer(100, 0)
listed = [kind for kind in units if counts[kind] >= 20]
step = (die[2] - die[0]) / max(1, len(listed))
for index, kind in enumerate(listed):
    x = die[0] + index * step
    top.shapes(layers[kind]).insert(db.DBox(x, die[1] - 9.0, x + 5.0, die[1] - 4.0))
    top.shapes(text_layer).insert(db.DText(kind[5:], db.DTrans(x + 6.5, die[1] - 8.5)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-font", "1")
view.show_layout(layout, False)
view.clear_layers()
for kind in order:
    colour, filled = colours[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{order.index(kind) + 1}/0"
    node.name = kind
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0"
node.name = "legend"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

height_px = max(200, int(width_px * (die[3] - die[1] + 12.0) / (die[2] - die[0])) + 40)
view.save_image(png_path, width_px, height_px)

legend = ", ".join(f"{kind[5:]} {counts[kind]}" for kind in units)
print(f"layout_image: {png_path}, units by cell count: {legend}")
