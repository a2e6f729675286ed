#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

BUILD = pathlib.Path("build/core/unit")

# (II, stages) per kernel: SEED, STEP, PLANE, FINAL
TEST_KERNELS = [(3, 2), (5, 3), (2, 1), (5, 7)]
KERNEL_SPACING = 11


def package_lanes():
    text = pathlib.Path("rtl/tfe_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text).group(1))


# The sequencer bench runs this test program in place of the generated kernel ROM.
def write_test_program(directory):
    bases = [KERNEL_SPACING * k for k in range(len(TEST_KERNELS))]
    package = [
        "// Kernel table of the sequencer test program.",
        "package kernel_table_pkg;",
        "",
        "  localparam int ROM_LANES = %d;" % package_lanes(),
        "",
        "  localparam logic [3:0][7:0] KERNEL_BASE = {%s};"
        % ", ".join("8'd%d" % base for base in reversed(bases)),
        "  localparam logic [3:0][7:0] KERNEL_LENGTH = {%s};"
        % ", ".join("8'd%d" % ii for ii, _ in reversed(TEST_KERNELS)),
        "  localparam logic [3:0][3:0] KERNEL_STAGES = {%s};"
        % ", ".join("4'd%d" % stages for _, stages in reversed(TEST_KERNELS)),
        "  localparam logic [15:0][23:0] CONSTANT_TABLE = {%s};"
        % ", ".join("24'd%d" % (1000 + k) for k in reversed(range(16))),
        "",
        "endpackage",
        "",
    ]
    (directory / "kernel_table_pkg.sv").write_text("\n".join(package))

    rom = [
        "// Kernel ROM of the sequencer test program.",
        "module kernel_rom",
        "  import tfe_pkg::*;",
        "(",
        "  input  logic [7:0] address,",
        "  output bundle_t bundle",
        ");",
        "",
        "  always_comb begin",
        "    bundle = '0;",
        "    case (address)",
    ]
    for base, (ii, stages) in zip(bases, TEST_KERNELS):
        for b in range(ii):
            address = base + b
            rom += [
                "      8'd%d: begin" % address,
                "        bundle.lane[0].op = LANE_FIRST;",
                "        bundle.lane[0].shift = 6'd%d;" % address,
                "        bundle.lane[0].stage = 3'd%d;" % (b % stages),
                "        bundle.store_write[0].enable_lo = 1'b1;",
                "        bundle.store_write[0].stage = 3'd%d;" % (b % stages),
                "        bundle.store_write[0].word = 4'd%d;" % (9 + b),
                "        bundle.param = 3'd%d;" % (address % 8),
            ]
            if b == 0:
                rom += [
                    "        bundle.store_read[1].enable = 1'b1;",
                    "        bundle.store_read[1].plane_word = 1'b1;",
                    "        bundle.store_read[1].stage = 3'd%d;" % (stages - 1),
                ]
            rom.append("      end")
    rom += [
        "      default: begin",
        "      end",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (directory / "kernel_rom.sv").write_text("\n".join(rom))


def run_bench(name, sources, directory):
    build = directory / name
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
        "--top-module", name, "--Mdir", str(build), "-o", name,
    ] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("%s: build failed" % name)
        return False
    result = subprocess.run([str(build / name)], capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
    for line in lines:
        if "FAIL" in line or "issued" in line:
            print(line)
    passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
    if not passed and lines:
        print("last line: %s" % lines[-1])
    print("%s: %s" % (name, "PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Build and run the sequencer bench with Verilator.")
    parser.add_argument("--sequencer", default="rtl/sequencer.sv", help="sequencer source under test")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    write_test_program(BUILD)
    sources = [
        pathlib.Path("rtl/tfe_pkg.sv"),
        BUILD / "kernel_table_pkg.sv",
        BUILD / "kernel_rom.sv",
        pathlib.Path(arguments.sequencer),
        pathlib.Path("tests/unit/sequencer_tb.sv"),
    ]
    passed = run_bench("sequencer_tb", sources, BUILD)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
