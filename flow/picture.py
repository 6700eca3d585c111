# PTU layout picture
#
# Run as: klayout -zz -r flow/picture.py -rd layout_file=LAYOUT.def -rd image_file=IMAGE.png

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, f"{name}.lef")
              for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_64x21")]

# Read the DEF with cell outlines and fence regions
print(f"picture: reading {layout_file}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
layout = view.active_cellview().layout()

# Flatten, so that no cell frames or names are drawn
layout.flatten(view.active_cellview().cell.cell_index(), -1, True)

# Show cells, macros (their M4 blockage), fences, pins and the top straps only
styles = {
    "OUTLINE": (0x9cc3ea, 0x6a9fd4, 1),
    "REGIONS": (0xe8a33d, 0xe8a33d, 5),
    "PLACEMENT_BLK": (0xb0b0b0, 0xb0b0b0, 9),
    "M9": (0x8fbf5a, 0x8fbf5a, 1),
    "M4": (0x606060, 0x303030, 0),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name in styles:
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
