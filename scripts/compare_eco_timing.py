import argparse
import pathlib
import re
import sys

CHECKS = [("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup")]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
POINT = re.compile(r"\s[\^v]\s+(\S+)\s+\(")


def read_eco(path):
    paths = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"FAIL: {path}:{number}: unparsed line: {line}")
        corner, check, slack, start, end = fields
        paths.setdefault((corner, check), []).append((float(slack), start, end))
    return paths


def read_signoff(path):
    # The end pin is the last point before the data arrival time
    paths = []
    start = end = point = None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            end = point = None
        elif line.endswith("data arrival time") and end is None:
            end = point
        else:
            match = POINT.search(line)
            if match:
                point = match.group(1)
            match = SLACK.match(line)
            if match:
                if start is None or end is None:
                    sys.exit(f"FAIL: {path}: a slack without its start and end pin")
                paths.append((float(match.group(1)) * 1000.0, start, end))
                start = end = point = None
    if not paths:
        sys.exit(f"FAIL: {path}: no path read")
    return sorted(paths)


def worst_by_endpoint(paths):
    found = {}
    for slack, _, end in paths:
        found[end] = min(slack, found.get(end, slack))
    return found


def main():
    parser = argparse.ArgumentParser(description="The ECO's worst paths beside sign-off's, in func mode")
    parser.add_argument("--eco", default="build/backend/eco_paths.tsv")
    parser.add_argument("--signoff", default="build/signoff/tfe", help="sign-off run folder")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    eco = read_eco(args.eco)
    worst_difference = 0.0
    for corner, check in CHECKS:
        report = pathlib.Path(args.signoff) / "timing" / "func" / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"FAIL: missing {report}")
        if (corner, check) not in eco:
            sys.exit(f"FAIL: {args.eco} has no {check} paths at {corner}")
        signoff = read_signoff(report)
        eco_paths = sorted(eco[(corner, check)])
        eco_ends = worst_by_endpoint(eco_paths)
        signoff_ends = worst_by_endpoint(signoff)

        # SIDE BY SIDE
        print(f"\n{check} at {corner} (ps): ECO's worst {args.count} | sign-off's worst {args.count} of its report")
        print(f"{'ECO':>8} {'sign-off':>8}  {'endpoint':60s} | {'sign-off':>8} {'ECO':>8}  endpoint")
        for row in range(args.count):
            left = right = ""
            if row < len(eco_paths):
                slack, _, end = eco_paths[row]
                other = signoff_ends.get(end)
                left = f"{slack:8.2f} {other if other is None else round(other, 2)!s:>8}  {end[-60:]:60s}"
                if other is not None:
                    worst_difference = max(worst_difference, abs(other - slack))
            if row < len(signoff):
                slack, _, end = signoff[row]
                other = eco_ends.get(end)
                right = f"{slack:8.2f} {other if other is None else round(other, 2)!s:>8}  {end}"
                if other is not None:
                    worst_difference = max(worst_difference, abs(other - slack))
            print(f"{left:79s} | {right}")
    print(f"\nLargest difference on an endpoint that both list: {worst_difference:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
