import re

import pya

# klayout -rd sets gds, layers, def, lefs, width and output
macro_sizes = {}
for lef in globals()["lefs"].split():
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            macro_sizes[name] = (float(words[1]), float(words[3]))

# die, core, regions and macros from the DEF
dbu = 1000.0
rows = []
regions = {}
macros = []
section = None
with open(globals()["def"]) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(*numbers)
        elif words[0] == "ROW":
            x, y = float(words[3]) / dbu, float(words[4]) / dbu
            rows.append(pya.DBox(x, y, x + int(words[7]) * float(words[11]) / dbu, y))
        elif words[0] in ("REGIONS", "COMPONENTS"):
            section = words[0]
        elif words[0] == "END" and words[1] == "COMPONENTS":
            break
        elif section == "REGIONS" and words[0] == "-":
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
            regions[words[1]] = pya.DBox(*numbers[:4])
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in macro_sizes:
            across, up = macro_sizes[words[2]]
            x, y = float(words[6]) / dbu, float(words[7]) / dbu
            if words[9] in ("E", "W", "FE", "FW"):
                across, up = up, across
            macros.append((words[1], pya.DBox(x, y, x + across, y + up)))

if not macros or not regions:
    raise RuntimeError("%s has %d macros and %d regions" % (globals()["def"], len(macros), len(regions)))

# core from the rows, which are cut at the macros
core = pya.DBox()
for row in rows:
    core += row
core.top += min(row.bottom for row in rows if row.bottom > core.bottom) - core.bottom

view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(globals()["gds"], 0)
view.load_layer_props(globals()["layers"])
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# routing in pale greys, so that it gives texture and the outlines stay readable
greys = {(20, 0): 0xd8d8d8, (30, 0): 0xd4d4d4, (40, 0): 0xd0d0d0,
         (50, 0): 0xcccccc, (60, 0): 0xdcdce0, (70, 0): 0xe0e0e4}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in greys
    if key in greys:
        properties.fill_color = greys[key]
        properties.frame_color = greys[key]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()


def overlay(number, fill, frame, width=1, dither=0, style=0):
    index = layout.layer(pya.LayerInfo(number, 0))
    properties = pya.LayerProperties()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.line_style = style
    properties.width = width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(index)


# spare layer numbers above the kit's, drawn over the routing in this order
bands = overlay(1001, 0x606060, 0x606060, 1, 1, 2)
fifo = overlay(1002, 0xc8dcf0, 0x1f4e8c, 2)
table = overlay(1003, 0xd4ecd0, 0x2e6b2e, 2)
passes = overlay(1004, 0xf6d0c8, 0xa0301c, 2)
outline = overlay(1005, 0x000000, 0x202020, 2, 1)
labels = overlay(1006, 0x202020, 0x202020)

generator = pya.TextGenerator.default_generator()


def label(text, x, y, height, vertical=False, anchor="center"):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    if vertical:
        region.transform(pya.Trans.R90)
    box = region.bbox()
    dx = x / layout.dbu - {"center": box.center().x, "left": box.left, "right": box.right}[anchor]
    dy = y / layout.dbu - box.center().y
    labels.insert(region.moved(int(round(dx)), int(round(dy))))


outline.insert(pya.DBox(die))

# lane columns, bands and macro rows
fifo_bottom = min(box.bottom for name, box in macros if "fifo" in name)
fifo_top = max(box.top for name, box in macros if "fifo" in name)
table_bottom = min(box.bottom for name, box in macros if "table" in name)
table_top = max(box.top for name, box in macros if "table" in name)
bands.insert(pya.DBox(core.left, fifo_top, core.right, core.top))
bands.insert(pya.DBox(core.left, core.bottom, core.right, table_bottom))
label("north band (lane inputs)", core.center().x, (fifo_top + core.top) / 2, 4.0)
label("south strip (column output)", core.center().x, (core.bottom + table_bottom) / 2, 4.0)

lanes = len({name.split(".")[0] for name, box in macros})
column_width = core.width() / lanes
for lane in range(lanes):
    left = core.left + lane * column_width
    bands.insert(pya.DBox(left, core.bottom, left + column_width, core.top))
    label("lane %d" % lane, left + column_width / 2, (table_top + fifo_bottom) / 2 + 14.0, 7.0)

# macros named by their unit
for name, box in macros:
    if "fifo" in name:
        fifo.insert(box)
        text = "fifo " + name.split(".")[2].replace("u_store_", "")
    else:
        table.insert(box)
        text = "table " + name.split(".")[2].replace("u_bank", "bank ")
    label(text, box.center().x, box.center().y, 3.6, vertical=True)

# pass-through regions, labelled inward because they are only a few microns wide
for name, box in regions.items():
    passes.insert(box)
    if box.center().x < core.center().x:
        label(name.replace("_", " "), box.right + 2.0, box.center().y, 4.0, anchor="left")
    else:
        label(name.replace("_", " "), box.left - 2.0, box.center().y, 4.0, anchor="right")

margin = die.width() * 0.01
frame = die.enlarged(margin, margin)
pixels = int(globals()["width"])
view.save_image_with_options(globals()["output"], pixels, int(round(pixels * frame.height() / frame.width())),
                             0, 3, 0, frame, False)
