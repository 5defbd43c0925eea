# Decoupage bond pad

import sys

import pya

# Size and layers
# Layer numbers are those of the SG13G2 Layout Rules (section 2, Layer Table). The pad is 10 um shallower than the 70 um band
# outside each pad cell, so that its opening keeps the recommended 25 um from the seal ring (Pad.dR) while it still abuts the cell.
width = 70.0
depth = 60.0
if cell_name != f"bondpad_{width:g}x{depth:g}":
    sys.exit(f"bond pad: cell {cell_name} does not name a {width:g} x {depth:g} um pad")

metals = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
passivation = (9, 0)
recognition = (41, 0)

# Via rules
# Each via layer gets a square array: cut size, pitch and its margin to the pad edge (Vn.a and Vn.b1, TV1.a and TV1.b,
# TV2.a and TV2.b, with metal enclosure and Pad.gR inside the margin).
vias = [
    ("Via2", (29, 0), 0.19, 1.0, 1.0),
    ("Via3", (49, 0), 0.19, 1.0, 1.0),
    ("Via4", (66, 0), 0.19, 1.0, 1.0),
    ("TopVia1", (125, 0), 0.42, 2.0, 1.0),
]
top_via = ("TopVia2", (133, 0), 0.90, 2.5, 1.5)

# Place the opening and the recognition box
# The cell's top edge abuts the pad cell. Pas.c asks for 2.1 um of TopMetal2 around the opening, and 3 um leaves a frame for
# TopVia2, which must not lie under the opening (Pad.kR) and needs 1.4 um of TopMetal1 around it (Pad.gR). The recognition
# box stops 5 um short of the top edge, so that the plate and the pad cell's 3 um pin leave the pad at full width for 8 um
# (Pad.fR, 7 um). The opening keeps 7 um from the top edge, because some pad cells have Activ 6 um inside their outer edge
# (Pad.d1R, 11.2 um).
opening_margin = 3.0
inner_margin = 7.0
lead = 5.0

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(cell_name)


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


# Draw the plates and the recognition layer
for name, (layer, datatype) in metals.items():
    cell.shapes(layout.layer(layer, datatype)).insert(box(0, 0, width, depth))
cell.shapes(layout.layer(*recognition)).insert(box(0, 0, width, depth - lead))

# Open the passivation
opening = box(opening_margin, opening_margin, width - opening_margin, depth - inner_margin)
cell.shapes(layout.layer(*passivation)).insert(opening)


# Fill a band with cuts on a grid, centred in it
def cut_grid(x0, y0, x1, y1, size, pitch):
    columns = int((x1 - x0 - size) / pitch + 1e-6) + 1
    rows = int((y1 - y0 - size) / pitch + 1e-6) + 1
    left = x0 + (x1 - x0 - size - (columns - 1) * pitch) / 2
    bottom = y0 + (y1 - y0 - size - (rows - 1) * pitch) / 2
    return [(round(left + column * pitch, 3), round(bottom + row * pitch, 3)) for column in range(columns) for row in range(rows)]


def snap(value):
    return round(value / 0.005) * 0.005


# Stack the lower vias over the whole plate
counts = {}
for name, (layer, datatype), size, pitch, margin in vias:
    shapes = cell.shapes(layout.layer(layer, datatype))
    for x, y in cut_grid(margin, margin, width - margin, depth - margin, size, pitch):
        shapes.insert(box(snap(x), snap(y), snap(x) + size, snap(y) + size))
    counts[name] = shapes.size()

# Ring the opening with TopVia2 on three sides
# The cuts stay inside the recognition box by the 1.4 um of Pad.gR, so none lies in the band toward the pad cell.
name, (layer, datatype), size, pitch, margin = top_via
low, high = margin, margin + size
top = depth - lead - margin
ring = cut_grid(low, low, width - low, high, size, pitch)
ring += cut_grid(low, low + pitch, high, top, size, pitch)
ring += cut_grid(width - high, low + pitch, width - low, top, size, pitch)
shapes = cell.shapes(layout.layer(layer, datatype))
for x, y in ring:
    cut = box(snap(x), snap(y), snap(x) + size, snap(y) + size)
    if cut.overlaps(opening.enlarged(0.3, 0.3)):
        sys.exit(f"bond pad: a TopVia2 cut at {cut} lies under the opening")
    shapes.insert(cut)
counts[name] = shapes.size()
if not counts[name]:
    sys.exit("bond pad: no room for TopVia2 beside the opening")

# Label the pin
# LVS finds the macro's port by a label on a TopMetal2 pin shape of the cell itself.
cell.shapes(layout.layer(134, 2)).insert(box(0, 0, width, depth))
cell.shapes(layout.layer(134, 25)).insert(pya.DText("pad", pya.DTrans(width / 2, depth / 2)))

layout.write(gds)
print(f"bond pad: wrote {gds}, {width:g} x {depth:g} um, opening {opening.width():g} x {opening.height():g} um, cuts "
      + ", ".join(f"{name} {count}" for name, count in counts.items()))

# Write the abstract
# The pin is left without a direction, so that it reads as an input as the earlier bond pad's did, which the sign-off
# structure check's list of unread inputs assumes. Every plate is both pin and obstruction.
lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
         f"MACRO {cell_name}", "  CLASS COVER ;", "  ORIGIN 0 0 ;", f"  FOREIGN {cell_name} 0 0 ;",
         f"  SIZE {width:.3f} BY {depth:.3f} ;", "  SYMMETRY X Y R90 ;", "  PIN pad", "    USE SIGNAL ;", "    PORT"]
for name in metals:
    lines += [f"      LAYER {name} ;", f"        RECT 0.000 0.000 {width:.3f} {depth:.3f} ;"]
lines += ["    END", "  END pad", "  OBS"]
for name in ["Metal1", *metals]:
    lines += [f"    LAYER {name} ;", f"      RECT 0.000 0.000 {width:.3f} {depth:.3f} ;"]
lines += ["  END", f"END {cell_name}", "", "END LIBRARY", ""]
with open(lef, "w") as handle:
    handle.write("\n".join(lines))
print(f"bond pad: wrote {lef}")

# Write the timing view
# The pad carries no timing arc and no load of its own here, because the constraints already count the bond pad in
# each port's load. Its one pin is an input, as in the abstract.
liberty = f"""library ({cell_name}) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;
  cell ({cell_name}) {{
    area : {width * depth:.1f};
    dont_touch : true;
    dont_use : true;
    pin (pad) {{
      direction : input;
      capacitance : 0.0;
    }}
  }}
}}
"""
with open(lib, "w") as handle:
    handle.write(liberty)
print(f"bond pad: wrote {lib}")
