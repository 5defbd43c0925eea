# Decoupage gated clock tree picture

import re
import sys
import pya

GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"gated clock picture: {message}")
    sys.exit(1)


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section in {routed_def}")
    return int(lines[start].split()[1]), lines[start + 1:end]


def statements(lines, name):
    entry = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] not in ("+", "(", "NEW") if entry else words[0] != "-":
            fail(f"unparsed line in {name}: {line.strip()}")
        entry.extend(words)
        if words[-1] == ";":
            yield entry[:-1]
            entry = []
    if entry:
        fail(f"unfinished entry in {name}: {' '.join(entry[:4])}")


def connect(words):
    name = words[1]
    end = words.index("+") if "+" in words else len(words)
    connections = words[2:end]
    groups = range(0, len(connections), 4)
    if len(connections) % 4 or any(connections[index] != "(" or connections[index + 3] != ")" for index in groups):
        fail(f"unparsed connections of net {name}")
    members[name] = [(connections[index + 1], connections[index + 2]) for index in groups]
    for member in members[name]:
        pin_net.setdefault(member, name)
    return name, end


# Read the cell sizes and via names
sizes = {}
vias = set()
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            vias.add(words[1])
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Read the routed DEF
lines = open(routed_def).read().splitlines()
header = "\n".join(lines[:400])
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
if not units or not die:
    fail(f"no units or die area in {routed_def}")
units = float(units.group(1))
die = [int(value) for value in die.groups()]

# Add the DEF's own vias
vias.update(words[1] for words in statements(section(lines, "VIAS")[1], "VIAS"))

# Place the components
masters = {}
places = {}
count, body = section(lines, "COMPONENTS")
for words in statements(body, "COMPONENTS"):
    name, master = words[1], words[2]
    masters[name] = master
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                fail(f"unparsed placement of {name}")
            places[name] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
if len(masters) != count:
    fail(f"read {len(masters)} of {count} components")
gates = sorted(name for name, master in masters.items() if GATE.match(master))
if not gates:
    fail(f"no clock gates in {routed_def}")
print(f"gated clock picture: {len(masters)} components, {len(gates)} clock gates")

# Connect the nets
members = {}
wiring = {}
pin_net = {}
count, body = section(lines, "NETS")
for words in statements(body, "NETS"):
    name, end = connect(words)
    for option in " ".join(words[end:]).split("+ ")[1:]:
        keyword, *values = option.split()
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring[name] = " ".join(values)
        elif keyword in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT") and len(values) != 1:
            fail(f"unparsed option of net {name}: + {option}")
if len(members) != count:
    fail(f"read {len(members)} of {count} nets")

# Connect the special nets
# The pads' inputs, CLK_CORE among them, are special nets because the bond pads join them.
count, body = section(lines, "SPECIALNETS")
for words in statements(body, "SPECIALNETS"):
    connect(words)


def output_pin(cell):
    master = masters.get(cell, "")
    if BUFFER.match(master):
        return "Y" if "_inv_" in master else "X"
    if master == "sg13g2_IOPadIn":
        return "p2c"
    return None


def driver_input(net):
    for cell, pin in members[net]:
        if pin == output_pin(cell):
            source = "A" if pin in ("X", "Y") else "pad"
            if (cell, source) not in pin_net:
                fail(f"pin {source} of {cell} is on no net")
            return pin_net[(cell, source)]
    return None


# Trace the nets below the gates
below = set()
for gate in gates:
    if (gate, "GCLK") not in pin_net or (gate, "CLK") not in pin_net:
        fail(f"clock gate {gate} has an unconnected clock pin")
    pending = [pin_net[(gate, "GCLK")]]
    while pending:
        net = pending.pop()
        if net in below:
            continue
        below.add(net)
        for cell, pin in members[net]:
            if pin == "A" and BUFFER.match(masters.get(cell, "")):
                pending.append(pin_net[(cell, output_pin(cell))])

