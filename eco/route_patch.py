import argparse
import subprocess
import sys

# route_held.py exits with this status when markers on routed nets remain
MARKERS_LEFT = 3


# PASSES
# a: the patch nets beside held wires. b and c: the patch cells at the markers of the passes before move to free
# tracks. d: the untouched nets that c's markers name are routed again as well, and listed. Each pass starts a
# scratch session of its own.
def main():
    parser = argparse.ArgumentParser(description="routes the patch in up to three passes")
    parser.add_argument("--backend", required=True, help="folder with the patched database and its lists")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    backend = args.backend
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "eco/route_held.py",
               f"{backend}/patched.def", f"{backend}/patch_nets.txt", f"{backend}/patch_cells.txt",
               "--patched", f"{backend}/patched.odb", "--out", f"{backend}/spliced.odb",
               "--threads", str(args.threads)]
    markers = {name: f"{backend}/route_{name}/patch_drc.rpt" for name in "abc"}
    passes = [
        ("a", ["--end-iteration", "6"]),
        ("b", ["--end-iteration", "20", "--move", markers["a"]]),
        ("c", ["--end-iteration", "20", "--move", markers["a"], "--move", markers["b"]]),
        ("d", ["--end-iteration", "20", "--move", markers["a"], "--move", markers["b"], "--release", markers["c"]]),
    ]
    for name, options in passes:
        work = f"{backend}/route_{name}"
        subprocess.run(["rm", "-rf", work], check=True)
        subprocess.run(["mkdir", "-p", work], check=True)
        with open(f"{work}/route.log", "w") as log:
            result = subprocess.run(command + ["--work", work] + options, stdout=log, stderr=subprocess.STDOUT)
        with open(f"{work}/route.log") as log:
            summary = [line.rstrip() for line in log if line.startswith(
                ("Held nets", "Patch cells", "Moved", "No better", "u_", "eco_", "Released", "Corner", "Markers", "Nets spliced", "FAIL"))]
        print(f"Pass {name}:", *summary, sep="\n    ", flush=True)
        if result.returncode == 0:
            with open(f"{backend}/route_pass.txt", "w") as stream:
                stream.write(f"{name}\n")
            return
        if result.returncode != MARKERS_LEFT:
            sys.exit(f"FAIL: pass {name} stopped with status {result.returncode}, see {work}/route.log")
    sys.exit("FAIL: markers on routed nets after pass d")


if __name__ == "__main__":
    main()
