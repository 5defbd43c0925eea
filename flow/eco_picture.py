# Decoupage ECO picture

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

# Read the new cells
# The ECO lists each cell that it added, with its place in microns.
new_cells = {}
for line in open(eco_cells):
    if line.startswith("#"):
        continue
    name, master, x, y = line.split()
    new_cells[name] = master

# Read the routed DEF
text = open(routed_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("eco")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
pads = layout.layer(3, 0)
config_cells = layout.layer(4, 0)
lane_cells = layout.layer(5, 0)
registers = layout.layer(6, 0)
top.shapes(outline).insert(pya.Box(*die))

# Draw the macros, the pads and the new cells
# Each new cell is drawn 12 um larger on every side so that it shows at the picture's scale.
placement = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M | re.S)
drawn = 0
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
    plain = name.replace("\\", "")
    if master.startswith("RM_"):
        top.shapes(macros).insert(box)
    elif master.startswith("sg13g2_IOPad"):
        top.shapes(pads).insert(box)
    elif plain in new_cells:
        drawn += 1
        if master.startswith("sg13g2_sdf"):
            layer = registers
        elif plain.startswith("eco_lane") or plain.startswith("eco_row") or ".u_lanes." in plain:
            layer = lane_cells
        else:
            layer = config_cells
        top.shapes(layer).insert(box.enlarged(12 * units))
if drawn != len(new_cells):
    raise SystemExit(f"eco picture: found {drawn} of the {len(new_cells)} new cells in {routed_def}")

# Colour the layers and save the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, colour, fill in ((outline, 0x404040, False), (pads, 0x4060a0, True), (macros, 0x6a8f6a, True),
                            (config_cells, 0x2050d0, True), (lane_cells, 0xd02020, True), (registers, 0x101010, True)):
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
print(f"eco picture: {drawn} new cells, wrote {output}")
