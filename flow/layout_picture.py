import glob
import os
import re

import pya

# COLOURS
# Standard cells take the colour of the unit that their instance name begins with. Clock, repair and port
# buffers fall under "other", physical-only cells are left out.
UNITS = {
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
    "other": 0xd0d0d0,
}
MACRO_COLOUR = 0x404040
# A functional patch's cells, named by a pattern that -rd mark gives, are drawn on top and enlarged
MARK_COLOUR = 0xff00ff
MARK_MARGIN = 0.6
STRAP_COLOURS = {"M8": 0x000000, "M9": 0x1a3a8a}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
WIDTH = 800

# The finishing stage passes gds, layers and picture with klayout -rd. The DEF beside the GDS gives the
# instance names and the straps, and the platform's LEFs give the cell sizes.
design_def = os.path.splitext(gds)[0] + ".def"
lef_dir = os.path.join(os.path.dirname(os.path.dirname(layers)), "lef")

# CELL SIZES
sizes = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    master = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))

# INSTANCES AND STRAPS
marking = re.compile(mark) if "mark" in globals() and mark else None
marked = []
units = {}
macros = []
straps = {layer: [] for layer in STRAP_COLOURS}
die = None
scale = 1000.0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
stripe = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
section = None
with open(design_def) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(*numbers[:4])
        elif line.startswith(("COMPONENTS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
            # NETS is most of the file and carries nothing drawn here
            if line.startswith("END SPECIALNETS"):
                break
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or PHYSICAL_ONLY.match(match.group(2)):
                continue
            name, master, x, y, orientation = match.groups()
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.DBox(float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height)
            if master.startswith("fake"):
                macros.append(box)
            elif marking and marking.match(name):
                marked.append(box.enlarged(MARK_MARGIN, MARK_MARGIN))
            else:
                prefix = re.match(r"[a-z_]*", name).group(0)
                units.setdefault(prefix if prefix in UNITS else "other", []).append(box)
        elif section == "SPECIALNETS":
            match = stripe.search(line)
            if not match:
                continue
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / scale / 2
            x0, y0, x1, y1 = (float(value) / scale for value in (x0, y0, x1, y1))
            if x0 == x1:
                straps[layer].append(pya.DBox(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                straps[layer].append(pya.DBox(min(x0, x1), y0 - half, max(x0, x1), y0 + half))
if die is None or not macros or not all(straps.values()):
    raise RuntimeError(f"{design_def}: die area, macros or M8 and M9 straps missing")

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")
groups = [("die", 0xffffff, "outline", [die])]
groups += [(unit, colour, "solid", units.get(unit, [])) for unit, colour in UNITS.items()]
groups += [("macro", MACRO_COLOUR, "solid", macros)]
groups += [(layer, colour, "outline", straps[layer]) for layer, colour in STRAP_COLOURS.items()]
if marking:
    groups += [("patch", MARK_COLOUR, "solid", marked)]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (group, colour, style, boxes) in enumerate(groups):
    layer = layout.layer(number + 1, 0, group)
    for box in boxes:
        top.shapes(layer).insert(box)
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = 0xff000000 | colour
    node.frame_color = 0xff000000 | (0x000000 if group in ("die", "macro") else colour)
    # Pattern 1 is hollow, 0 is solid
    node.dither_pattern = 1 if style == "outline" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die)

height = int(WIDTH * die.height() / die.width())
view.save_image(picture, WIDTH, height)
print(f"Wrote {picture} ({WIDTH} x {height}): {sum(len(boxes) for boxes in units.values())} cells, "
      f"{len(macros)} macros, {len(straps['M8'])} M8 and {len(straps['M9'])} M9 straps, {len(marked)} marked")
if marking and not marked:
    raise RuntimeError(f"no instance matches the mark {mark}")
