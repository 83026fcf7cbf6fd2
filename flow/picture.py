# Layout picture from the placed shapes

import pya

# Colours by kind, drawn in this order
styles = [
    ("core", 0xf4f4f4, 0xa0a0a0),
    ("blockage", 0xffe0e0, 0xd08080),
    ("macro", 0x9db8d9, 0x3c5a80),
    ("other", 0xb0b0b0, 0xb0b0b0),
    ("lanes", 0xe6550d, 0xe6550d),
    ("buffers", 0xfd8d3c, 0xfd8d3c),
    ("deskew", 0x31a354, 0x31a354),
    ("correction", 0x756bb1, 0x756bb1),
    ("estimator", 0x3182bd, 0x3182bd),
    ("timing", 0xd62728, 0xd62728),
    ("ring", 0x8c6d31, 0x8c6d31),
    ("output", 0xe7ba52, 0xe7ba52),
    ("spares", 0x000000, 0x000000),
    ("pin", 0x000000, 0x000000),
    ("die", 0xffffff, 0x000000),
]

units = ["lanes", "buffers", "deskew", "correction", "estimator", "timing", "ring", "output"]

# Read the shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("daisy_rxfe")
layers = {}
for index, (kind, fill, frame) in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0)
sums = {}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers.get(kind, layers["other"])).insert(box)
        total = sums.setdefault(kind, [0, 0.0, 0.0])
        total[0] += 1
        total[1] += box.center().x
        total[2] += box.center().y
print("read", sum(top.shapes(layer).size() for layer in layers.values()), "shapes")

# Label each unit at the centre of its cells
labels = layout.layer(100, 0)
for unit in units:
    if unit in sums:
        count, x, y = sums[unit]
        top.shapes(labels).insert(pya.DText(unit, x / count, y / count))

# Draw each kind in its colour
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (kind, fill, frame) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.transparent = kind == "die"
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
text = pya.LayerPropertiesNode()
text.source = "100/0"
text.frame_color = 0x000000
view.insert_layer(view.end_layers(), text)
view.set_config("default-text-size", "40")
view.zoom_fit()
view.save_image(image_file, 1200, 800)
print("wrote", image_file)
