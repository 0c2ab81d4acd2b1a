# Layout picture
# Run as: $PYTHON_EXE flow/check/picture.py LAYOUT.def|.gds OUT.png [--grid]

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("png")
parser.add_argument("--grid", action="store_true", help="show the M5 to M7 straps too")
parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
arguments = parser.parse_args()

kit = os.environ.get("PNC_KIT", "/opt/orfs/flow/platforms/asap7")
stack = os.environ.get("PNC_STACK", "build/kit")

# Read the views with the layout
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(stack, "asap7_tech_7m.lef")] + [
    os.path.join(kit, "lef", name)
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x256.lef")
]
view = lay.LayoutView()
view.load_layout(arguments.layout, options, True)
view.max_hier()

# Hide the upper straps, which cover the cells
hidden = 0
if not arguments.grid:
    for layer in view.each_layer():
        name = layer.source_name
        if name.split("/")[0].split(".")[0].split(" ")[0].lstrip("'") in ("M5", "M6", "M7", "V4", "V5", "V6"):
            layer.visible = False
            hidden += 1

# Write the picture
view.zoom_fit()
view.save_image(arguments.png, arguments.width, arguments.width * 5 // 7)
if not os.path.exists(arguments.png):
    sys.exit(f"picture: {arguments.png} was not written")
print(f"picture: wrote {arguments.png} ({hidden} layers hidden)")
