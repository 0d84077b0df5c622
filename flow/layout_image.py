# Layout picture

# Draw the shapes that flow/layout_image.tcl listed into a small PNG: macros
# grey, pass-through stages green, cookie unit red, key store blue, table
# pipeline orange, other cells light grey, pins black.
import os
import pya

colours = {
    "die": 0xffffff, "macro": 0x808080, "pass": 0x20a020, "cookie": 0xd03030,
    "key": 0x3050d0, "table": 0xe09020, "other": 0xc8c8c8, "pin": 0x000000,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("glassfish_ft")
layers = {}
for number, group in enumerate(colours):
    layers[group] = layout.layer(number + 1, 0)
with open(os.environ["LAYOUT_SHAPES"]) as shapes:
    for line in shapes:
        group, x1, y1, x2, y2 = line.split()
        top.shapes(layers[group]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "glassfish_ft"
view.clear_layers()
for number, group in enumerate(colours):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (number + 1)
    properties.fill_color = colours[group]
    properties.frame_color = 0x000000 if group in ("die", "macro", "pin") else colours[group]
    properties.dither_pattern = 0
    properties.width = 1 if group in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 620, 520)
print("Wrote " + os.environ["LAYOUT_PNG"])
