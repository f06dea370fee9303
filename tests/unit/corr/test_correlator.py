import math
from fractions import Fraction

import numpy as np
import pytest

import bench

FULL = 32767

# cycles of one lag's rank; the last pass's lags are ranked after it ends,
# and the search ends END_STEPS cycles after the compare of the last lane
RANK_STEPS = 7
END_STEPS = 10


def planted(seed, k, lag, noise=24, invert=False):
    """White full-scale reference, ORX samples taken from it at the lag."""
    rng = np.random.default_rng(seed)
    x = rng.integers(-32768, 32768, bench.REF_SAMPLES)
    index = k * np.arange(bench.OBS_SAMPLES) + lag
    source = np.where(index < bench.REF_SAMPLES, x[np.minimum(index, bench.REF_SAMPLES - 1)], 0)
    y = np.round(source / 16.0) + rng.normal(0, noise, bench.OBS_SAMPLES)
    if invert:
        y = -y
    return x, np.clip(y, -2048, 2047).astype(np.int64)


def directed(seed, values, tie=None, k=9, scale=1):
    """With y[0] = 2047 and every other ORX sample zero, C(d) = 2047 * x[d].
    For a tie (a, b), lag b gets the reference samples of lag a times scale
    over the rest of the window, so that E(b) = scale^2 * E(a) exactly."""
    rng = np.random.default_rng(seed)
    x = rng.integers(-400, 401, bench.REF_SAMPLES)
    for lag, value in values.items():
        x[lag] = value
    if tie is not None:
        first, second = tie
        steps = k * np.arange(1, bench.WINDOW)
        x[second + steps] = scale * x[first + steps]
    y = np.zeros(bench.OBS_SAMPLES, dtype=np.int64)
    y[0] = 2047
    return x, y


def last_carry():
    """C(d) = x[62K+d] + x[63K+d] with x = -1 almost everywhere, so that the
    low half of every lane carries on the last sample of its pass."""
    x = np.full(bench.REF_SAMPLES, -1, dtype=np.int64)
    x[62 * 9 + 500] = -20000
    x[63 * 9 + 500] = -20000
    y = np.zeros(bench.OBS_SAMPLES, dtype=np.int64)
    y[62] = 1
    y[63] = 1
    return x, y


def stale_pass():
    """Large reference samples below 500 and small ones above, with only
    y[63] nonzero: a pass that finished on crossbar data of another request
    would show a correlation far above the true maximum."""
    rng = np.random.default_rng(21)
    x = rng.integers(-1000, 1001, bench.REF_SAMPLES)
    x[:500] = 30000
    y = np.zeros(bench.OBS_SAMPLES, dtype=np.int64)
    y[63] = 2047
    return x, y


def envelope(k, lag):
    """A carrier at a quarter of the DAC rate under a rising envelope. The
    ORX samples follow the true lag, but |C| is larger two lags on, and lags
    an even number of samples apart score alike."""
    n = np.arange(bench.REF_SAMPLES)
    x = np.minimum(32767, 1000 + 20 * n) * np.array([1, 0, -1, 0])[n % 4]
    index = k * np.arange(bench.OBS_SAMPLES) + lag
    y = np.where(index < bench.REF_SAMPLES, x[np.minimum(index, bench.REF_SAMPLES - 1)], 0) >> 4
    return x, y.astype(np.int64)


def near_tie(seed, amplitude, first=400, second=600, k=9):
    """Lag second has C and E each one above lag first, which has
    C = E = S. The exact rank prefers the second lag, but lg gives both the
    same score, so the first lag keeps its place."""
    rng = np.random.default_rng(seed)
    v = rng.integers(-amplitude, amplitude + 1, bench.WINDOW)
    v[0] = 0
    x = np.zeros(bench.REF_SAMPLES, dtype=np.int64)
    steps = k * np.arange(bench.WINDOW)
    x[first + steps] = v
    x[second + steps] = v
    x[second] = 1
    y = np.zeros(bench.OBS_SAMPLES, dtype=np.int64)
    y[:bench.WINDOW] = v
    y[0] = 1
    return x, y


def near_tie_sized(bits, even, seed=30):
    """A near tie whose S has the given bit length and parity."""
    amplitude = int(np.sqrt(3 * 2.0 ** (bits - 0.5) / (bench.WINDOW - 1)))
    for offset in range(1000):
        x, y = near_tie(seed + offset, amplitude)
        total = int((y[1:bench.WINDOW] ** 2).sum())
        if total.bit_length() == bits and (total % 2 == 0) == even:
            return x, y
    raise AssertionError("no near tie of that size")


