# ==============================================================================
#  congestion_image.py  picture of global-route usage per gcell
# ==============================================================================
# Usage: python3 congestion_image.py GCELLS PNG [WIDTH_PX]

import sys
import klayout.db as db
import klayout.lay as lay

gcells_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

# Usage bands of the worst layer in each gcell, as the router stores usage
# and capacity in the database
bands = [(0.5, 0.7, 0xfff2a8), (0.7, 0.85, 0xffb000), (0.85, 1.0, 0xff4000), (1.0, 1.001, 0xa00000), (1.001, 99.0, 0x300000)]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(index + 1, 0) for index in range(len(bands))]
macro_layer = layout.layer(20, 0)
die_layer = layout.layer(21, 0)
text_layer = layout.layer(100, 0)
counts = [0] * len(bands)
die = None
with open(gcells_path) as handle:
    for line in handle:
        kind, *values = line.split()
        values = [float(value) for value in values]
        if kind == "gcell":
            for index, (low, high, colour) in enumerate(bands):
                if low <= values[4] < high:
                    top.shapes(band_layers[index]).insert(db.DBox(*values[:4]))
                    counts[index] += 1
        elif kind == "macro":
            top.shapes(macro_layer).insert(db.DBox(*values))
        elif kind == "die":
            die = values
            top.shapes(die_layer).insert(db.DBox(*values))

# Legend below the die
step = (die[2] - die[0]) / len(bands)
for index, (low, high, colour) in enumerate(bands):
    x = die[0] + index * step
    top.shapes(band_layers[index]).insert(db.DBox(x, die[1] - 9.0, x + 5.0, die[1] - 4.0))
    label = "full" if low == 1.0 else (f"{low:.0%} to {high:.0%}" if high < 10 else "over capacity")
    top.shapes(text_layer).insert(db.DText(f"{label}: {counts[index]} gcells", db.DTrans(x + 6.5, die[1] - 8.5)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-font", "1")
view.show_layout(layout, False)
view.clear_layers()
styles = [(f"{index + 1}/0", colour, True) for index, (low, high, colour) in enumerate(bands)]
styles += [("20/0", 0x9fa8b0, False), ("21/0", 0x000000, False), ("100/0", 0x000000, False)]
for source, colour, filled in styles:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

height_px = max(200, int(width_px * (die[3] - die[1] + 12.0) / (die[2] - die[0])) + 40)
view.save_image(png_path, width_px, height_px)
print(f"congestion_image: {png_path}, gcells by band: " + ", ".join(str(count) for count in counts))
