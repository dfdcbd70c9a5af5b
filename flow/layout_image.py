# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

platform = sys.argv[1]
def_file = sys.argv[2]
image_file = sys.argv[3]
# The level's macro, whose abstract draws the macro outlines and pins
macro = sys.argv[4]

# Read the placed DEF over the kit's LEF views
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/{macro}.lef",
]
print(f"reading {def_file}")
view = lay.LayoutView()
view.load_layout(def_file, options, True)

# Draw the whole block
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 930)
print(f"wrote {image_file}")