def four_squares(total):
    """Up to four integers whose squares add up to total."""
    for a in range(math.isqrt(total), -1, -1):
        rest_a = total - a * a
        for b in range(min(a, math.isqrt(rest_a)), -1, -1):
            rest_b = rest_a - b * b
            for c in range(min(b, math.isqrt(rest_b)), -1, -1):
                d = math.isqrt(rest_b - c * c)
                if d <= c and c * c + d * d == rest_b:
                    return [value for value in (a, b, c, d) if value]
    raise AssertionError(f"no four squares for {total}")


def full_scale_squares(total):
    """Samples of at most full scale whose squares add up to total."""
    values = []
    while total > FULL * FULL:
        values.append(FULL)
        total -= FULL * FULL
    return values + four_squares(total)


def sparse(entries, k=9, scale=1):
    """Lags with chosen C and E. Only ORX sample 0 is nonzero (scale), so
    C(d) = scale * x[d] and Y = scale^2. Each entry lag: (v, e) puts v at
    x[lag] and brings E(lag) to e with samples at the end of its window,
    beyond lag 1023, where they meet no other lag with a nonzero C."""
    x = np.zeros(bench.REF_SAMPLES, dtype=np.int64)
    for lag, (value, energy) in entries.items():
        x[lag] = value
        for slot, extra in enumerate(full_scale_squares(energy - value * value)):
            place = lag + k * (bench.WINDOW - 1 - slot)
            assert place >= bench.LAGS and x[place] == 0
            x[place] = extra
    y = np.zeros(bench.OBS_SAMPLES, dtype=np.int64)
    y[0] = scale
    _, c, e = bench.correlate(x, y, k)
    for lag, (value, energy) in entries.items():
        assert (c[lag], e[lag]) == (scale * value, energy), f"lag {lag} does not have the planned C and E"
    assert sum(1 for value in c if value) == len(entries), "a window sample gave another lag a correlation"
    assert -FULL - 1 <= x.min() and x.max() <= FULL
    return x, y


def energy_at(target):
    """The smallest E whose lg is exactly target units."""
    low, high = 1, 1 << 37
    while low < high:
        middle = (low + high) // 2
        if bench.table_log(middle) < target:
            low = middle + 1
        else:
            high = middle
    assert bench.table_log(low) == target, f"no E with lg {target}"
    return low


def rival_at(winner, other, value, energy, offset, scale=1):
    """The winner (value, energy) and a rival of the same C whose score is
    offset units above the limit of four times the winner's shortfall:
    offset 0 fails the update, offset -1 passes it."""
    score = 2 * bench.table_log(scale * value) - bench.table_log(energy)
    shortfall = bench.table_log(scale * scale) - score
    limit = score - 4 * max(shortfall, 64)
    rival_energy = energy_at(2 * bench.table_log(scale * value) - limit - offset)
    return sparse({winner: (value, energy), other: (value, rival_energy)}, scale=scale)


def weak_at(lag, value, offset):
    """A single lag whose shortfall is one unit plus offset."""
    return sparse({lag: (value, energy_at(2 * bench.table_log(value) + bench.LOG_UNIT + offset))})


def constant(x_value, y_value):
    return (np.full(bench.REF_SAMPLES, x_value, dtype=np.int64),
            np.full(bench.OBS_SAMPLES, y_value, dtype=np.int64))


def random_full(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-32768, 32768, bench.REF_SAMPLES), rng.integers(-2048, 2048, bench.OBS_SAMPLES)


