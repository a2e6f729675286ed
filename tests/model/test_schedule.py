import copy
import re
from pathlib import Path

import pytest

from model import generate_rom, program, rom_model, schedule
from model.ops import Const, Divide, Field, Hit, Kernel, Mac, Param, Sqrt, Term, Value
from model.schedule import KernelGraph, ScheduleError

ROOT = Path(__file__).resolve().parents[2]


# SMALL PROGRAM
def product(a, b, negate=False):
    return Term(a, b, negate)


def small_program():
    one = Const("one")
    store_map = {
        "x": (0, 0, "lo"), "y": (0, 0, "hi"), "tx": (1, 0, "lo"), "ty": (1, 0, "hi"),
        "qop": (0, 1, "lo"), "z": (1, 1, "lo"), "inverse": (1, 1, "hi"), "cov": (0, 2, "hi"),
        "result_x": (0, 14, 0), "result_y": (0, 14, 1), "result_tx": (1, 14, 0),
        "result_ty": (1, 14, 1), "result_qop": (0, 15, 0), "chi2": (0, 15, 1),
    }
    constants = {"zero": 0, "one": 1 << 20, "half": 1 << 19, "three": 3 << 20}
    seed = Kernel("SEED", [
        Mac("square", [product(one, one), product(Value("tx"), Value("tx")), product(Value("ty"), Value("ty"))], 20),
        Sqrt("norm", Value("square"), 20),
        Divide("inverse", one, Value("norm"), 20),
        Mac("z", [product(Param("reference"), one)], 20),
        Mac("chi2", [product(Const("zero"), Const("zero"))], 0),
        Mac("cov", [product(one, one)], 20),
    ])
    step_ops = []
    for stage in range(2):
        position = Value("x") if stage == 0 else Value(f"x{stage}")
        step_ops += [
            Field(f"bx{stage}", f"by{stage}", f"bz{stage}", position, Value("y"), Value("z")),
            Mac(f"ax{stage}", [product(Value("ty"), Value(f"bz{stage}")), product(Value("tx"), Value(f"by{stage}"), True)], 18),
            Mac(f"ay{stage}", [product(Value("tx"), Value(f"bx{stage}")), product(Value("ty"), Value(f"bz{stage}"), True)], 18),
            Mac(f"x{stage + 1}", [product(position, one), product(Value("tx"), Param("half"))], 20),
        ]
    step_ops += [
        Mac("tx", [product(Value("tx"), one), product(Value("ax1"), Param("step")),
                   product(Value("ax0"), Param("half")), product(Value("qop"), Value("ay0"))], 20),
        Mac("ty", [product(Value("ty"), one), product(Value("ay1"), Param("step")), product(Value("qop"), Value("ax0"))], 20),
        Mac("square", [product(one, one), product(Value("tx"), Value("tx")), product(Value("ty"), Value("ty"))], 20),
        Sqrt("norm", Value("square"), 20),
        Mac("inverse", [product(Value("inverse"), Value("norm")), product(Value("inverse"), Const("three"), True)], 20),
        Mac("x", [product(Value("x2"), one), product(Value("tx"), Param("sixth")), product(Value("inverse"), Const("half"))], 20),
        Mac("y", [product(Value("y"), one), product(Value("ty"), Param("step")), product(Value("by1"), Param("sixth"))], 20),
        Mac("z", [product(Value("z"), one), product(Param("step"), one)], 20),
    ]
    plane = Kernel("PLANE", [
        Mac("measured", [product(Param("other"), Value("x")), product(Param("axis"), Value("y"))], 20),
        Mac("residual", [product(Hit(), one), product(Value("measured"), one, True)], 20),
        Mac("innovation", [product(Value("cov"), one), product(Param("variance"), one)], 20),
        Divide("gain", Value("cov"), Value("innovation"), 20),
        Mac("x", [product(Value("x"), one), product(Value("gain"), Value("residual"))], 20),
        Mac("chi2", [product(Value("chi2"), one), product(Value("residual"), Value("residual"))], 20),
        Mac("cov", [product(Value("cov"), one), product(Value("gain"), Value("cov"), True)], 20),
        Mac("z", [product(Param("z"), one)], 20),
    ])
    final = Kernel("FINAL", [Mac(f"result_{name}", [product(Value(name), one)], 20)
                             for name in ("x", "y", "tx", "ty", "qop")])

    class Program:
        KERNELS = {"SEED": seed, "STEP": Kernel("STEP", step_ops), "PLANE": plane, "FINAL": final}
        STORE_MAP = store_map
        CONSTANTS = constants

    return Program


@pytest.fixture(scope="module")
def small():
    return small_program()


@pytest.fixture(scope="module")
def small_rom(small):
    return generate_rom.build(small, 4)


def locations(prog):
    return {name: schedule.normalize_location(location) for name, location in prog.STORE_MAP.items()}


