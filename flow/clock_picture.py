# Decoupage clock tree picture

import re
import pya

# Read the cell sizes
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Read the routed DEF
text = open(routed_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("END NETS")]

layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("clock_tree")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
pads = layout.layer(3, 0)
wires = layout.layer(4, 0)
buffers = layout.layer(5, 0)
top.shapes(outline).insert(pya.Box(*die))

# Draw the macros, the pads and the clock buffers
placement = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M | re.S)
for entry in components.split(";"):
    found = placement.search(entry.strip())
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        continue
    width, height = (value * units for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(int(x) + width), int(int(y) + height))
    if master.startswith("RM_"):
        top.shapes(macros).insert(box)
    elif master.startswith("sg13g2_IOPad"):
        top.shapes(pads).insert(box)
    elif name.startswith("clkbuf") or name.endswith("_clock_buffer"):
        top.shapes(buffers).insert(box.enlarged(4 * units))

# Draw the routed clock nets
# Every segment is drawn 3 um wide so that the tree shows at the picture's scale.
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
count = 0
for entry in nets.split(";"):
    if "+ USE CLOCK" not in entry:
        continue
    count += 1
    for statement in re.split(r"\+ ROUTED|NEW", entry):
        last = None
        for x, y in point.findall(statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and (x, y) != last:
                top.shapes(wires).insert(pya.Path([pya.Point(*last), pya.Point(x, y)], 3 * units))
            last = (x, y)

# Colour the layers and save the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, colour, fill in ((outline, 0x404040, False), (pads, 0x4060a0, True), (macros, 0x6a8f6a, True), (wires, 0xd02020, True), (buffers, 0x202020, True)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(output, 1600, 400)
print(f"clock picture: {count} clock nets, wrote {output}")
