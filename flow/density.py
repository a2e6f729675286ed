import pya

BIN = 5.0
LEVELS = [0.2, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
COLOURS = [0xf7fbff, 0xc6dbef, 0x9ecae1, 0x6baed6, 0xfdae6b, 0xf16913, 0xd94801, 0x7f2704]

# REGIONS OF THE PLAN
# Fractions of the core's width and height, from the plan's table at its 200 x 126 um outline
REGIONS = {
    "datapath": (20 / 200, 36 / 126, 105 / 200, 1.0),
    "configuration": (0.0, 0.0, 45 / 200, 36 / 126),
    "control": (45 / 200, 0.0, 105 / 200, 36 / 126),
    "interpolator": (105 / 200, 42 / 126, 185 / 200, 84 / 126),
}

# The box list from flow/picture.tcl, and image and width, come from klayout -rd
cells = []
macros = []
with open(boxes) as listing:
    for line in listing:
        kind, group, *corners = line.split()
        box = [float(value) for value in corners]
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append(box)
        elif kind == "cell":
            cells.append(box)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


# DENSITY PER BIN
columns = int(die[2] // BIN) + 1
rows = int(die[3] // BIN) + 1
used = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]
for box in cells:
    column = int(((box[0] + box[2]) / 2) // BIN)
    row = int(((box[1] + box[3]) / 2) // BIN)
    used[row][column] += (box[2] - box[0]) * (box[3] - box[1])
for box in macros:
    for row in range(int(box[1] // BIN), min(rows, int(box[3] // BIN) + 1)):
        for column in range(int(box[0] // BIN), min(columns, int(box[2] // BIN) + 1)):
            square = (column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN)
            blocked[row][column] += overlap(box, square)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("density")
layers = [layout.layer(level + 1, 0) for level in range(len(COLOURS))]
macro_layer = layout.layer(20, 0)
for row in range(rows):
    for column in range(columns):
        free = BIN * BIN - blocked[row][column]
        if free < 0.25 * BIN * BIN:
            continue
        density = used[row][column] / free
        level = sum(density > limit for limit in LEVELS)
        square = pya.DBox(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN)
        top.shapes(layers[level]).insert(square)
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

# DENSITY PER REGION
print("region          cells um2   free um2  density")
for name, (x0, y0, x1, y1) in REGIONS.items():
    region = (die[0] + x0 * die[2], die[1] + y0 * die[3], die[0] + x1 * die[2], die[1] + y1 * die[3])
    area = (region[2] - region[0]) * (region[3] - region[1])
    free = area - sum(overlap(box, region) for box in macros)
    cell_area = sum(overlap(box, region) for box in cells)
    print(f"{name:14s} {cell_area:10.0f} {free:10.0f} {100 * cell_area / free:7.1f}%")
print("levels (upper bounds):", ", ".join(f"{int(100 * limit)}%" for limit in LEVELS))
print(f"Wrote {image}")
