import glob
import os

import pya

# PLACEMENT PICTURE FROM THE DEF
# Variables from the command line: def_file, out, lef_dir.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(lef_dir, "*.lef")) if "tech" not in os.path.basename(path))
lefdef.produce_routing = False
lefdef.produce_special_routing = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1020, 620)
