import pya

COLOURS = {
    "die": 0xffffff,
    "macro": 0x5a5a5a,
    "pin": 0x000000,
    "u_field_interpolator": 0x1f77b4,
    "gen_lane": 0xd62728,
    "u_register_file": 0xff7f0e,
    "u_operand_network": 0xe7ba52,
    "u_divide_sqrt": 0x9467bd,
    "u_sequencer": 0x2ca02c,
    "u_config_registers": 0x17becf,
    "u_axi_slave": 0x8c564b,
    "u_config_crossing": 0x8c564b,
    "u_track_input": 0xe377c2,
    "u_result_output": 0xbcbd22,
    "u_context_store": 0x7f7f7f,
    "other": 0xc7c7c7,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tfe")
layers = {}
for number, group in enumerate(COLOURS):
    layers[group] = layout.layer(number + 1, 0, group)

# The list from flow/picture.tcl, and image and width, come from klayout -rd
with open(boxes) as listing:
    for line in listing:
        kind, group, *corners = line.split()
        key = kind if kind in ("die", "macro", "pin") else (group if group in COLOURS else "other")
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[key]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (group, colour) in enumerate(COLOURS.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = colour
    node.frame_color = 0x000000 if group in ("die", "macro") else colour
    node.dither_pattern = 1 if group == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

width = int(width)
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"Wrote {image} ({width} x {height})")
