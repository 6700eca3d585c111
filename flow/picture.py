# PTU routed picture

import os

import pya

wire_colours = {"M2": 0x4f7fbf, "M3": 0xbf4f4f, "M4": 0x4fa35a, "M5": 0xc08a2a, "M6": 0x8a5fbf, "M7": 0x3fa8a8}

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, f"{name}.lef")
              for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x21")]

# Read the DEF with cell outlines
print(f"picture: reading {layout_file}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
layout = view.active_cellview().layout()

# Draw each macro's box
# The kit's LEF gives no macro outlines, so they are drawn from their
# instance boxes.
top = view.active_cellview().cell
macro_layer = layout.layer(pya.LayerInfo(101, 0, "MACROS"))
for instance in top.each_inst():
    if instance.cell.name.startswith("fake"):
        top.shapes(macro_layer).insert(instance.bbox())

# Flatten, so that no cell frames or names are drawn
layout.flatten(top.cell_index(), -1, True)

# Show wiring, macros and signal pins only
styles = {
    "MACROS": (0x505050, 0x202020, 0),
    "OUTLINE": (0xffffff, 0x000000, 1),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name in wire_colours:
        fill, frame, pattern = wire_colours[name], wire_colours[name], 0
    elif name in styles:
        fill, frame, pattern = styles[name]
    elif name.endswith(".PIN") and name != "M9.PIN":
        fill, frame, pattern = 0xd04040, 0xd04040, 0
    else:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 780)
print(f"picture: wrote {image_file}, {os.path.getsize(image_file)} bytes")
