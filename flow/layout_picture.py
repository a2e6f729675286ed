import pya

# LAYERS
# Device layers, the M1 rails and the M8 and M9 straps hide the routing, so the picture shows M2 to M7 in
# colours of their own, and the die outline
colours = {
    (20, 0): 0x2f5fd0,
    (30, 0): 0x2a9d3a,
    (40, 0): 0xe08a00,
    (50, 0): 0xc8323c,
    (60, 0): 0x8a3fc0,
    (70, 0): 0x1a9aa0,
    (235, 0): 0x000000,
}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in colours
    if key in colours:
        properties.fill_color = 0xff000000 | colours[key]
        properties.frame_color = 0xff000000 | colours[key]
        # The outline is drawn hollow, the metals solid
        properties.dither_pattern = 1 if key == (235, 0) else 0
        properties.width = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 1200, 760)
