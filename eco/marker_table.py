import argparse
import collections
import re
import sys


# Sorts a router's markers by rule, layer and the kind of objects that they name
def kind(sources, patch_nets, at_patch_cell):
    kinds = set()
    for source in sources:
        if source.startswith("net:"):
            name = source[4:]
            if name in patch_nets:
                kinds.add("patch")
            elif name in ("VDD", "VSS"):
                kinds.add("supply")
            elif name.startswith(("clknet", "delaynet")) or "clock" in name:
                kinds.add("clock")
            else:
                kinds.add("signal")
        elif source.startswith("inst:"):
            kinds.add("cell")
        else:
            kinds.add("other")
    if "patch" in kinds:
        place = "at a patch cell" if at_patch_cell else "on a patch wire"
        return f"{place}: patch net and " + ("+".join(sorted(kinds - {"patch"})) or "patch net")
    return "untouched: " + "+".join(sorted(kinds))


def main():
    parser = argparse.ArgumentParser(description="router markers by rule, layer and nets")
    parser.add_argument("report", help="DRC report of detailed_route -output_drc")
    parser.add_argument("patch_nets", help="nets of the patch, one a line")
    parser.add_argument("--design", help="patched database, to tell markers at patch cells (openroad -python)")
    parser.add_argument("--patch-cells", help="cells that the patch added, one a line")
    args = parser.parse_args()
    boxes = []
    if args.design:
        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, args.design)
        block = database.getChip().getBlock()
        with open(args.patch_cells) as stream:
            for name in stream.read().split():
                inst = block.findInst(name)
                if "/" not in name and inst is not None:
                    box = inst.getBBox()
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        dbu = block.getDbUnitsPerMicron()
    with open(args.patch_nets) as stream:
        patch_nets = set(stream.read().split())
    with open(args.report) as stream:
        text = stream.read()
    entries = re.findall(r"violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                         r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"FAIL: {text.count('violation type:') - len(entries)} markers not parsed")
    table = collections.Counter()
    for rule, sources, x_min, y_min, x_max, y_max, layer in entries:
        names = [source.strip().rstrip(",") for source in sources.split()]
        at_patch_cell = False
        if boxes:
            x_min, y_min, x_max, y_max = (round(float(value) * dbu) for value in (x_min, y_min, x_max, y_max))
            at_patch_cell = any(box[0] <= x_max and box[2] >= x_min and box[1] <= y_max and box[3] >= y_min
                                for box in boxes)
        table[(rule.strip(), layer, kind(names, patch_nets, at_patch_cell))] += 1
    print(f"{'Rule':<22} {'Layer':<6} {'Objects':<56} Markers")
    for (rule, layer, objects), count in sorted(table.items(), key=lambda item: (-item[1], item[0])):
        print(f"{rule:<22} {layer:<6} {objects:<56} {count}")
    print(f"{'Total':<86} {len(entries)}")


if __name__ == "__main__":
    main()
