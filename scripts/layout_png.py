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

# Keep the supply nets' special wiring on layers of its own, so that the straps can be hidden
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 9
config.produce_net_names = True
config.net_property_name = "net"
options.lefdef_config = config
print("layout_png: reading", def_path)
layout = db.Layout()
layout.read(def_path, options)

# Draw the layers in colours of their own, with the supply straps above M4 and the cells' blockages hidden,
# so that the macro rows, the logic band, the pins and the clock wiring show
colours = {"M1": 0xd0d0d0, "M4": 0xf4b6b6, "M5": 0xc9b8e0, "M6": 0xffd0a0, "M7": 0xa8e4ea,
           "MACRO": 0x000000, "CLOCK": 0x000000}

# Outline the die and the macros on a layer of their own, since every cell has an outline too
outline = layout.layer(db.LayerInfo(999, 0, "MACRO"))
top = layout.top_cell()
top.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        top.shapes(outline).insert(instance.bbox())

# Copy the clock nets' wiring to a layer drawn on top
clock = layout.layer(db.LayerInfo(998, 0, "CLOCK"))
for index in layout.layer_indexes():
    if index in (outline, clock):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and (net == "clk" or str(net).startswith("clknet")):
            top.shapes(clock).insert(shape)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name.split(";")[0]
    base = name.split(".")[0]
    if name.endswith(".SUPPLY") and base not in ("M1", "M2", "M3", "M4"):
        continue
    if base not in colours or name.endswith((".OBS", ".LABEL")):
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = properties.frame_color = colours[base]
    properties.dither_pattern = 1 if base == "MACRO" else 0
    properties.width = 2 if base == "MACRO" else 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
height = max(1, int(width * layout.top_cell().dbbox().height() / max(layout.top_cell().dbbox().width(), 1e-9)))
view.save_image(png_path, width, height)
print("layout_png: wrote", png_path, width, "x", height)
