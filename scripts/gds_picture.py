# Picture of a streamed bank: klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd png=FILE.png
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()

# Signal metals M3 to M7, lower layers first so that the upper ones are drawn over them. The M1 and M2 rails
# and the M8 and M9 straps would cover the whole strip, so they are left out.
colours = {30: "#3cb371", 40: "#e0a030", 50: "#d45a4a", 60: "#9a5ad4", 70: "#2ab0b0"}
view.clear_layers()
for layer, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer, index + 1)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

# Macro outlines from the cell boundary layer
outline = pya.LayerPropertiesNode()
outline.source = "235/0@%d" % (index + 1)
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 340)
