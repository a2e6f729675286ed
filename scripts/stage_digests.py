import argparse
import hashlib
import pathlib
import sys

# STAGE OUTPUTS
# In build order. The sign-off extraction before the ECO is listed because the ECO reads it.
STAGES = [
    ("synthesis", ["flow/synth.v"]),
    ("floorplan", ["flow/floorplan.odb"]),
    ("power_grid", ["flow/power_grid.odb"]),
    ("scan", ["flow/scan.odb"]),
    ("placement", ["flow/placed.odb", "flow/bitslice_sites.tsv"]),
    ("stitch", ["backend/stitched.odb", "backend/scan_chains.tsv"]),
    ("clock_tree", ["backend/clock_tree_built.odb"]),
    ("clock_repair", ["backend/clock_tree.odb"]),
    ("global_route", ["backend/global_route_repaired.odb"]),
    ("trunk_route", ["backend/global_route.odb"]),
    ("route", ["backend/route.odb"]),
    ("finish", ["backend/final.odb", "backend/final.def", "backend/final.v", "backend/final.gds"]),
    ("pre_eco_extraction", ["signoff/pre_eco/parasitics/SS.spef", "signoff/pre_eco/parasitics/FF.spef"]),
    ("eco_access", ["backend/eco_access.odb", "backend/eco_access_table.txt"]),
    ("eco", ["backend/eco.odb"]),
    ("eco_finish", ["backend/eco_final.odb", "backend/eco_final.def", "backend/eco_final.v",
                    "backend/eco_final.gds"]),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        if path.suffix == ".spef":
            # The extractor writes its run time into the header
            for line in stream:
                if not line.startswith(b"*DATE "):
                    sha.update(line)
        else:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def read_table(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or len(fields[2]) != 64:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        rows.append(tuple(fields))
    return rows


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of every stage's output, in build order")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--compare", help="table of another build; the first stage that differs is named")
    args = parser.parse_args()

    # DIGESTS
    build = pathlib.Path(args.build)
    rows = []
    missing = []
    for stage, files in STAGES:
        for name in files:
            path = build / name
            if not path.is_file():
                missing.append(name)
                continue
            rows.append((stage, name, digest(path)))
    table = "".join(f"{stage:20s} {name:40s} {value}\n" for stage, name, value in rows)
    print(table, end="")
    if args.out:
        pathlib.Path(args.out).write_text(table)
    if missing:
        print(f"FAIL: missing stage outputs: {', '.join(missing)}")
        return 1

    # COMPARISON
    if args.compare:
        other = {(stage, name): value for stage, name, value in read_table(args.compare)}
        for stage, name, value in rows:
            if (stage, name) not in other:
                print(f"FAIL: {name} is not in {args.compare}")
                return 1
            if other[(stage, name)] != value:
                print(f"FAIL: first difference at stage {stage}: {name}")
                return 1
        print(f"PASS: all {len(rows)} stage outputs equal {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
