import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]
width, height = (int(size) for size in sys.argv[3:5]) if len(sys.argv) > 4 else (1200, 1500)
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x256.lef",
)]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"

view = lay.LayoutView()
view.load_layout(os.path.abspath(definition), options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# cell outlines, macros and pins only
for layer in view.each_layer():
    layer.visible = layer.source_layer in (200, 235) or (layer.source_name or "").startswith("M4")
    if layer.source_layer == 200:
        layer.fill_color = 0x3060c0
        layer.frame_color = 0x203060
        layer.dither_pattern = 1

view.zoom_fit()
view.save_image(picture, width, height)
