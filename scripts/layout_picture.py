# ============================================================================
# layout_picture.py : labelled floorplan picture of a placed database
# ============================================================================

import re
import sys

import klayout.db as kdb
import klayout.lay as lay
from openroad import Design, Tech

source, picture = sys.argv[1:3]
title = sys.argv[3] if len(sys.argv) > 3 else source

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu


def um_box(box):
    return kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())


def text(layer, string, x, y, size, vertical=False, halign=1, valign=1):
    label = kdb.DText(string, kdb.DTrans(kdb.DTrans.R90 if vertical else kdb.DTrans.R0, kdb.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    top.shapes(layer).insert(label)


# ============================================================================
# Layers, drawn in this order
# ============================================================================
# name: (fill, frame, dither pattern, frame width)
styles = {
    "density 1": (0xdfe7f1, 0xdfe7f1, 0, 1),
    "density 2": (0xb7c8dd, 0xb7c8dd, 0, 1),
    "density 3": (0x8ea8c8, 0x8ea8c8, 0, 1),
    "density 4": (0x6584ad, 0x6584ad, 0, 1),
    "core": (0xffffff, 0x9a9a9a, 1, 1),
    "m7 band": (0xd2502a, 0xd2502a, 5, 1),
    "macro": (0xf1dfb8, 0x6b4a12, 0, 2),
    "m7 band edge": (0xffffff, 0xd2502a, 1, 1),
    "die": (0xffffff, 0x000000, 1, 2),
    "ingress": (0x1f5fbf, 0x1f5fbf, 0, 1),
    "framer": (0x1e8a3c, 0x1e8a3c, 0, 1),
    "register port": (0x7b3fa0, 0x7b3fa0, 0, 1),
    "clocks and resets": (0xc00000, 0xc00000, 0, 1),
    "scan": (0x707070, 0x707070, 0, 1),
    "spare": (0xe0119d, 0xe0119d, 0, 1),
    "spare used": (0x00a0a0, 0x00a0a0, 0, 1),
    # KLayout marks each text origin with a dot in the frame colour, so the
    # frame of the text layer is white and the texts take the text colour
    "text": (0xffffff, 0xffffff, 1, 0),
}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}

# ============================================================================
# Standard-cell density in bins of eight rows
# ============================================================================
bin_size = 2.16
core_box = um_box(core)
columns = int(round(core_box.width() / bin_size))
rows = int(round(core_box.height() / bin_size))
area = [[0.0] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
        continue
    box = um_box(inst.getBBox())
    column = min(columns - 1, max(0, int((box.center().x - core_box.left) / bin_size)))
    row = min(rows - 1, max(0, int((box.center().y - core_box.bottom) / bin_size)))
    area[row][column] += box.area()

levels = [0.2, 0.4, 0.6]
for row in range(rows):
    for column in range(columns):
        share = area[row][column] / bin_size**2
        if share <= 0.02:
            continue
        level = 1 + sum(share > limit for limit in levels)
        x = core_box.left + column * bin_size
        y = core_box.bottom + row * bin_size
        top.shapes(layers[f"density {level}"]).insert(kdb.DBox(x, y, x + bin_size, y + bin_size))

top.shapes(layers["core"]).insert(core_box)
top.shapes(layers["die"]).insert(um_box(die))

# ============================================================================
# Macros with their instance names
# ============================================================================
def macro_label(name):
    name = name.replace("\\", "")
    if found := re.search(r"g_data\[(\d)\]", name):
        return f"ingress store data {found.group(1)}"
    if "u_side_ram" in name:
        return "ingress store side"
    if found := re.search(r"g_bank\[(\d)\]\.g_half\[(\d)\]", name):
        return f"elastic store {found.group(1)}.{found.group(2)}"
    return name.split(".")[0]


for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = um_box(inst.getBBox())
    top.shapes(layers["macro"]).insert(box)
    text(layers["text"], f"{macro_label(inst.getName())}\n{inst.getMaster().getName()}",
         box.center().x, box.center().y, 2.0, vertical=True)

# ============================================================================
# Spare clusters, and the spares that a metal change took
# ============================================================================
# Each run of a cluster's cells in one row is drawn 1.6 um high so that it
# shows at the picture's scale
spare_runs = {}
spare_used = set()
for inst in block.getInsts():
    found = re.match(r"^spare_(\d+)_(\w+?)_\d+$", inst.getName())
    if not found:
        continue
    box = um_box(inst.getBBox())
    key = (found.group(1), round(box.bottom, 3))
    spare_runs[key] = spare_runs[key] + box if key in spare_runs else box
    if not found.group(2).startswith("tie") and any(iterm.getNet() is not None for iterm in inst.getITerms()
                                                   if iterm.isOutputSignal()):
        spare_used.add(found.group(1))
spare_clusters = {cluster for cluster, row in spare_runs}
for (cluster, row), box in spare_runs.items():
    middle = box.center()
    mark = kdb.DBox(box.left, middle.y - 0.8, box.right, middle.y + 0.8)
    top.shapes(layers["spare used" if cluster in spare_used else "spare"]).insert(mark)

# ============================================================================
# M7 bands kept for the chip's buses
# ============================================================================
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M7":
        top.shapes(layers["m7 band"]).insert(um_box(box))
        top.shapes(layers["m7 band edge"]).insert(um_box(box))

# ============================================================================
# Signal pins by edge and group
# ============================================================================
def group_of(name):
    if name.startswith("in_"):
        return "ingress"
    if name.startswith("odu_"):
        return "framer"
    if name.startswith("cfg_"):
        return "register port"
    if name.startswith("scan_") and name != "scan_en":
        return "scan"
    return "clocks and resets"


tick = 2.0
clock_x = um_box(block.findBTerm("clk_core").getBPins()[0].getBBox()).center().x
spans = {}
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    group = group_of(bterm.getName())
    for bpin in bterm.getBPins():
        centre = um_box(bpin.getBBox()).center()
        if centre.x < 1:
            edge, along = "west", centre.y
            mark = kdb.DBox(-tick, along - 0.2, 0, along + 0.2)
        elif centre.x > die_width - 1:
            edge, along = "east", centre.y
            mark = kdb.DBox(die_width, along - 0.2, die_width + tick, along + 0.2)
        else:
            edge, along = "north", centre.x
            mark = kdb.DBox(along - 0.2, die_height, along + 0.2, die_height + tick)
            if group != "clocks and resets":
                edge = "north west" if along < clock_x else "north east"
        top.shapes(layers[group]).insert(mark)
        low, high, count = spans.get((edge, group), (along, along, 0))
        spans[(edge, group)] = (min(low, along), max(high, along), count + 1)

# West and east along the edge, north above each group of pins
sides = (("west", "ingress", "in_*", -tick - 2.2), ("east", "framer", "odu_*", die_width + tick + 2.2))
for edge, group, ports, x in sides:
    count = spans[(edge, group)][2]
    text(layers["text"], f"{group}, {ports}, {count} pins on M4", x, die_height / 2, 2.4, vertical=True)

label_y = die_height + tick + 2.0
names = {
    ("north west", "scan"): "scan 0-3",
    ("north west", "register port"): "register port in",
    ("north east", "register port"): "register port out",
    ("north east", "scan"): "scan 4-7",
}
for (edge, group), name in names.items():
    low, high, count = spans[(edge, group)]
    text(layers["text"], f"{name} ({count})", (low + high) / 2, label_y, 2.0)
low, high, count = spans[("north", "clocks and resets")]
text(layers["text"], f"clocks, resets, scan_en ({count})", (low + high) / 2, label_y + 3.4, 2.0)
text(layers["text"], "north pins on M5", die_width / 2, label_y + 6.8, 2.0)

# ============================================================================
# Legend and title
# ============================================================================
legend_y = -6.5
text(layers["text"], "cell area per 2.16 um bin", 0, legend_y, 2.0, halign=0)
x = 44.0
for name, words in (("density 1", "< 20 %"), ("density 2", "20-40 %"), ("density 3", "40-60 %"),
                    ("density 4", "> 60 %"), ("macro", "macro"), ("m7 band", "M7 reserved band")):
    top.shapes(layers[name]).insert(kdb.DBox(x, legend_y - 1.2, x + 3.0, legend_y + 1.2))
    text(layers["text"], words, x + 4.0, legend_y, 2.0, halign=0)
    x += 9.0 + 1.6 * len(words)
text(layers["text"], f"{title}, die {die_width:.3f} x {die_height:.3f} um", 0, legend_y - 5.5, 2.2, halign=0)
x = 108.0
spare_legend = []
if spare_clusters:
    spare_legend.append(("spare", f"spare clusters ({len(spare_clusters)})"))
if spare_used:
    spare_legend.append(("spare used", f"clusters used ({len(spare_used)})"))
for name, words in spare_legend:
    top.shapes(layers[name]).insert(kdb.DBox(x, legend_y - 6.7, x + 3.0, legend_y - 4.3))
    text(layers["text"], words, x + 4.0, legend_y - 5.5, 2.0, halign=0)
    x += 9.0 + 1.6 * len(words)

# ============================================================================
# Rendering
# ============================================================================
view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
for name, (fill, frame, dither, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name) + 1}/0"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#202020")

frame = kdb.DBox(-9.0, -15.0, die_width + 9.0, die_height + 13.0)
width = 900
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(picture, width, height, 0, 2, 0, frame, False)
print(f"[INFO] {picture} written from {source}, {width} x {height} px")
