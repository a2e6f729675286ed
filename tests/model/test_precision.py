import math

import numpy as np
import pytest

from model.fit import build_field_map, fit_track, reference_config
from model.reference import POINTS, MapField, ReferenceFit, simulate_track

TRACKS = 300
OUTPUTS = ["x", "y", "tx", "ty", "qop", "chi2"]

# largest deviation of the fixed-point fit from the reference in doubles, in the
# units of each output (chi-square relative to the larger of 1 and its value)
FIXED_BOUND = {"x": 1.5e-3, "y": 4e-3, "tx": 1.2e-5, "ty": 1.2e-5, "qop": 1e-4, "chi2": 1.5e-2}
# largest effect of the Newton and Heron refinements against exact roots
REFINEMENT_BOUND = {"x": 2e-5, "y": 1e-4, "tx": 1e-6, "ty": 1e-6, "qop": 4e-5, "chi2": 1e-3}
# relative error of the refined normalization values
REFINED_BOUND = {"seed": 5e-5, "root": 5e-7, "inverse": 1e-6, "norm": 3e-4, "carried": 1e-3}


@pytest.fixture(scope="module")
def setup():
    config = reference_config()
    words = build_field_map(config)
    field = MapField(config, words)
    rng = np.random.default_rng(2024)
    tracks = [simulate_track(rng, config, words, index, field) for index in range(TRACKS)]
    return config, words, tracks


@pytest.fixture(scope="module")
def fits(setup):
    config, words, tracks = setup
    results, traces = [], []
    for track in tracks:
        trace = {}
        results.append(fit_track(config, words, track, trace))
        traces.append(trace)
    return results, traces


def deviation(name, value, expected):
    if name == "chi2":
        return abs(value - expected) / max(1.0, abs(expected))
    return abs(value - expected)


def deviations(results, tracks, reference):
    worst = dict.fromkeys(OUTPUTS, 0.0)
    for result, track in zip(results, tracks):
        expected = reference.fit(track)
        for name in OUTPUTS:
            value = result[name] / 2.0 ** POINTS[name]
            worst[name] = max(worst[name], deviation(name, value, expected[name]))
    return worst


def test_ordinary_tracks_raise_no_flag(fits):
    results, _ = fits
    assert all(result["flags"] == 0 for result in results)


def test_fixed_point_against_reference(setup, fits):
    config, words, tracks = setup
    results, _ = fits
    worst = deviations(results, tracks, ReferenceFit(config, words))
    print({name: f"{value:.3e}" for name, value in worst.items()})
    for name in OUTPUTS:
        assert worst[name] <= FIXED_BOUND[name], name


def test_refinements_against_exact_roots(setup):
    config, words, tracks = setup
    refined = ReferenceFit(config, words)
    exact = ReferenceFit(config, words, exact_roots=True)
    worst = dict.fromkeys(OUTPUTS, 0.0)
    for track in tracks:
        first, second = refined.fit(track), exact.fit(track)
        for name in OUTPUTS:
            worst[name] = max(worst[name], deviation(name, first[name], second[name]))
    print({name: f"{value:.3e}" for name, value in worst.items()})
    for name in OUTPUTS:
        assert worst[name] <= REFINEMENT_BOUND[name], name


def test_refined_normalization(setup, fits):
    _, _, tracks = setup
    _, traces = fits
    worst = dict.fromkeys(REFINED_BOUND, 0.0)

    def note(key, value):
        worst[key] = max(worst[key], abs(value))

    for track, trace in zip(tracks, traces):
        slopes = (track["tx"] / 2.0 ** 20) ** 2 + (track["ty"] / 2.0 ** 20) ** 2
        note("seed", trace["inverse_norm"][0] / 2.0 ** 22 * math.sqrt(1.0 + slopes) - 1.0)
        for step in range(len(trace["norm1"])):
            first = trace["slope_norm1"][step] / 2.0 ** 21
            note("root", trace["norm1"][step] / 2.0 ** 21 / math.sqrt(first) - 1.0)
            note("inverse", trace["inverse1"][step] / 2.0 ** 22 * math.sqrt(first) - 1.0)
            for stage in (2, 3, 4):
                ratio = trace[f"curvature{stage}"][step] / trace["curvature1"][step]
                if abs(trace["curvature1"][step]) > 1 << 12:
                    later = trace[f"slope_norm{stage}"][step] / 2.0 ** 21
                    note("norm", ratio / math.sqrt(later / first) - 1.0)
            last = trace["slope_norm4"][step] / 2.0 ** 21
            note("carried", trace["inverse_norm"][step + 1] / 2.0 ** 22 * math.sqrt(last) - 1.0)
    print({name: f"{value:.2e}" for name, value in worst.items()})
    for name in REFINED_BOUND:
        assert worst[name] <= REFINED_BOUND[name], name


def test_comparison_fails_on_a_wrong_reference(setup, fits):
    config, words, tracks = setup
    results, _ = fits
    wrong = ReferenceFit(config, words)
    original = wrong.field
    wrong.field = lambda x, y, z: 1.01 * original(x, y, z)
    worst = deviations(results[:20], tracks[:20], wrong)
    assert any(worst[name] > FIXED_BOUND[name] for name in OUTPUTS)
