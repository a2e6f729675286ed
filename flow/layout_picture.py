import pya

# LAYERS
# Device layers, the M1 rails and the M8 and M9 straps hide the routing, so the picture shows M2 to M7 and the
# die outline
shown = {(235, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 1200, 760)
