import sys

sys.path.insert(0, "flow")
from bin_map import save_bin_map  # noqa: E402

# Routing demand of the global route on M2 to M4, where pin access and local wires compete: in each 5 um bin,
# the guides' wire length on a layer over the length of its tracks there (bin size / pitch tracks of bin size).
# Power straps, pins and the router's layer adjustments are not taken off the tracks, so a figure is a share of
# the raw tracks, below the router's own usage of its reduced capacity.
BIN = 5.0
LAYERS = ["M2", "M3", "M4"]
LEVELS = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7]

pitch = {}
direction = {}
macros = []
guide_boxes = []
with open(guides) as listing:
    for line in listing:
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[2:]]
        elif words[0] == "layer":
            direction[words[1]] = words[2]
            pitch[words[1]] = float(words[3])
        elif words[0] == "macro":
            macros.append([float(value) for value in words[2:]])
        elif words[0] == "guide" and words[1] in LAYERS:
            guide_boxes.append((words[1], [float(value) for value in words[2:]]))

columns = int(die[2] // BIN) + 1
rows = int(die[3] // BIN) + 1
length = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}
for layer, box in guide_boxes:
    # One wire along the guide's long side, through every bin that it crosses
    along_x = direction[layer] == "HORIZONTAL"
    start, end = (box[0], box[2]) if along_x else (box[1], box[3])
    middle = (box[1] + box[3]) / 2 if along_x else (box[0] + box[2]) / 2
    across = int(middle // BIN)
    index = int(start // BIN)
    while index * BIN < end:
        piece = min(end, (index + 1) * BIN) - max(start, index * BIN)
        row, column = (across, index) if along_x else (index, across)
        if 0 <= row < rows and 0 <= column < columns and piece > 0:
            length[layer][row][column] += piece
        index += 1

capacity = {layer: (BIN / pitch[layer]) * BIN for layer in LAYERS}
share = [[max(length[layer][row][column] / capacity[layer] for layer in LAYERS) for column in range(columns)]
         for row in range(rows)]

save_bin_map([(column, row, sum(share[row][column] > limit for limit in LEVELS))
              for row in range(rows) for column in range(columns)], BIN, macros, die, image, width)

# THE FULLEST BINS
for layer in LAYERS:
    cells = sorted(((length[layer][row][column] / capacity[layer], column * BIN, row * BIN)
                    for row in range(rows) for column in range(columns)), reverse=True)
    mean = sum(value for value, _, _ in cells) / len(cells)
    top_bins = ", ".join(f"{100 * value:.0f}% at ({x:.0f}, {y:.0f})" for value, x, y in cells[:5])
    print(f"{layer}: mean {100 * mean:.1f}% of raw tracks; fullest 5 um bins {top_bins}")
print("levels (upper bounds):", ", ".join(f"{int(100 * limit)}%" for limit in LEVELS))
print(f"Wrote {image}")
