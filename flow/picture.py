# Decoupage layout picture

import pya

# Load the GDS with the kit's colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Hide the top metals and the metal fill
# The supply straps on the top metals and the fill would cover the macros, the logic band and the signal routing.
hidden = {126, 134}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden or properties.source_datatype == 22:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, 1600, 340)
print(f"picture: wrote {output}")
