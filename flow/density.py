import sys

sys.path.insert(0, "flow")
from bin_map import save_bin_map  # noqa: E402

BIN = 5.0
LEVELS = [0.2, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]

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

bins = []
for row in range(rows):
    for column in range(columns):
        free = BIN * BIN - blocked[row][column]
        if free < 0.25 * BIN * BIN:
            continue
        density = used[row][column] / free
        bins.append((column, row, sum(density > limit for limit in LEVELS)))
save_bin_map(bins, BIN, macros, die, image, width)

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