# name: (capture, K, expected lag or None, plusargs)
CASES = {
    "planted_f1": (planted(1, 9, 437), 9, 437, []),
    "planted_f2": (planted(2, 7, 812), 7, 812, ["+f2"]),
    "planted_inverted": (planted(3, 9, 250, invert=True), 9, 250, []),
    "lag_0": (planted(4, 9, 0), 9, 0, []),
    "lag_1": (planted(5, 7, 1), 7, 1, ["+f2"]),
    "lag_1016": (planted(6, 9, 1016), 9, 1016, []),
    "lag_1022": (planted(7, 7, 1022), 7, 1022, ["+f2"]),
    "lag_1023": (planted(8, 9, 1023), 9, 1023, []),
    "tie_across_passes": (directed(10, {300: 1000, 700: -1000}, (300, 700)), 9, 300, []),
    "tie_same_pass": (directed(11, {300: -1000, 301: 1000}, (300, 301)), 9, 300, []),
    "tie_pass_boundary": (directed(12, {303: 1000, 304: -1000}, (303, 304)), 9, 303, []),
    "tie_first_and_last": (directed(13, {0: -32768, 1023: -32768}, (0, 1023)), 9, 0, []),
    "tie_scaled": (directed(22, {300: 1000, 701: 2000}, (300, 701), scale=2), 9, 300, []),
    "tie_f2": (directed(23, {500: -1500, 502: 1500}, (500, 502), k=7), 7, 500, ["+f2"]),
    "envelope_f1": (envelope(9, 300), 9, None, []),
    "envelope_f2": (envelope(7, 301), 7, None, ["+f2"]),
    "near_tie_24": (near_tie_sized(24, even=True), 9, 400, []),
    "near_tie_25": (near_tie_sized(25, even=True), 9, 400, []),
    "near_tie_25_odd": (near_tie_sized(25, even=False), 9, 400, []),
    "compare_halves": (directed(14, {100: 1024, 200: 1025, 500: -1025, 600: 1026, 900: -1026}),
                       9, 600, []),
    "larger_later": (directed(15, {300: 1000, 301: -1001}), 7, 301, ["+f2"]),
    "zero_orx": ((random_full(16)[0], np.zeros(bench.OBS_SAMPLES, dtype=np.int64)), 9, 0, []),
    "zero_reference": ((np.zeros(bench.REF_SAMPLES, dtype=np.int64), random_full(17)[1]), 7, 0,
                       ["+f2"]),
    "full_scale_positive": (constant(-32768, -2048), 9, 0, []),
    "full_scale_negative": (constant(-32768, 2047), 7, 0, ["+f2"]),
    "random_full_scale": (random_full(18), 9, None, []),
    "last_carry": (last_carry(), 9, 500, []),
    "cut_and_restart": (planted(19, 9, 777), 9, 777, ["+cut=3000"]),
    "cut_at_pass_end": (stale_pass(), 9, None, ["+cut=640"]),
    "free_clock": (planted(20, 7, 64), 7, 64, ["+f2", "+free_clock"]),
    "rival_boundary": (rival_at(700, 701, 1000, 1100000, 0), 9, 700, []),
    "rival_boundary_clear": (rival_at(700, 701, 1000, 1100000, -1), 9, 700, []),
    "rival_floor": (rival_at(700, 702, 1000, 1000000, 0), 9, 700, []),
    "rival_floor_clear": (rival_at(700, 702, 1000, 1000000, -1), 9, 700, []),
    "rival_large": (rival_at(650, 651, 30000, 1500000000, 0, scale=2047), 9, 650, []),
    "rival_large_clear": (rival_at(650, 651, 30000, 1500000000, -1, scale=2047), 9, 650, []),
    "rival_f2": (rival_at(801, 803, 1000, 1100000, 0), 7, 801, ["+f2"]),
    "weak_boundary": (weak_at(700, 1000, 0), 9, 700, []),
    "weak_over": (weak_at(700, 1000, 1), 9, 700, []),
    "same_class_close": (sparse({600: (1000, 1000000), 604: (1000, 1000001), 1020: (1000, 1000002),
                                 601: (1000, 4000000), 602: (1000, 4000000), 603: (1000, 4000000)}),
                         9, 600, []),
    "class_best_later": (sparse({600: (1000, 1000000), 601: (1000, 4000000), 605: (1000, 1000100)}),
                         9, 600, []),
    "class_best_earlier": (sparse({600: (1000, 1000000), 601: (1000, 1000100), 605: (1000, 4000000)}),
                           9, 600, []),
    "rival_third_class": (sparse({600: (1000, 1000000), 601: (1000, 4000000), 602: (1000, 4000000),
                                  603: (1000, 1000100)}), 9, 600, []),
    "winner_last_lane": (sparse({600: (1000, 1000100), 1021: (1000, 1000000)}), 9, 1021, []),
    "rival_last_lane": (sparse({602: (1000, 1000000), 1023: (1000, 1000100)}), 9, 602, []),
    "uncorrelated": (random_full(24), 9, None, []),
}

# found as the reference gives it, for the cases of the winner's tests
FOUND = {
    "rival_boundary": 0,
    "rival_boundary_clear": 1,
    "rival_floor": 0,
    "rival_floor_clear": 1,
    "rival_large": 0,
    "rival_large_clear": 1,
    "rival_f2": 0,
    "weak_boundary": 1,
    "weak_over": 0,
    "same_class_close": 1,
    "class_best_later": 0,
    "class_best_earlier": 0,
    "rival_third_class": 0,
    "winner_last_lane": 0,
    "rival_last_lane": 0,
    "uncorrelated": 0,
    "envelope_f1": 0,
    "envelope_f2": 0,
    "planted_f1": 1,
    "planted_f2": 1,
}

