import math

import pytest

from model import arith, program, release
from model.fit import (FLAG_CHI2_CUT, FLAG_DIVIDER, FLAG_OUT_OF_GRID, FLAG_PARITY, FLAG_SATURATION,
                       build_field_map, fit_track, fixed, reference_config)
from model.ops import Const, Divide, Field, Hit, Mac, Param, Sqrt, Value

WORD_MAX = (1 << 23) - 1
LANES = 4
TRACK_BUDGET = 1200


@pytest.fixture(scope="module")
def config():
    return reference_config()


@pytest.fixture(scope="module")
def field_words(config):
    return build_field_map(config)


def straight_track(config, x=10.0, y=-20.0, tx=0.1, ty=-0.05, qop=0.5):
    z_reference = config["z_reference"] / 1024.0
    hits = []
    for plane in config["planes"]:
        distance = plane["z"] / 1024.0 - z_reference
        hits.append(fixed(y + ty * distance if plane["axis"] else x + tx * distance, 10))
    return {"id": 77, "x": fixed(x, 10), "y": fixed(y, 10), "tx": fixed(tx, 20),
            "ty": fixed(ty, 20), "qop": fixed(qop, 20), "hits": hits + [0] * (8 - len(hits))}


# ACCUMULATOR OVERFLOW
def test_overflow_that_returns_into_range_stays_saturated():
    big = WORD_MAX
    terms = [(big, big, False), (big, big, False), (1 << 13, 1 << 13, False),
             (big, big, True), (big, big, True)]
    assert sum((-1 if n else 1) * a * b for a, b, n in terms) == 1 << 26
    assert arith.mac(terms, 23) == (8_388_607, True)


def test_negative_overflow_saturates_low():
    big = WORD_MAX
    terms = [(big, big, True), (big, big, True), (1 << 13, 1 << 13, True),
             (big, big, False), (big, big, False)]
    assert arith.mac(terms, 23) == (-8_388_608, True)


def test_sum_inside_range_is_not_flagged():
    big = WORD_MAX
    terms = [(big, big, False), (big, big, True), (1 << 13, 1 << 13, False)]
    assert arith.mac(terms, 23) == (8, False)


# PROGRAM STRUCTURE
def operands(op):
    if isinstance(op, Mac):
        return [item for term in op.terms for item in (term.a, term.b)]
    if isinstance(op, Divide):
        return [op.a, op.b]
    if isinstance(op, Sqrt):
        return [op.a]
    return [op.x, op.y, op.z]


def test_operands_are_legal():
    for kernel in program.KERNELS.values():
        for op in kernel.ops:
            for item in operands(op):
                assert isinstance(item, (Value, Const, Param, Hit))
                if isinstance(item, Const):
                    assert item.name in program.CONSTANTS
                if isinstance(item, Param):
                    assert item.name in program.PARAM_CODES
                if isinstance(item, Value):
                    assert item.name in program.FORMATS
            if isinstance(op, Mac):
                assert 0 <= op.shift <= 47
                for term in op.terms:
                    params = {item.name for item in (term.a, term.b) if isinstance(item, Param)}
                    constants = [item for item in (term.a, term.b) if isinstance(item, Const)]
                    assert len(params) <= 1
                    assert len(constants) <= 2
            if isinstance(op, (Divide, Sqrt)):
                assert 0 <= op.scale <= 47


def test_constant_table():
    assert len(program.CONSTANTS) <= 16
    assert program.CONSTANTS["zero"] == 0
    for value in program.CONSTANTS.values():
        assert -(1 << 23) <= value <= WORD_MAX


def test_every_value_has_a_format():
    for kernel in program.KERNELS.values():
        for op in kernel.ops:
            targets = [op.dest_x, op.dest_y, op.dest_z] if isinstance(op, Field) else [op.dest]
            for name in targets:
                assert name in program.FORMATS


def test_field_operands_are_positions():
    for kernel in program.KERNELS.values():
        for op in kernel.ops:
            if isinstance(op, Field):
                for item in operands(op):
                    assert program.FORMATS.get(item.name) == 10


def term_count(kernel):
    return sum(len(op.terms) for op in kernel.ops if isinstance(op, Mac))


