# Layout picture of a placed level: instance outlines over the power straps
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + [
    srams + "/" + name + ".lef"
    for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
] + extra.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_file, options)
design = source.top_cell()

# A flat copy with one layer for each kind of object
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell("picture")
layers = {name: picture.layer(pya.LayerInfo(number, 0, name))
          for number, name in enumerate(("straps", "cells", "blocks", "outline"))}

for layer_index in source.layer_indexes():
    if source.get_info(layer_index).name.split(".")[0] in ("TopMetal1", "TopMetal2"):
        for shape in design.shapes(layer_index).each():
            if shape.is_box() or shape.is_path() or shape.is_polygon():
                top.shapes(layers["straps"]).insert(shape.bbox())
for instance in design.each_inst():
    name = instance.cell.name
    kind = "blocks" if name.startswith("RM_IHPSG13") or name == "stap_part" else "cells"
    top.shapes(layers[kind]).insert(instance.bbox())
top.shapes(layers["outline"]).insert(design.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
colours = {"straps": (0xc8c8ec, 0xc8c8ec), "cells": (0x3f6f3f, 0x2f552f),
           "blocks": (0xe8a848, 0x905010), "outline": (0xffffff, 0x000000)}
for number, name in enumerate(("straps", "cells", "blocks", "outline")):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.fill_color, props.frame_color = colours[name]
    props.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(pixels)
box = view.box()
view.save_image(png, width, int(width * box.height() / box.width()))
