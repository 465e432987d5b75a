"""Draws a routed DEF as a PNG: die and SRAM outlines and the signal wires by layer, no standard cells."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_via_geometry = False
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()

# standard cells left out
# At this size 94,000 cell outlines and fillers would hide every wire.
for index in {inst.cell_index for inst in layout.top_cell().each_inst()}:
    if not layout.cell(index).name.startswith("fakeram"):
        layout.cell(index).clear_shapes()
view.max_hier()

# one colour per layer
colours = {"M2": 0x4060ff, "M3": 0x20a020, "M4": 0xe08000, "M5": 0xc02020,
           "M6": 0x9040c0, "M7": 0x00a0a0, "OUTLINE": 0x000000}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1
        properties.width = 2 if name == "OUTLINE" else 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 610)