def test_operation_budget(config):
    counts = {name: term_count(kernel) for name, kernel in program.KERNELS.items()}
    dividers = {name: sum(isinstance(op, (Divide, Sqrt)) for op in kernel.ops)
                for name, kernel in program.KERNELS.items()}
    fields = {name: sum(isinstance(op, Field) for op in kernel.ops)
              for name, kernel in program.KERNELS.items()}
    assert dividers == {"SEED": 1, "STEP": 1, "PLANE": 1, "FINAL": 0}
    assert fields["STEP"] == 4
    steps = sum(plane["steps"] for plane in config["planes"])
    planes = len(config["planes"])
    interval = {name: max(math.ceil(counts[name] / LANES), 15 * dividers[name], 3 * fields[name])
                for name in counts}
    # lane-bound cycles of a full batch of eight, before fill and drain
    cycles = interval["SEED"] + interval["FINAL"] + steps * interval["STEP"] + planes * interval["PLANE"]
    assert cycles <= 0.85 * TRACK_BUDGET


# FUNCTIONAL MODEL
def test_reference_track_runs_clean(config, field_words):
    track = straight_track(config)
    result = fit_track(config, field_words, track)
    assert result["flags"] == 0
    assert result["id"] == 77
    for name in ("x", "y", "tx", "ty", "qop", "chi2"):
        assert -(1 << 23) <= result[name] <= WORD_MAX
    assert fit_track(config, field_words, track) == result


def test_straight_hits_fit_close_to_the_line(config, field_words):
    track = straight_track(config, qop=0.0)
    result = fit_track(config, field_words, track)
    z_last = config["planes"][-1]["z"] / 1024.0 - config["z_reference"] / 1024.0
    assert abs(result["tx"] / 2 ** 20 - 0.1) < 2e-3
    assert abs(result["x"] / 1024.0 - (10.0 + 0.1 * z_last)) < 0.5
    assert 0 <= result["chi2"] / 2 ** 14 < 50


def test_out_of_grid_flag(config, field_words):
    track = straight_track(config, x=1800.0, tx=0.3)
    assert fit_track(config, field_words, track)["flags"] & FLAG_OUT_OF_GRID


def test_parity_flag(config, field_words):
    corrupted = list(field_words)
    for index in range(len(corrupted)):
        corrupted[index] ^= 1 << 5
    result = fit_track(config, corrupted, straight_track(config))
    assert result["flags"] & FLAG_PARITY


def test_saturation_flag(config, field_words):
    track = straight_track(config)
    track["tx"] = -(1 << 23)
    track["ty"] = -(1 << 23)
    assert fit_track(config, field_words, track)["flags"] & FLAG_SATURATION


# RELEASES
def test_chi2_cut_flag(field_words):
    config = reference_config("1.3")
    track = straight_track(config)
    chi2 = fit_track(config, field_words, track)["chi2"]
    assert chi2 > 0
    cuts = [(arith.CHI2_CUT_RESET, False), (0, True), (chi2, False), (chi2 - 1, True), (-1, True),
            (-(1 << 23), True)]
    for cut, flagged in cuts:
        result = fit_track(dict(config, chi2_cut=cut), field_words, track)
        assert bool(result["flags"] & FLAG_CHI2_CUT) == flagged, cut
        assert result["flags"] & ~FLAG_CHI2_CUT == 0
    assert fit_track(config, field_words, track)["flags"] == 0


def test_frozen_release_has_no_cut(config, field_words):
    assert config["release"] == "1.2"
    track = straight_track(config)
    result = fit_track(config, field_words, track)
    assert result == fit_track(reference_config("1.3"), field_words, track)
    wild = dict(track, ty=-(1 << 23))
    assert not fit_track(config, field_words, wild)["flags"] & FLAG_CHI2_CUT
    with pytest.raises(ValueError, match="no register CHI2_CUT"):
        fit_track(dict(config, chi2_cut=0), field_words, track)


def test_capability_version_by_release(config):
    assert release.capability(config, 3) == 0x0000_0183
    assert release.capability(reference_config("1.3"), 3) == 0x0000_0283
    assert release.capability({}, 5) == 0x0000_0185
    with pytest.raises(ValueError):
        release.capability(reference_config("1.4"), 3)


def test_chi2_cut_compares_signed_words():
    assert not arith.over_cut(0x800000, 0x7FFFFF)
    assert not arith.over_cut(0x7FFFFF, 0x7FFFFF)
    assert arith.over_cut(0x7FFFFF, 0x7FFFFE)
    assert arith.over_cut(5, 0xFFFFFF)
    assert not arith.over_cut(0xFFFFFE, 0xFFFFFF)
    assert arith.over_cut(-3, -4)


def test_divider_flag_on_zero_innovation(config, field_words):
    track = straight_track(config)
    trace = {}
    fit_track(config, field_words, track, trace)
    broken = dict(config)
    broken["planes"] = [dict(plane) for plane in config["planes"]]
    broken["planes"][0]["variance"] = -trace["projected_x"][0]
    result = fit_track(broken, field_words, track)
    assert result["flags"] & FLAG_DIVIDER
