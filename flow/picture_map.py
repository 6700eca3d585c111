# PTU map pictures

import collections
import os
import re

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ptu")
styles = []
font = pya.TextGenerator.default_generator()


def layer(name, fill, frame=None, pattern=0, width=1):
    index = layout.layer(pya.LayerInfo(len(styles) + 1, 0, name))
    styles.append((index, fill, fill if frame is None else frame, pattern, width))
    return index


def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


def text(index, string, x, y, height=3.0, upright=False):
    glyphs = font.text(string, layout.dbu, height / (font.height() * font.dbu()))
    if upright:
        glyphs.transform(pya.Trans(pya.Trans.R90))
    glyphs.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(index).insert(glyphs)


def swatch(index, label, x, y):
    box(index, x, y, x + 4.0, y + 3.0)
    text(text_layer, label, x + 6.0, y)


# Read the picture data
frame = {}
macros = []
records = collections.defaultdict(list)
print(f"picture: reading {data_file}")
with open(data_file) as data:
    for line in data:
        fields = line.split()
        if fields[0] in ("die", "core"):
            frame[fields[0]] = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
        else:
            records[fields[0]].append(fields[1:])

# Draw the text above the data, the outlines below the text
text_layer = layer("TEXT", 0x000000)
label_back_layer = layer("LABEL_BACK", 0xffffff, 0xffffff)
die_layer = layer("DIE", 0xffffff, 0x000000, 1, 2)
macro_layer = layer("MACROS", 0xd8d8d8, 0x303030, 0 if kind != "congestion" else 1, 2)

die = frame["die"]
height = die[3] - die[1]
legend_x = die[2] + 8.0


def macro_label(name):
    name = name.replace("\\", "")
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"bank {bank.group(1)}"
    return name.replace(".u_macro", "").split(".")[-1].removeprefix("u_").replace("_", " ")


# Outline the die and the macros of one panel
# Labels run along the long side of a macro and are sized to fit inside it.
def outline(y_offset, title):
    box(die_layer, die[0], die[1] + y_offset, die[2], die[3] + y_offset)
    text(text_layer, title, die[0], die[3] + y_offset + 3.0, 4.0)
    for name, master, (x0, y0, x1, y1) in macros:
        y0 += y_offset
        y1 += y_offset
        box(macro_layer, x0, y0, x1, y1)
        lines = [macro_label(name), master.split("_")[-1]]
        upright = y1 - y0 > x1 - x0
        along, across = (y1 - y0, x1 - x0) if upright else (x1 - x0, y1 - y0)
        characters = max(len(line) for line in lines) * font.width() / font.height()
        size = min(3.0, 0.85 * along / characters, 0.8 * across / 2.6)
        length = characters * size
        for number, line in enumerate(lines):
            offset = (0.35 - 1.3 * number) * size
            if upright:
                x = (x0 + x1) / 2 - offset
                y = (y0 + y1) / 2 - length / 2
                box(label_back_layer, x - size * 1.15, y - 0.4, x + size * 0.15, y + length + 0.4)
                text(text_layer, line, x, y, size, True)
            else:
                x = (x0 + x1) / 2 - length / 2
                y = (y0 + y1) / 2 + offset
                box(label_back_layer, x - 0.4, y - size * 0.15, x + length + 0.4, y + size * 1.15)
                text(text_layer, line, x, y, size)


if kind == "placed":
    # Colour the cells by unit
    units = [
        ("queues", "broadcaster client queues", 0x4e79a7),
        ("broadcaster", "broadcaster", 0xa0cbe8),
        ("scoreboard", "scoreboard", 0xf28e2b),
        ("epoch_table", "epoch table", 0xffbe7d),
        ("intake", "intake", 0x59a14f),
        ("pte_writer", "PTE writer", 0x8cd17d),
        ("coalescer", "coalescer and range list", 0xb07aa1),
        ("fence_retirer", "fence retirer", 0xe15759),
        ("apb_regs", "APB registers", 0x9d7660),
        ("other", "no unit found", 0x9a9a9a),
    ]
    unit_layers = {unit: layer(unit, colour) for unit, _, colour in units}
    counts = collections.Counter()
    for unit, *coordinates in records["cell"]:
        box(unit_layers[unit], *[float(value) for value in coordinates])
        counts[unit] += 1
    outline(0.0, f"ptu placed: {sum(counts.values()):,} standard cells by unit")

    y = die[3] - 6.0
    text(text_layer, "Cells", legend_x, y, 3.5)
    for unit, label, _ in units:
        y -= 6.0
        swatch(unit_layers[unit], f"{label} ({counts[unit]:,})", legend_x, y)
    y -= 10.0
    text(text_layer, "Unnamed cells take the unit", legend_x, y, 2.5)
    text(text_layer, "of most of their neighbours.", legend_x, y - 4.0, 2.5)

if kind == "congestion":
    # Bin the usage of each GCell
    colours = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8,
               0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026, 0x40000f]
    bins = [layer(f"BIN{index}", colour) for index, colour in enumerate(colours)]
    panels = [("M2 to M4", 0, height + 14.0), ("M5 to M7", 1, 0.0)]
    for group, column, y_offset in panels:
        for fields in records["gcell"]:
            x0, y0, x1, y1 = [float(value) for value in fields[0:4]]
            ratio = float(fields[4 + column])
            step = min(int(ratio * 10.0 + 1e-9), 10)
            box(bins[step], x0, y0 + y_offset, x1, y1 + y_offset)
        outline(y_offset, f"ptu global route: usage over capacity per GCell, {group}")

    y = 2 * height + 14.0 - 6.0
    text(text_layer, "Usage", legend_x, y, 3.5)
    for index in reversed(range(len(bins))):
        y -= 5.0
        label = "100%" if index == 10 else f"{index * 10}-{index * 10 + 10}%"
        swatch(bins[index], label, legend_x, y)
    y -= 12.0
    text(text_layer, "Layer  used   GCells at 90%+", legend_x, y, 2.5)
    for name, capacity, usage, full in records["layer"]:
        y -= 4.5
        text(text_layer, f"{name:<6} {100.0 * int(usage) / int(capacity):4.1f}%  {int(full):>7,}", legend_x, y, 2.5)
    y -= 10.0
    for line in ("Blockages and the layer", "adjustment count as used."):
        text(text_layer, line, legend_x, y, 2.5)
        y -= 4.0

