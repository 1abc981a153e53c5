# Layout picture of a stage database
#
# Usage: python layout_picture.py DEF PNG [WIDTH]
# Reads the DEF with the platform's LEF views and draws cells, macros and the upper metals.

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
if not os.environ.get("FLOW_HOME"):
    sys.exit("picture: FLOW_HOME is unset: set it to the OpenROAD-flow-scripts flow folder")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# read the DEF with the technology and cell views
print(f"picture: reading {def_path}")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
    os.path.join(platform, "lef", "fakeram7_256x32.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
layout = db.Layout()
layout.read(def_path, options)

# draw it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.add_missing_layers()

# show cell outlines, macros, blockages and the top supply straps
shown = {
    "OUTLINE": ("#7f7f7f", 1),
    "M4.OBS": ("#4f9fdf", 2),
    "PLACEMENT_BLK": ("#ef8f2f", 5),
    "M9": ("#c8b400", 9),
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    node.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
    layer.next()
view.zoom_fit()
view.max_hier()
height = int(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
view.save_image(png_path, width, height)
print(f"picture: wrote {png_path} ({width} x {height})")
