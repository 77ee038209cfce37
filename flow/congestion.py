import csv
import sys

import klayout.db as db
import klayout.lay as lay

heatmap_path, outline_path, image_path = sys.argv[1:4]

# USAGE BANDS
bands = [(50.0, "#2c7bb6"), (70.0, "#abd9e9"), (85.0, "#ffffbf"), (100.0, "#fdae61"), (1e9, "#d7191c")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(100 + index, 0) for index in range(len(bands))]
macro_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))


# OUTLINE
macros = []
with open(outline_path) as file:
    for line in file:
        words = line.split()
        if words[0] == "die":
            width, height = float(words[1]), float(words[2])
            keepout = (width - 30.0, 0.0, width, 30.0)
            top.shapes(die_layer).insert(db.Polygon(box(0, 0, width, height)).to_simple_polygon())
        elif words[0] == "macro":
            macros.append(tuple(float(word) for word in words[2:6]))
            top.shapes(macro_layer).insert(box(*macros[-1]))

# HEATMAP
worst = 0.0
worst_open = 0.0
tiles = 0
with open(heatmap_path) as file:
    for row in csv.reader(file):
        try:
            x1, y1, x2, y2, value = (float(field) for field in row[:5])
        except ValueError:
            continue
        tiles += 1
        worst = max(worst, value)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        covered = [area for area in macros + [keepout] if area[0] <= x <= area[2] and area[1] <= y <= area[3]]
        if not covered:
            worst_open = max(worst_open, value)
        for (limit, _), layer in zip(bands, band_layers):
            if value < limit:
                top.shapes(layer).insert(box(x1, y1, x2, y2))
                break
if not tiles:
    sys.exit(f"{heatmap_path}: no congestion tiles")

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for (_, color), index in zip(bands, range(len(bands))):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{100 + index}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for source, color in (("1/0", 0x000000), ("2/0", 0x000000)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1700, 1000)
print(f"congestion: {tiles} tiles, worst {worst:.1f}% overall, {worst_open:.1f}% outside macros and keep-out, picture {image_path}")
