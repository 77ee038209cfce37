import glob
import os
import re

import pya

# PLACEMENT PICTURE FROM THE DEF
# Variables from the command line: def_file, out, lef_dir, and spares (a name prefix, optional).
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(lef_dir, "*.lef")) if "tech" not in os.path.basename(path))
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_files
lefdef.produce_routing = False
lefdef.produce_special_routing = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# SPARE CELLS
# Each cell whose name has the prefix is drawn as a red box 1 um wider on every side than the cell, so that
# a cluster shows as a spot at the picture's scale.
prefix = globals().get("spares", "")
if prefix:
    sizes = {}
    for path in lef_files[1:]:
        with open(path) as lef:
            for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.M | re.S):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
    cellview = view.active_cellview()
    layout = cellview.layout()
    marker = layout.layer(10000, 0, "spares")
    count = 0
    for name, master, x, y, orient in placed:
        if not name.startswith(prefix):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x_um, y_um = int(x) / units, int(y) / units
        box = pya.DBox(x_um - 1.0, y_um - 1.0, x_um + width + 1.0, y_um + height + 1.0)
        cellview.cell.shapes(marker).insert(box)
        count += 1
    if not count:
        raise RuntimeError(f"placement_png: no cell named {prefix}* in {def_file}")
    node = pya.LayerPropertiesNode()
    node.source = "10000/0@1"
    node.name = "spares"
    node.fill_color = 0xff0000
    node.frame_color = 0xff0000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"placement_png: {count} spare cells drawn")

view.zoom_fit()
view.save_image(out, 1020, 620)
