import pya

# A map of 5 um bins in eight shades from white to dark brown, with the macros in grey over it, saved as a PNG.
# flow/density.py and flow/route_demand.py draw with it; klayout runs them from the repository's root.
COLOURS = [0xf7fbff, 0xc6dbef, 0x9ecae1, 0x6baed6, 0xfdae6b, 0xf16913, 0xd94801, 0x7f2704]


def save_bin_map(bins, bin_size, macros, die, image, width):
    """bins: (column, row, level) with level 0 to 7; macros: boxes in um; die: its box in um"""
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bins")
    layers = [layout.layer(level + 1, 0) for level in range(len(COLOURS))]
    macro_layer = layout.layer(20, 0)
    for column, row, level in bins:
        top.shapes(layers[level]).insert(
            pya.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))
    for box in macros:
        top.shapes(macro_layer).insert(pya.DBox(*box))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for level, colour in enumerate(COLOURS):
        node = pya.LayerPropertiesNode()
        node.source = f"{level + 1}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = pya.LayerPropertiesNode()
    node.source = "20/0@1"
    node.fill_color = 0x5a5a5a
    node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = int(width)
    view.save_image(image, width, int(width * die[3] / die[2]))