SUBSET = ["planted_f1", "planted_f2", "lag_1023", "tie_same_pass", "tie_pass_boundary", "last_carry",
          "compare_halves", "zero_orx", "cut_and_restart", "envelope_f1", "near_tie_25", "rival_boundary",
          "rival_large", "weak_over", "class_best_later", "winner_last_lane", "rival_last_lane"]


@pytest.fixture(scope="module")
def binaries():
    return {}


def run_case(binaries, name, lanes):
    if lanes not in binaries:
        binaries[lanes] = bench.build("correlator", lanes)
    (x, y), k, planted_lag, plusargs = CASES[name]
    expected, _, _ = bench.correlate(x, y, k)
    if planted_lag is not None:
        assert expected[1] == planted_lag, "case generator did not plant the lag"
    if name in FOUND:
        assert expected[0] == FOUND[name], "case generator did not give the planned outcome"
    folder = bench.BUILD / "cases" / f"correlator_{lanes}_{name}"
    bench.write_capture(folder, x, y)
    output = bench.simulate(binaries[lanes], folder, plusargs)
    runs = bench.parse_correlator(output)
    assert sorted(runs) == [1, 2], f"missing results:\n{output[-2000:]}"
    budget = 64 * (bench.LAGS // lanes) + RANK_STEPS * lanes + END_STEPS + 12
    for run, (result, cycles) in runs.items():
        assert result == expected, f"run {run}: rtl {result}, reference {expected}"
        assert cycles <= budget, f"run {run}: {cycles} cycles, budget {budget}"
    return runs


@pytest.mark.parametrize("name", list(CASES))
def test_eight_lanes(binaries, name):
    run_case(binaries, name, 8)


@pytest.mark.parametrize("lanes", [4, 16])
@pytest.mark.parametrize("name", SUBSET)
def test_other_lanes(binaries, name, lanes):
    run_case(binaries, name, lanes)


def test_full_scale_range():
    # |C| of 2^32 needs all 34 bits. Every lag scores alike, so the best
    # lags of the other classes fail the update
    (x, y), k, _, _ = CASES["full_scale_positive"]
    expected, c, e = bench.correlate(x, y, k)
    assert max(c) == 1 << 32
    assert max(e) == 64 << 30
    assert expected == (0, 0, 1 << 30)


def raw_magnitude(c, e):
    return abs(c)


def exact_score(c, e):
    return Fraction(c * c, e)


@pytest.mark.parametrize("name, score", [("tie_scaled", raw_magnitude), ("near_tie_24", exact_score),
                                         ("near_tie_25", exact_score)])
def test_case_separates_scores(name, score):
    # each of these cases picks another lag under the other score
    (x, y), k, planted_lag, _ = CASES[name]
    expected, _, _ = bench.correlate(x, y, k)
    other, _, _ = bench.correlate(x, y, k, score=score)
    assert expected[1] == planted_lag
    assert other[1] != planted_lag


@pytest.mark.parametrize("k, lag", [(9, 300), (7, 301)])
def test_envelope_raw_magnitude_moves_two_lags(k, lag):
    # review case S3: |C| peaks away from the true lag
    (x, y) = envelope(k, lag)
    _, c, _ = bench.correlate(x, y, k)
    assert abs(c[lag + 2]) > abs(c[lag])


def test_model_agrees():
    model = bench.load_model()
    if model is None:
        pytest.fail("model/brora_model.py does not exist")
    for name in ["planted_f1", "planted_f2", "tie_across_passes", "compare_halves", "zero_orx",
                 "full_scale_negative", "random_full_scale", "tie_scaled", "near_tie_24", "near_tie_25",
                 "near_tie_25_odd", "lag_1023", "last_carry"] + list(FOUND):
        (x, y), k, _, _ = CASES[name]
        expected, _, _ = bench.correlate(x, y, k)
        result = model.correlate([int(v) for v in x], [int(v) for v in y], k)
        assert normalize_correlation(result) == expected, name


def normalize_correlation(result):
    """(found, lag, peak) from the model's answer, found cleared by either
    test of the winner as the correlator reports it."""
    return (int(result.found and not result.weak and not result.ambiguous), int(result.lag),
            int(result.peak))
