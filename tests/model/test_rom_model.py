import copy
import random

import numpy as np
import pytest

from model import arith, rom_model
from model.fit import build_field_map, fit_track, plane_entry, reference_config
from model.reference import MapField, simulate_track


@pytest.fixture(scope="module")
def rom():
    return rom_model.load_rom()


def plane_config(planes, steps, seed):
    generator = random.Random(seed)
    config = reference_config()
    config["planes"] = [
        plane_entry(500.0 + 300.0 * p, 300.0 / steps[p], steps[p], generator.randint(0, 1), 0.1)
        for p in range(planes)
    ]
    return config


def physical_tracks(config, field_words, count, seed):
    generator = np.random.default_rng(seed)
    field = MapField(config, field_words)
    return [simulate_track(generator, config, field_words, 100 + i, field) for i in range(count)]


def wild_tracks(count, seed):
    """Values over the whole word range, so saturation, grid and divider flags come up."""
    generator = random.Random(seed)
    word = (-(1 << 23), (1 << 23) - 1)
    return [
        {"id": generator.randrange(1 << 16), "x": generator.randint(*word), "y": generator.randint(*word),
         "tx": generator.randint(*word), "ty": generator.randint(*word), "qop": generator.randint(*word),
         "hits": [generator.randint(*word) for _ in range(8)]}
        for _ in range(count)
    ]


def compare(rom, config, field_words, tracks):
    results, cycles = rom_model.run_batch(rom, config, field_words, tracks)
    expected = [fit_track(config, field_words, track) for track in tracks]
    assert results == expected
    return results, cycles


def test_full_reference_batch(rom):
    config = reference_config()
    field_words = build_field_map(config)
    results, cycles = compare(rom, config, field_words, physical_tracks(config, field_words, 8, 1))
    assert all(result["flags"] == 0 for result in results)
    assert cycles / 8 <= 4800 / rom["lanes"]


@pytest.mark.parametrize("loaded, planes, steps, seed", [
    (1, 6, [2] * 6, 2),
    (3, 1, [4], 3),
    (5, 8, [1, 2, 3, 4, 4, 3, 2, 1], 4),
    (7, 3, [3, 1, 4], 5),
    (8, 4, [1, 1, 1, 1], 6),
])
def test_partial_batches_and_plane_tables(rom, loaded, planes, steps, seed):
    config = plane_config(planes, steps, seed)
    field_words = build_field_map(config)
    compare(rom, config, field_words, physical_tracks(config, field_words, loaded, seed))


def test_chi2_cut_flag_matches(rom):
    config = reference_config("1.3")
    field_words = build_field_map(config)
    tracks = physical_tracks(config, field_words, 8, 9)
    values = sorted(fit_track(config, field_words, track)["chi2"] for track in tracks)
    results, _ = compare(rom, dict(config, chi2_cut=values[3]), field_words, tracks)
    assert sum(bool(result["flags"] & rom_model.FLAG_CHI2_CUT) for result in results) == 4


def test_flags_with_wild_tracks_and_a_bad_field_word(rom):
    config = reference_config()
    field_words = build_field_map(config)
    field_words[arith.point_index(7, 7, 3)] ^= 1 << 5
    results, _ = compare(rom, config, field_words, wild_tracks(8, 7))
    flags = 0
    for result in results:
        flags |= result["flags"]
    assert flags & rom_model.FLAG_SATURATION
    assert flags & rom_model.FLAG_OUT_OF_GRID


def test_corrupted_bundle_breaks_the_match(rom):
    config = reference_config()
    field_words = build_field_map(config)
    tracks = physical_tracks(config, field_words, 4, 8)
    bad = copy.deepcopy(rom)
    base = bad["kernels"]["STEP"]["base"]
    for bundle in bad["bundles"][base:base + bad["kernels"]["STEP"]["length"]]:
        lane = next((lane for lane in bundle["lane"] if lane["last"]), None)
        if lane is not None:
            lane["shift"] += 1
            break
    results, _ = rom_model.run_batch(bad, config, field_words, tracks)
    assert results != [fit_track(config, field_words, track) for track in tracks]


def test_machine_refuses_divider_starts_too_close(rom):
    bad = copy.deepcopy(rom)
    base = bad["kernels"]["SEED"]["base"]
    for bundle in bad["bundles"][base:base + 2]:
        bundle["divider"]["start"] = 1
    machine = rom_model.RomMachine(bad, rom_model.SymbolicDomain())
    with pytest.raises(rom_model.RomError, match="divider started"):
        machine.run_kernel("SEED", 1, 1, 0)


def test_batch_size_is_checked(rom):
    with pytest.raises(rom_model.RomError):
        rom_model.run_batch(rom, reference_config(), [0] * 2048, [])
