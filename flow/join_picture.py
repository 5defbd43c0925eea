# Decoupage slotted join picture

import csv

import pya

# Find the middle north VDD pad's join
with open(joins) as handle:
    rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["pad"] == pad]
strips = [row for row in rows if row["shape"] == "strip"]
if not strips:
    raise SystemExit(f"join picture: no strips of {pad} in {joins}")
x0 = min(float(row["x0"]) for row in strips)
x1 = max(float(row["x1"]) for row in strips)
y0 = min(float(row["y0"]) for row in strips)
y1 = max(float(row["y1"]) for row in strips)

# Show TopMetal2 and its fill alone, filled solid
# The lower layers would hide the slits under the pad's own metal and the core grid.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer == 134 and properties.source_datatype in (0, 22)
    properties.dither_pattern = 0 if properties.source_datatype == 0 else 2
    view.set_layer_properties(layer, properties)
    layer.next()

# Frame the join with the ring and the pad
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
margin = 40.0
view.zoom_box(pya.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
view.save_image(output, 800, 600)
print(f"join picture: wrote {output} around {pad}, x {x0} to {x1} um, y {y0} to {y1} um")
