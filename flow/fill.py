# Decoupage poly, Activ and Metal2 fill

import pya

layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
micron = round(1 / layout.dbu)

# Find the room inside the seal ring and clear of every cell
# Fill never lies over a cell, so that the cells' own layouts stay as the kit drew them. The margin keeps it 2.5 um from each cell outline, over the 1.1 um that poly fill needs from Activ, poly and NWell.
seal_edge = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = seal_edge.holes().sized(-3 * micron)
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        continue
    cells.insert(instance.bbox())
cells.merge()
room = inside - cells.sized(2 * micron)
print(f"fill: {room.area() / micron ** 2:.0f} um2 of room outside the cells")


def fill(name, layer, width, height, pitch_x, pitch_y, region):
    """Fill a region with boxes of one layer on a regular pitch."""
    cell = layout.create_cell(name)
    margin_x = (pitch_x - width) / 2
    margin_y = (pitch_y - height) / 2
    cell.shapes(layout.layer(layer, 22)).insert(
        pya.DBox(margin_x, margin_y, margin_x + width, margin_y + height))
    footprint = pya.DBox(0, 0, pitch_x, pitch_y).to_itype(layout.dbu)
    top.fill_region(region, cell.cell_index(), footprint, None)
    area = pya.Region(top.begin_shapes_rec(layout.layer(layer, 22))).area() / micron ** 2
    print(f"fill: {area:.0f} um2 of fill on layer {layer} with boxes of {width} x {height} um")
    return cell


# Fill the room with poly over Activ
# The global poly density of the cells and pads is 12.3%, under the kit's 15%, and the bond pad band brings Activ under its 35%. Poly boxes of 5.0 x 2.0 um, 0.8 um apart, stay inside the filler's width and space rules and fit the narrow room best. Each covers an Activ box with the 0.18 um end cap that poly fill needs over Activ fill.
poly_fill = fill("GatPoly_room_fill", 5, 5.0, 2.0, 5.8, 2.8, room)
poly_fill.shapes(layout.layer(1, 22)).insert(pya.DBox(0.4 + 0.18, 0.4 + 0.18, 0.4 + 5.0 - 0.18, 0.4 + 2.0 - 0.18))
area = pya.Region(top.begin_shapes_rec(layout.layer(1, 22))).area() / micron ** 2
print(f"fill: {area:.0f} um2 of Activ fill under the poly boxes")

# Fill the room with Metal2 where no wire runs
# The kit's metal fill leaves Metal2 under its 35% global density. Squares of 4.58 um, 0.42 um apart and at least 0.42 um from any Metal2, fill the room first, and the kit's fill covers the rest of the die afterwards. Metal2 fill needs only 1 um from a transistor, so its room comes to 1 um from the cell outlines.
metal2 = pya.Region(top.begin_shapes_rec(layout.layer(10, 0)))
metal2 += pya.Region(top.begin_shapes_rec(layout.layer(10, 2)))
metal2_room = inside - cells.sized(1 * micron) - metal2.sized(int(0.42 * micron))
fill("Metal2_room_fill", 10, 4.58, 4.58, 5.0, 5.0, metal2_room)

layout.write(output_gds)
print(f"fill: wrote {output_gds}")
