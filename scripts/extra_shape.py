# Copy of a GDS with one more shape

import pya

# Add a 2 um square at the middle of the top cell
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
number, datatype = (int(value) for value in layer.split("/"))
index = layout.layer(number, datatype)
middle = top.bbox().center()
size = int(round(1.0 / layout.dbu))
top.shapes(index).insert(pya.Box(middle.x - size, middle.y - size, middle.x + size, middle.y + size))
layout.write(output)
print(f"extra shape: added a 2 um square on {layer} at ({middle.x * layout.dbu:.3f}, {middle.y * layout.dbu:.3f}) in {output}")