# BUNDLE LAYOUT
def test_bundle_layout_matches_package():
    text = (ROOT / "rtl" / "tfe_pkg.sv").read_text()

    def members(type_name):
        body = re.search(r"typedef struct packed \{([^{}]*)\}\s*" + type_name + ";", text).group(1)
        fields = []
        for line in body.strip().splitlines():
            match = re.match(r"\s*(?:logic|\w+_t)\s*(?:\[([\w-]+):0\])?\s*(?:\[(\d+):0\])?\s*(\w+);", line)
            fields.append((match.group(3), match.group(1), match.group(2)))
        return fields

    def widths(fields):
        return [(name, int(high) + 1 if high else 1) for name, high, _ in fields]

    assert widths(members("lane_field_t")) == list(schedule.LANE_FIELDS)
    assert widths(members("divider_field_t")) == list(schedule.DIVIDER_FIELDS)
    assert widths(members("interpolator_field_t")) == list(schedule.INTERPOLATOR_FIELDS)
    assert widths(members("rf_write_field_t")) == list(schedule.RF_WRITE_FIELDS)
    assert widths(members("store_read_field_t")) == list(schedule.STORE_READ_FIELDS)
    assert widths(members("store_write_field_t")) == list(schedule.STORE_WRITE_FIELDS)
    order = [name for name, _, _ in members("bundle_t")]
    assert order == ["lane", "divider", "interpolator", "read_address", "rf_write", "store_read",
                     "store_write", "k0", "k1", "param"]


def test_pack_puts_lane_zero_below_lane_one():
    bundle = schedule.empty_bundle(4)
    bundle["lane"][0]["stage"] = 5
    bundle["param"] = 6
    bits = schedule.pack_bundle(bundle, 4)
    base = schedule.bundle_width(4) - 4 * 21
    assert bits & 7 == 6
    assert (bits >> base) & 7 == 5


# PROGRAM ANALYSIS
def test_value_read_before_assignment_is_refused(small):
    kernel = Kernel("STEP", [Mac("a", [Term(Value("nowhere"), Const("one"))], 20)])
    with pytest.raises(ScheduleError, match="before it is assigned"):
        KernelGraph(kernel, small.STORE_MAP, small.CONSTANTS)


def test_unknown_constant_and_parameter_are_refused(small):
    with pytest.raises(ScheduleError, match="unknown constant"):
        KernelGraph(Kernel("STEP", [Mac("a", [Term(Const("pi"), Const("one"))], 0)]), small.STORE_MAP, small.CONSTANTS)
    with pytest.raises(ScheduleError, match="unknown plane parameter"):
        KernelGraph(Kernel("STEP", [Mac("a", [Term(Param("angle"), Const("one"))], 0)]), small.STORE_MAP, small.CONSTANTS)


def test_constant_table_starts_with_zero(small):
    assert schedule.constant_table(small.CONSTANTS)[0] == "zero"
    with pytest.raises(ScheduleError):
        schedule.constant_table({"one": 1})
    with pytest.raises(ScheduleError):
        schedule.constant_table({"zero": 0, **{f"c{i}": i for i in range(16)}})


def test_liveness_keeps_state_and_results(small):
    live = schedule.store_liveness(small.KERNELS, small.STORE_MAP)
    assert (0, 0, 0) in live["STEP"]
    assert (0, 2, 1) in live["SEED"]
    assert live["FINAL"] == schedule.UNLOAD_READS
    # the carried inverse is read by the next step, the seed's square root is not kept
    assert (1, 1, 1) in live["STEP"]


# SCHEDULES
@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_small_program_schedules_and_checks(small, lanes):
    schedules, rom = generate_rom.build(small, lanes)
    generate_rom.check(small, schedules, rom)
    for name, kernel_schedule in schedules.items():
        assert kernel_schedule.ii >= schedule.minimum_ii(kernel_schedule.graph, lanes)
        assert 1 <= kernel_schedule.stages <= schedule.MAX_STAGES
        assert len(kernel_schedule.bundles) == kernel_schedule.ii
    assert sum(entry["length"] for entry in rom["kernels"].values()) == len(rom["bundles"])


def test_divider_starts_keep_clear_of_kernel_ends(small_rom):
    schedules, _ = small_rom
    for kernel_schedule in schedules.values():
        for slot, bundle in enumerate(kernel_schedule.bundles):
            if bundle["divider"]["start"]:
                assert schedule.DIVIDER_HEAD <= slot <= kernel_schedule.ii - schedule.DIVIDER_TAIL


def corrupted(rom, kernel, change):
    rom = copy.deepcopy(rom)
    base = rom["kernels"][kernel]["base"]
    for offset in range(rom["kernels"][kernel]["length"]):
        if change(rom["bundles"][base + offset]):
            return rom
    raise AssertionError("nothing to corrupt")


def move_store_write(bundle):
    for port in bundle["store_write"]:
        if port["enable_lo"] or port["enable_hi"]:
            port["word"] ^= 1
            return True
    return False


def drop_register_write(bundle):
    for port in bundle["rf_write"]:
        if port["enable"]:
            port["enable"] = 0
            return True
    return False


