# Layout picture of the routed block

import pya

# Routing layers drawn, bottom first, with their GDS numbers and colours
routing = [
    ("Metal2", 10, 0xd80000),
    ("Metal3", 30, 0x3c9a1c),
    ("Metal4", 50, 0xc0a800),
    ("Metal5", 67, 0x3060d0),
]

# Copy the top cell's wires and the macro outlines into a small layout of their own
# Drawn from the GDS itself, some 160,000 cell outlines would cover the wires.
source = pya.Layout()
source.read(gds_file)
top = source.top_cell()
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
for index, (name, number, colour) in enumerate(routing):
    target = picture.layer(index + 1, 0)
    found = source.find_layer(number, 0)
    if found is not None:
        cell.shapes(target).insert(top.shapes(found))
macro_layer = picture.layer(100, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        cell.shapes(macro_layer).insert(instance.bbox())
cell.shapes(picture.layer(101, 0)).insert(top.bbox())

# Draw each layer in its colour
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = [("101/0", 0xffffff, 0x000000)]
styles += [("%d/0" % (index + 1), colour, colour) for index, (name, number, colour) in enumerate(routing)]
styles += [("100/0", 0x9db8d9, 0x3c5a80)]
for layer, fill, frame in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_file, 900, 600)
print("wrote", image_file)
