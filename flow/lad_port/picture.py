# ============================================================================
# picture.py : layout picture of a placed partition
# ============================================================================

# Run as: $PYTHON_EXE flow/lad_port/picture.py DEF PNG

import os
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1:3]
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{lef}/asap7_tech_1x_201209.lef"] + \
    [f"{lef}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(source, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(target, 240, 780)
