# ============================================================================
# gds_image.py : layout picture of a routed block's wiring
# ============================================================================

import pya

# GDS layer, colour
metals = [(20, 0x6baed6), (30, 0x74c476), (40, 0xfb6a4a), (50, 0xfdae6b),
          (60, 0x9e9ac8)]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for layer, colour in metals:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

# Top-level wiring only, with each cell drawn as its outline
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