if kind == "violations":
    # Read the router's markers
    print(f"picture: reading {report_file}")
    markers = []
    with open(report_file) as report:
        rule = ""
        for line in report:
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if match:
                x0, y0, x1, y1 = [float(value) for value in match.group(1, 2, 3, 4)]
                markers.append((rule, match.group(5), x0, y0, x1, y1))

    # Draw a dot at each marker, coloured by layer
    # The rare layers go on top, so that the common ones cannot hide them.
    groups = [
        ("M2", 0x4e79a7), ("M3", 0xe15759), ("M4", 0x59a14f), ("M5", 0xf28e2b),
        ("M6 and M7", 0xb07aa1), ("M1", 0x222222), ("vias", 0xedc948),
    ]
    group_layers = {}
    for name, colour in reversed(groups):
        group_layers[name] = layer(name, colour)

    def group_of(layer_name):
        if layer_name.startswith("V"):
            return "vias"
        if layer_name in ("M6", "M7"):
            return "M6 and M7"
        return layer_name

    counts = collections.Counter()
    types = collections.Counter()
    for rule, layer_name, x0, y0, x1, y1 in markers:
        group = group_of(layer_name)
        counts[group] += 1
        types[rule] += 1
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        half = max(0.4, (x1 - x0) / 2, (y1 - y0) / 2)
        box(group_layers[group], x - half, y - half, x + half, y + half)
    outline(0.0, f"ptu detailed route: {len(markers):,} router violations")

    y = die[3] - 6.0
    text(text_layer, "Layer", legend_x, y, 3.5)
    for name, _ in groups:
        y -= 6.0
        swatch(group_layers[name], f"{name} ({counts[name]:,})", legend_x, y)
    y -= 12.0
    text(text_layer, "Type", legend_x, y, 3.5)
    for rule, count in types.most_common():
        y -= 4.5
        text(text_layer, f"{count:>6,}  {rule}", legend_x, y, 2.5)

if kind == "touched":
    if "base" not in records:
        raise RuntimeError(f"{data_file} has no base revision count, so it was not written for touched cells")

    # Mark the touched cells by kind
    # Each cell is drawn as a square of at least 1.6 um about its centre,
    # because a true outline 0.27 um high would not show at this scale.
    kinds = [
        ("hold", "hold cells hold_fix_*", 0xe15759),
        ("slew", "transition buffers slew_fix_*", 0x4e79a7),
        ("added", "other added cells", 0xb07aa1),
        ("resized", "resized", 0xf28e2b),
        ("swapped", "threshold flavour swapped", 0x59a14f),
        ("moved", "moved", 0x222222),
    ]
    core_layer = layer("CORE", 0xffffff, 0x808080, 1, 1)
    kind_layers = {name: layer(name, colour) for name, _, colour in kinds}
    marker = 1.6
    counts = collections.Counter()
    for name, *coordinates in records["touched"]:
        x0, y0, x1, y1 = [float(value) for value in coordinates]
        half_width = max(marker, x1 - x0) / 2
        half_height = max(marker, y1 - y0) / 2
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        box(kind_layers[name], x - half_width, y - half_height, x + half_width, y + half_height)
        counts[name] += 1
    box(core_layer, *frame["core"])
    touched = sum(counts.values())
    # The revision and its start come from -rd title, for the later steppings.
    title = globals().get("title", "ptu ECO revision, against the base revision")
    outline(0.0, f"{title}: {touched:,} instances touched")

    base = int(records["base"][0][0])
    removed = int(records["removed"][0][0])
    y = die[3] - 6.0
    text(text_layer, "Touched cells", legend_x, y, 3.5)
    for name, label, _ in kinds:
        y -= 6.0
        swatch(kind_layers[name], f"{label} ({counts[name]:,})", legend_x, y)
    y -= 10.0
    for line in (f"{touched:,} of {base:,} placed cells in the base ({100.0 * touched / base:.2f}%)",
                 f"{removed:,} base instances removed",
                 "Fill cells are left out.",
                 f"Markers are {marker} um squares."):
        text(text_layer, line, legend_x, y, 3.0)
        y -= 5.0

# Style the layers, the first on top
# The view draws the last layer of its list on top, so the list is reversed.
view = pya.LayoutView()
cellview_index = view.create_layout(True)
view.cellview(cellview_index).layout().assign(layout)
view.select_cell(view.cellview(cellview_index).layout().top_cell().cell_index(), cellview_index)
view.clear_layers()
for index, fill, frame_colour, pattern, line_width in reversed(styles):
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

# Save the image 1100 pixels wide
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
extent = top.dbbox().enlarged(3.0, 3.0)
image_width = 1100
image_height = round(image_width * extent.height() / extent.width())

# Oversample the touched picture
# Its legend holds small counts, and the slashed zero of the default font
# reads as an eight without smoothing.
oversampling = 3 if kind == "touched" else 1
view.save_image_with_options(image_file, image_width, image_height, 0, oversampling, 0, extent, False)
print(f"picture: wrote {image_file}, {image_width} x {image_height}, {os.path.getsize(image_file)} bytes")
