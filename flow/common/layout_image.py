# ============================================================================
# layout_image.py : placement picture, cells coloured by unit
# ============================================================================

import pya

palette = {
    "u_input": 0x17becf, "u_aligner": 0xd62728, "u_detector": 0xe377c2,
    "u_descrambler": 0x8c564b, "u_write": 0x1f77b4, "u_storage": 0x2ca02c,
    "u_read": 0xff7f0e, "u_control": 0x9467bd,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}

with open(boxes_file) as stream:
    for line in stream:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Outline and pins in black, unnamed logic grey, flops by unit
for kind, layer in sorted(layers.items()):
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    props.name = kind
    if kind in ("die", "pin"):
        color, pattern = 0x000000, 0 if kind == "pin" else 1
    elif kind == "other":
        color, pattern = 0xc0c0c0, 0
    else:
        color, pattern = palette.get(kind, 0x404040), 0
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
