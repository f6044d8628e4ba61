# Layout picture

import os
import re

import klayout.db as db
import klayout.lay as lay

# Read the sizes of the masters
sizes = {}
classes = {}
for path in os.environ["FLOW_PICTURE_LEFS"].split():
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS" and master not in classes:
                classes[master] = words[1]
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None

# Read the die, the regions and the placed components of the DEF
units = 1000.0
die = None
regions = []
components = []
with open(os.environ["FLOW_PICTURE_DEF"]) as handle:
    section = None
    for line in handle:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [float(number) / units for number in re.findall(r"-?\d+", text)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif text.startswith(("COMPONENTS ", "REGIONS ")):
            section = text.split()[0]
        elif text.startswith("END "):
            section = None
        elif section == "REGIONS" and text.startswith("- "):
            corners = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
            for index in range(0, len(corners) - 1, 2):
                regions.append(corners[index] + corners[index + 1])
        elif section == "COMPONENTS" and text.startswith("- "):
            words = text.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                x, y = float(place.group(1)) / units, float(place.group(2)) / units
                components.append((words[1].replace("\\", ""), words[2], x, y, place.group(3)))

# Colour the units in the order given, and every other cell grey
unit_colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0x9a6324,
                0x469990, 0x000075, 0x808000]
unit_patterns = os.environ.get("FLOW_PICTURE_UNITS", "").split()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
region_layer = layout.layer(5, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(unit_patterns))]


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


# Draw the outline, the regions, the macros and the cells
top.shapes(outline_layer).insert(box(*die))
for region in regions:
    top.shapes(region_layer).insert(box(*region))
for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if classes.get(master) == "BLOCK":
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    layer = cell_layer
    for index, pattern in enumerate(unit_patterns):
        if name.startswith(pattern):
            layer = unit_layers[index]
            break
    top.shapes(layer).insert(box(x, y, x + width, y + height))

# Add a legend of the units under the die, in rows of a fixed height in
# pixels
width = int(os.environ.get("FLOW_PICTURE_WIDTH", "600"))
pixel = (die[2] - die[0] + 4) / width
label_layer = layout.layer(4, 0)
columns = 4
step_x = (die[2] - die[0]) / columns
step_y = 18 * pixel
square = 10 * pixel
for index, pattern in enumerate(unit_patterns):
    x = die[0] + (index % columns) * step_x
    y = die[1] - (1.2 + index // columns) * step_y
    top.shapes(unit_layers[index]).insert(box(x, y, x + square, y + square))
    label = db.DText(pattern, x + square * 1.5, y + square / 2)
    label.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(label)
rows = (len(unit_patterns) + columns - 1) // columns
bottom = die[1] - (0.6 + rows) * step_y if unit_patterns else die[1]

# Show the layers in their colours on a white ground
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(square))
view.show_layout(layout, False)
view.clear_layers()


def show(layer_index, colour, fill):
    info = layout.get_info(layer_index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)


show(outline_layer, 0x000000, False)
show(label_layer, 0x000000, False)
show(macro_layer, 0xb0b0b0, True)
show(cell_layer, 0x606060, True)
for index, layer_index in enumerate(unit_layers):
    show(layer_index, unit_colours[index % len(unit_colours)], True)
show(region_layer, 0x000000, False)
view.max_hier()
view.zoom_box(box(die[0] - 2, bottom - 2, die[2] + 2, die[3] + 2))
height = int(round(width * (die[3] - bottom + 4) / (die[2] - die[0] + 4)))
view.save_image(os.environ["FLOW_PICTURE_PNG"], width, height)
print(f"picture: {os.environ['FLOW_PICTURE_PNG']}, {width} x {height} px, {len(components)} components")
