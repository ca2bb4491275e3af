import re

import pya

# Variables from the command line: def_file, lefs, prefix, out
SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.S | re.M)
MACRO_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

sizes = {}
for path in lefs.split():
    for match in SIZE.finditer(open(path).read()):
        found = MACRO_SIZE.search(match.group(2))
        if found:
            sizes[match.group(1)] = (float(found.group(1)), float(found.group(2)))

text = open(def_file).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA\s+(.*?);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("spares")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)

points = [pya.Point(die[index], die[index + 1]) for index in range(0, len(die), 2)]
if len(points) == 2:
    top.shapes(outline_layer).insert(pya.Box(points[0], points[1]))
else:
    top.shapes(outline_layer).insert(pya.Polygon(points))

# Spares are drawn 2 um larger on every side, so that a cluster shows at
# the scale of the die.
margin = 2 * dbu
spares = 0
for name, master, rest in COMPONENT.findall(components):
    placed = PLACED.search(rest)
    if not placed or master not in sizes:
        continue
    x, y = int(placed.group(1)), int(placed.group(2))
    width, height = sizes[master]
    if placed.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * dbu), y + round(height * dbu))
    if name.startswith(prefix):
        top.shapes(spare_layer).insert(box.enlarged(margin, margin))
        spares += 1
    elif master.startswith(("fakeram", "fdt_")):
        top.shapes(macro_layer).insert(box)
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        top.shapes(cell_layer).insert(box)
if spares == 0:
    raise RuntimeError("no cell named %s* in %s" % (prefix, def_file))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "spares"
for layer, colour, fill in ((cell_layer, 0xb0b0b0, True), (macro_layer, 0x4060a0, True),
                            (spare_layer, 0xe01010, True), (outline_layer, 0x000000, False)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 740)
print("picture: %d spare cells drawn in %s" % (spares, out))
