# Layout picture of a routed level: signal wiring by layer over the macros and
# partitions
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + [
    srams + "/" + name + ".lef"
    for name in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
] + globals().get("extra", "").split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
source = pya.Layout()
source.read(def_file, options)
design = source.top_cell()

# A flat copy with one layer for each kind of object
kinds = ("blocks", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "outline")
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell("picture")
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(kinds)}

for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    name = info.name.split(".")[0]
    if name in layers and info.name == name:
        region = pya.Region(design.shapes(layer_index))
        top.shapes(layers[name]).insert(region)
for instance in design.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13") or instance.cell.name == "stap_part":
        top.shapes(layers["blocks"]).insert(instance.bbox())
top.shapes(layers["outline"]).insert(design.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
colours = {"Metal2": 0x3060c0, "Metal3": 0x30a050, "Metal4": 0xc04040, "Metal5": 0xd0a020, "TopMetal1": 0x8040a0,
           "blocks": 0xe8c890, "outline": 0x000000}
for number, name in enumerate(kinds):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.fill_color = props.frame_color = colours[name]
    props.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(pixels)
box = view.box()
view.save_image(png, width, int(width * box.height() / box.width()))
