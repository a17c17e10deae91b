# ------------------------------------------------------------------
# layout_png.py : layout picture of a stage
# ------------------------------------------------------------------

import os

import pya

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0x637939]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("stage")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]


centres = {}
macros = set()
with open(os.environ["BOXES_FILE"]) as boxes:
    for line in boxes:
        kind, name, x1, y1, x2, y2 = line.split()
        key = name if kind == "cell" else kind
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind == "pin":
            box = box.enlarged(2.0, 2.0)
        top.shapes(layer(key)).insert(box)
        if kind == "macro":
            macros.add(name)
        if kind in ("cell", "macro"):
            total = centres.setdefault(name, [0.0, 0.0, 0])
            total[0] += box.center().x
            total[1] += box.center().y
            total[2] += 1

# Each macro and each group of more than 50 cells is named at its centre
for name, (x, y, count) in centres.items():
    if count <= 50 and name not in macros:
        continue
    top.shapes(layer("label")).insert(pya.DText(name, x / count, y / count))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
groups = sorted(key for key in layers if key not in ("die", "macro", "pin", "label"))
for key, index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(index).layer}/0"
    props.name = key
    if key == "die":
        props.frame_color = 0x000000
        props.fill_color = 0xffffff
        props.dither_pattern = 1
    elif key == "macro":
        props.frame_color = 0x806000
        props.fill_color = 0xe8d890
        props.dither_pattern = 0
    elif key == "label":
        props.frame_color = 0x000000
        props.fill_color = 0x000000
    elif key == "pin":
        props.frame_color = 0xc00000
        props.fill_color = 0xc00000
        props.dither_pattern = 0
    else:
        colour = colours[groups.index(key) % len(colours)]
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "14")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_fit()

# The picture takes the die's proportions, 1600 pixels on its long side
box = top.dbbox()
scale = 1600 / max(box.width(), box.height())
view.save_image(os.environ["PNG_FILE"], int(box.width() * scale), int(box.height() * scale))
