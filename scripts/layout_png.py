#!/usr/bin/env python3
"""Layout picture
Renders a DEF with the kit's LEF views to a small PNG for the records.
Usage: layout_png.py DESIGN.def OUT.png [WIDTH]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Read the DEF with the technology, cell and macro abstracts
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_DFFHQNV2X.lef", "asap7sc7p5t_DFFHQNH2V2X.lef",
    "asap7sc7p5t_DFFHQNV4X.lef", "asap7sc7p5t_DFHV2X.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")]
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.macro_resolution_mode = 1
options.lefdef_config = config
print("layout_png: reading", def_path)
layout = db.Layout()
layout.read(def_path, options)

# Draw every layer and save the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()
lyp = os.path.join(platform, "KLayout", "asap7.lyp")
if os.path.exists(lyp):
    view.load_layer_props(lyp)
    view.add_missing_layers()
view.zoom_fit()
height = max(1, int(width * layout.top_cell().dbbox().height() / max(layout.top_cell().dbbox().width(), 1e-9)))
view.save_image(png_path, width, height)
print("layout_png: wrote", png_path, width, "x", height)