# Trace each gate back to its clock root
# Keep the nets above a gate whose root is not CLK_CORE apart, because the pixel clock mux feeds the receive FIFO's gates.
core = set()
other = set()
roots = {}
for gate in gates:
    path = [pin_net[(gate, "CLK")]]
    while True:
        source = driver_input(path[-1])
        if source is None or source in path:
            break
        path.append(source)
    root = path[-1]
    roots.setdefault(root, []).append(gate)
    (core if ("PIN", "CLK_CORE") in members[root] else other).update(path)
if not core:
    fail("no clock gate is fed from CLK_CORE")
for root, fed in sorted(roots.items()):
    print(f"gated clock picture: {len(fed)} gates under net {root}, which joins {' '.join(' '.join(member) for member in members[root][:3])}")
print(f"gated clock picture: {len(core)} nets from CLK_CORE, {len(other)} from other roots, {len(below)} below the gates")

layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("gated_clock_tree")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
pads = layout.layer(3, 0)
core_wires = layout.layer(4, 0)
other_wires = layout.layer(5, 0)
gated_wires = layout.layer(6, 0)
gate_boxes = layout.layer(7, 0)
top.shapes(outline).insert(pya.Box(*die))


def footprint(name):
    x, y, orientation = places[name]
    width, height = (value * units for value in sizes[masters[name]])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, int(x + width), int(y + height))


# Draw the macros, the pads and the gates
# Every gate is drawn 8 um larger on each side so that it shows at the picture's scale.
for name, master in masters.items():
    if master.startswith("RM_") or master.startswith("sg13g2_IOPad") or name in gates:
        if name not in places or master not in sizes:
            fail(f"no placement or size for {name} ({master})")
for name, master in masters.items():
    if master.startswith("RM_"):
        top.shapes(macros).insert(footprint(name))
    elif master.startswith("sg13g2_IOPad"):
        top.shapes(pads).insert(footprint(name))
for gate in gates:
    top.shapes(gate_boxes).insert(footprint(gate).enlarged(8 * units))


def draw(net, layer):
    for statement in wiring.get(net, "").split(" NEW "):
        tokens = statement.split()
        index = 2 if tokens[1:2] == ["TAPER"] else 3 if tokens[1:2] in (["TAPERRULE"], ["STYLE"]) else 1
        last = None
        via = False
        try:
            while index < len(tokens):
                token = tokens[index]
                if token in ("(", "VIRTUAL"):
                    start = index + (token == "VIRTUAL")
                    close = tokens.index(")", start)
                    values = tokens[start + 1:close]
                    if tokens[start] != "(" or len(values) not in (2, 3):
                        raise ValueError(" ".join(tokens[index:close + 1]))
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if token == "(" and last is not None and (x, y) != last:
                        top.shapes(layer).insert(pya.Path([pya.Point(*last), pya.Point(x, y)], 3 * units))
                    last = (x, y)
                    via = True
                    index = close + 1
                elif token == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise ValueError(" ".join(tokens[index:index + 7]))
                    index += 7
                elif token == "MASK":
                    index += 2
                elif via and token in vias:
                    via = False
                    index += 1 + (index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS)
                else:
                    raise ValueError(token)
        except (ValueError, IndexError) as error:
            fail(f"unparsed wiring of net {net} near '{error}'")


# Draw the clock nets
# Every segment is drawn 3 um wide, about one pixel, so that the tree shows at the picture's scale.
for net in sorted(below):
    draw(net, gated_wires)
for net in sorted(other):
    draw(net, other_wires)
for net in sorted(core):
    draw(net, core_wires)

# Colour the layers and save the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = (
    (outline, 0x404040, False),
    (pads, 0x808080, True),
    (macros, 0xb4b4b4, True),
    (gated_wires, 0x2050d0, True),
    (other_wires, 0xe08000, True),
    (core_wires, 0xd02020, True),
    (gate_boxes, 0x000000, True),
)
for layer, colour, fill in styles:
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
view.save_image(output, 2000, 480)
print(f"gated clock picture: wrote {output}")