def late_stage(bundle):
    for lane in bundle["lane"]:
        if lane["op"] and lane["last"]:
            lane["stage"] += 1
            return True
    return False


@pytest.mark.parametrize("change", [move_store_write, drop_register_write, late_stage])
def test_symbolic_check_fails_on_a_corrupted_bundle(small, small_rom, change):
    schedules, rom = small_rom
    live = schedules["STEP"].graph.live_out
    rom_model.check_kernel(rom, small.KERNELS["STEP"], locations(small), small.CONSTANTS, 8, 2, live)
    bad = corrupted(rom, "STEP", change)
    with pytest.raises(rom_model.RomError):
        rom_model.check_kernel(bad, small.KERNELS["STEP"], locations(small), small.CONSTANTS, 8, 2, live)


def test_store_read_and_write_of_one_address_is_refused(small_rom):
    _, rom = small_rom
    rom = copy.deepcopy(rom)
    bundle = rom["bundles"][rom["kernels"]["FINAL"]["base"]]
    bundle["store_read"][0].update(enable=1, stage=0, plane_word=0, word=3)
    bundle["store_write"][0].update(enable_lo=1, source_lo=0, stage=0, word=3)
    machine = rom_model.RomMachine(rom, rom_model.SymbolicDomain())
    with pytest.raises(rom_model.RomError, match="read and write"):
        machine.run_kernel("FINAL", 1, 1, 0)


def test_boundary_check_catches_close_divider_starts(small_rom):
    schedules, _ = small_rom
    schedules = dict(schedules)
    first = copy.copy(schedules["PLANE"])
    first.bundles = copy.deepcopy(first.bundles)
    for bundle in first.bundles:
        bundle["divider"]["start"] = 0
    first.bundles[-1]["divider"]["start"] = 1
    schedules["PLANE"] = first
    step = copy.copy(schedules["STEP"])
    step.bundles = copy.deepcopy(step.bundles)
    step.bundles[0]["divider"]["start"] = 1
    schedules["STEP"] = step
    with pytest.raises(ScheduleError, match="divider starts"):
        generate_rom.check_boundaries(schedules)


# EMITTED ROM
@pytest.fixture(scope="module")
def emitted():
    return rom_model.load_rom()


def test_emitted_rom_is_for_the_package_lanes(emitted):
    assert emitted["lanes"] == generate_rom.package_lanes()
    assert emitted["bundle_bits"] == schedule.bundle_width(emitted["lanes"])


def test_emitted_rom_runs_the_current_program(emitted):
    live = schedule.store_liveness(program.KERNELS, program.STORE_MAP)
    for name in generate_rom.KERNEL_ORDER:
        repeats = 2 if name == "STEP" else 1
        rom_model.check_kernel(emitted, program.KERNELS[name], locations(program), program.CONSTANTS, 8, repeats, live[name])
        rom_model.check_kernel(emitted, program.KERNELS[name], locations(program), program.CONSTANTS, 1, repeats, live[name])


def test_emitted_verilog_matches_json(emitted):
    lanes = emitted["lanes"]
    text = (ROOT / "rtl" / "kernel_rom.sv").read_text()
    assert text.splitlines()[0].startswith("// Kernel bundle ROM generated by model/generate_rom.py")
    entries = {int(a): int(b, 16) for a, b in re.findall(r"8'd(\d+): bundle = \d+'h([0-9a-f]+);", text)}
    for address, bundle in enumerate(emitted["bundles"]):
        assert entries.get(address, 0) == schedule.pack_bundle(bundle, lanes)
    assert len(entries) <= len(emitted["bundles"])
    table = (ROOT / "rtl" / "kernel_table_pkg.sv").read_text()
    for key, field_name, bits in (("base", "KERNEL_BASE", 8), ("length", "KERNEL_LENGTH", 8), ("stages", "KERNEL_STAGES", 4)):
        values = re.search(field_name + r" = \{(.*?)\};", table).group(1)
        numbers = [int(v) for v in re.findall(rf"{bits}'d(\d+)", values)][::-1]
        assert numbers == [emitted["kernels"][name][key] for name in generate_rom.KERNEL_ORDER]
    constants = [int(v, 16) for v in re.findall(r"24'h([0-9a-f]{6})", table)][::-1]
    assert constants == [value & 0xFFFFFF for value in emitted["constants"]]


def test_reference_track_budget_at_package_lanes(emitted):
    lanes = emitted["lanes"]
    _, cycles = rom_model.run_batch(
        emitted,
        {"planes": [dict(z=0, step=0, half=0, sixth=0, variance=1, steps=2, axis=0)] * 6,
         "z_reference": 0, "origin": [0, 0, 0], "shifts": [18, 18, 19]},
        [0] * 2048,
        [dict(id=i, x=0, y=0, tx=0, ty=0, qop=0, hits=[0] * 8) for i in range(8)],
    )
    assert cycles / 8 <= generate_rom.TRACK_BUDGET / lanes
