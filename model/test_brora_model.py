import math
import random

import pytest

from model.brora_model import (
    CORR_SAMPLES, DAC_RATE_F1, DAC_RATE_F2, GAIN_ONE, IDENTITY, K_F1, K_F2, LAG_COUNT,
    OBS_SAMPLES, PHASES, REF_SAMPLES, RESULT_FAILED, RESULT_WRITTEN, SDD,
    SUM_BITS, SX, SXX, SXY, SY, Coef, CoefBank, DacMismatch, bank_sample,
    LOG_TABLE, capture_banks, correct_sample, correct_stream, correlate, differentiator,
    lag_tests, rank_lags, table_log,
    differentiator_slope, effective_mismatch, feedback_receiver, fit_phase,
    fit_phase_detail, loop_update, ls_sums, multitone, observation_samples,
    observation_words, pack_obs, pack_word, r1_tone, random_bandlimited,
    random_tones, reference_capture, solve, spread, swap_timeline, unpack_obs,
    unpack_word, update, words_from_samples, wrap, write_vectors,
)


def random_words(count, seed, invalid_share=0.2):
    generator = random.Random(seed)
    words = []
    for _ in range(count):
        lanes = [generator.choice((-32768, 32767, generator.randint(-32768, 32767)))
                 for _ in range(8)]
        words.append((generator.random() >= invalid_share, lanes))
    return words


def ideal_orx(x, K, lag):
    return [max(-2048, min(2047, (x[K * m + lag] + 8) >> 4)) for m in range(OBS_SAMPLES)]


# stream

def test_identity_set_returns_input():
    words = random_words(300, seed=1)
    out = correct_stream(words, IDENTITY)
    for (valid, lanes), (out_valid, out_lanes) in zip(words, out):
        assert out_valid == valid
        assert out_lanes == (lanes if valid else [0] * 8)


def test_hand_computed_sample():
    coef = Coef(GAIN_ONE + 1000, -5000, 7)
    assert correct_sample(1000, 100, coef) == 1009


def test_rounding_half_up():
    assert correct_sample(0, 0, Coef(GAIN_ONE, 0, 2)) == 1
    assert correct_sample(0, 0, Coef(GAIN_ONE, 0, -2)) == 0
    assert correct_sample(0, 0, Coef(GAIN_ONE, 0, -3)) == -1
    assert correct_sample(-3, 0, Coef(GAIN_ONE, 0, -2)) == -3
    assert correct_sample(5, 0, Coef(GAIN_ONE, 0, 1)) == 5


def test_saturation():
    full = (1 << 18) - 1
    assert correct_sample(32767, 0, Coef(full, 0, 0)) == 32767
    assert correct_sample(-32768, 0, Coef(full, 0, 0)) == -32768
    assert correct_sample(0, 0, Coef(GAIN_ONE, 0, (1 << 17) - 1)) == 32767
    assert correct_sample(0, 0, Coef(GAIN_ONE, 0, -(1 << 17))) == -32768
    assert correct_sample(30000, 589815, Coef(GAIN_ONE, 32767, 0)) == 32767
    assert correct_sample(-30000, 589815, Coef(GAIN_ONE, -32768, 0)) == -32768


def test_differentiator_across_word_boundaries():
    w0 = [0, 0, 0, 0, 0, 0, 320, 640]
    w1 = [32, 64, 96, 0, 0, 0, 128, 256]
    w2 = [160, 192, 0, 0, 0, 0, 0, 0]
    x = w0 + w1 + w2
    assert differentiator(x, 8) == -4384
    assert differentiator(x, 9) == 1152
    assert differentiator(x, 14) == 1888
    assert differentiator(x, 15) == 64
    assert differentiator(x, 0) == 0
    assert differentiator(x, 23) == 0

    # gain 0 and delay -2^15 give y = -D/32 exactly
    only_delay = (Coef(0, -32768, 0),) * 4
    out = correct_stream([(True, w0), (True, w1), (True, w2)], only_delay)
    assert out[1][1][0] == 137
    assert out[1][1][1] == -36
    assert out[1][1][6] == -59
    assert out[1][1][7] == -2

    out = correct_stream([(False, w0), (True, w1), (False, w2)], only_delay)
    assert out[0] == (False, [0] * 8)
    assert out[2] == (False, [0] * 8)
    assert out[1][1][0] == -13
    assert out[1][1][1] == -16
    assert out[1][1][6] == -64
    assert out[1][1][7] == 32


def test_swap_uses_one_set_per_word():
    words = random_words(40, seed=2, invalid_share=0.0)
    words = [(True, [value // 2 for value in lanes]) for _, lanes in words]
    new_set = tuple(Coef(GAIN_ONE, 0, 40 + 4 * p) for p in range(4))
    out = correct_stream(words, swap_timeline(len(words), IDENTITY, new_set, 17))
    for w, ((_, lanes), (_, out_lanes)) in enumerate(zip(words, out)):
        extra = [0] * 8 if w < 17 else [10 + lane % 4 for lane in range(8)]
        assert out_lanes == [value + add for value, add in zip(lanes, extra)]


def test_coef_bank_swap_and_copy():
    bank = CoefBank()
    bank.write_shadow(2, offset=-12, gain=GAIN_ONE + 5)
    assert bank.active == IDENTITY
    bank.swap()
    assert bank.select == 1
    assert bank.active[2] == Coef(GAIN_ONE + 5, 0, -12)
    assert bank.physical[0] == IDENTITY
    bank.write_shadow(0, delay=300)
    bank.copy_to_shadow()
    assert bank.shadow == bank.active
    with pytest.raises(ValueError):
        bank.write_shadow(1, gain=1 << 18)


def test_word_packing():
    assert pack_word([-1, 0, 0, 0, 0, 0, 0, 0]) == 0xFFFF
    assert pack_word([0, 0, 0, 0, 0, 0, 0, -32768]) == 0x8000 << 112
    lanes = [1, -2, 300, -32768, 32767, 0, -1, 7]
    assert unpack_word(pack_word(lanes)) == lanes
    assert pack_obs([1, -1, 0, -2048]) == 0x800000FFF001
    assert unpack_obs(pack_obs([5, -6, 2047, -2048])) == [5, -6, 2047, -2048]


def test_vector_file(tmp_path):
    path = tmp_path / "stream.hex"
    write_vectors(path, [(True, [1, -1, 0, 0, 0, 0, 0, 0]), (False, [0] * 8)])
    lines = path.read_text().splitlines()
    assert lines == ["1 " + "0" * 24 + "ffff0001", "0 " + "0" * 32]


# captures

def test_capture_bank_mapping():
    words = [(w % 5 != 3, [(8 * w + lane) % 30011 - 15000 for lane in range(8)])
             for w in range(2100)]
    capture = reference_capture(words, first_word=10)
    assert len(capture) == REF_SAMPLES
    assert capture[0] == (80 % 30011) - 15000
    assert capture[8 * 3:8 * 4] == [0] * 8

    banks = capture_banks(capture)
    for n in (0, 7, 8, 63, 64, 1001, 8191, 16383):
        w = n // 8
        assert banks[w % 8][w // 8][n % 8] == capture[n]
        assert bank_sample(banks, n) == capture[n]
    assert banks[5][3] == capture[8 * 29:8 * 30]
    assert bank_sample(banks, -1) == 0
    assert bank_sample(banks, 16384) == 0


def test_observation_order():
    orx = [(7 * m) % 4096 - 2048 for m in range(OBS_SAMPLES)]
    words = observation_words(orx)
    assert len(words) == 384
    assert words[5] == orx[20:24]
    assert observation_samples(words) == orx
    assert observation_samples([pack_obs(word) for word in words]) == orx


def test_sum_wrap():
    assert wrap((1 << 39) - 1, SUM_BITS) == (1 << 39) - 1
    assert wrap(1 << 39, SUM_BITS) == -(1 << 39)
    assert wrap(-(1 << 39) - 1, SUM_BITS) == (1 << 39) - 1


def test_ls_sums_hand_case():
    x = [0] * REF_SAMPLES
    x[REF_SAMPLES - 2] = 1000
    x[REF_SAMPLES - 1] = 1000
    y = [5] + [0] * (OBS_SAMPLES - 1)

    # D = 8 at n = 0 rounds to D' = 1, and D = -8 to D' = 0
    x[1] = 1
    sums = ls_sums(x, y, K_F1, 0)
    assert sums[0] == [0, 0, 1, 0, 1, 0, 5, 5]
    assert sums[1:] == [[0] * 8] * 3
    x[1] = -1
    assert ls_sums(x, y, K_F1, 0)[0] == [0, 0, 0, 0, 0, 0, 0, 5]

    # lag 2 puts m = 0 on phase 2, where D = -320 floors to D' = -20
    x = [0] * REF_SAMPLES
    x[2] = 100
    x[3] = -40
    sums = ls_sums(x, y, K_F2, 2)
    assert sums[2] == [10000, -2000, 400, 100, -20, 500, -100, 5]


@pytest.mark.parametrize("K, dac_rate", [(K_F1, DAC_RATE_F1), (K_F2, DAC_RATE_F2)])
def test_r1_full_scale_tone_sums_fit_40_bits(K, dac_rate):
    x = r1_tone(REF_SAMPLES, dac_rate=dac_rate)
    assert max(x) == 32767
    assert min(x) == -32767
    lag = 517
    y = ideal_orx(x, K, lag)
    exact = ls_sums(x, y, K, lag, wrap_sums=False)
    wrapped = ls_sums(x, y, K, lag)
    limit = 1 << (SUM_BITS - 1)
    for phase in range(PHASES):
        for value in exact[phase]:
            assert -limit <= value < limit
        assert wrapped[phase] == exact[phase]
        assert exact[phase][SDD] > 1.0e11

    # unscaled D would overflow, so the case exercises the review's fault
    unscaled = sum(differentiator(x, K * m + lag) ** 2
                   for m in range(OBS_SAMPLES) if (K * m + lag) % 4 == 0)
    assert unscaled > limit


def test_full_scale_regressor_bound():
    generator = random.Random(4)
    x = [generator.choice((-32768, 32767)) for _ in range(REF_SAMPLES)]
    y = [generator.choice((-2048, 2047)) for _ in range(OBS_SAMPLES)]
    exact = ls_sums(x, y, K_F2, 1023, wrap_sums=False)
    limit = 1 << (SUM_BITS - 1)
    assert 384 * 36864 ** 2 < limit
    for phase in exact:
        assert all(-limit <= value < limit for value in phase)


# lag search

def test_table_log():
    assert LOG_TABLE[0] == 0 and LOG_TABLE[32] == 38336 and LOG_TABLE[64] == 65536
    for i, value in enumerate(LOG_TABLE):
        assert abs(value - 65536 * math.log2(1 + i / 64)) <= 0.5
    assert table_log(1) == 0
    assert table_log(1 << 36) == 36 * 65536
    assert table_log(3) == 65536 + 38336
    assert table_log(6) == table_log(3) + 65536

    # between the points, and within 6 units of 65536 log2 v: the cut of x
    # to 16 bits, the interpolation and its floor each lose a little
    generator = random.Random(8)
    values = list(range(1, 5000)) + [generator.randrange(1, 1 << 37) for _ in range(20000)]
    values += [(1 << 36) - 1, (1 << 33) + 1, 2 ** 28 * 3 - 1]
    for value in values:
        assert abs(table_log(value) - 65536 * math.log2(value)) <= 6
    assert all(table_log(v) <= table_log(v + 1) for v in range(1, 70000))


@pytest.mark.parametrize("K, planted", [(K_F1, 13), (K_F1, 1023), (K_F2, 777), (K_F2, 0)])
def test_correlate_finds_planted_lag(K, planted):
    x = random_bandlimited(REF_SAMPLES, 8000, seed=planted)
    y = ideal_orx(x, K, planted)
    search = correlate(x, y, K)
    assert search.found
    assert search.lag == planted
    assert not search.weak and not search.ambiguous
    direct = sum(y[m] * x[K * m + planted] for m in range(CORR_SAMPLES))
    assert search.corr[planted] == direct
    assert search.peak == abs(direct) >> 2
    assert search.orx_energy == sum(value * value for value in y[:CORR_SAMPLES])
    assert all(abs(value) < (1 << 33) for value in search.corr)


def test_correlate_tie_takes_smallest_lag():
    # C = x[d] with only y[0] set; lag 9 has the score of lag 5, and lag 14
    # scores exactly as lag 9 does (C and E scaled by 1/2 and 1/4)
    y = [1] + [0] * (OBS_SAMPLES - 1)
    x = [0] * REF_SAMPLES
    x[5] = 100
    x[9] = -100
    search = correlate(x, y, K_F1)
    assert search.score[5] == search.score[9]
    assert (search.lag, search.peak, search.found, search.rival) == (5, 25, True, None)
    x[14] = 50
    search = correlate(x, y, K_F1)
    assert search.score[9] == search.score[14] > search.score[5]
    assert (search.lag, search.peak, search.rival) == (9, 25, 14)
    assert search.ambiguous


def test_lag_score_does_not_settle_a_quarter_rate_carrier():
    # review case S3: under a rising envelope the raw magnitude prefers
    # another lag. Lags an even number of samples apart score alike, so the
    # winner is one of them by the tie rule and the update fails
    true_lag = 300
    x = [0] * REF_SAMPLES
    for n in range(REF_SAMPLES):
        envelope = 1000 + 20 * n
        x[n] = min(32767, envelope) * (1, 0, -1, 0)[n % 4]
    y = [x[K_F1 * m + true_lag] >> 4 for m in range(OBS_SAMPLES)]
    search = correlate(x, y, K_F1)
    raw = max(range(LAG_COUNT), key=lambda d: (abs(search.corr[d]), -d))
    assert raw != true_lag
    assert (search.lag - true_lag) % 2 == 0
    assert search.rival % 4 != search.lag % 4
    assert search.ambiguous and not search.weak

    outcome = update(x, y, K_F1, IDENTITY, 128)
    assert outcome.result == RESULT_FAILED
    assert outcome.ambiguous
    assert (outcome.lag, outcome.peak) == (search.lag, abs(search.corr[search.lag]) >> 2)
    assert outcome.new_set == IDENTITY


# C(d) = 2^a and E(d) = 2^b give L(d) = 65536 * (2a - b) exactly
def scored_lists(entries):
    corr = [0] * LAG_COUNT
    energy = [0] * LAG_COUNT
    for lag, (c_bits, e_bits) in entries.items():
        corr[lag] = 1 << c_bits
        energy[lag] = 1 << e_bits
    return corr, energy


def test_winner_and_class_best():
    corr, energy = scored_lists({600: (10, 20), 604: (10, 20), 601: (10, 21)})
    winner, rival, score = rank_lags(corr, energy)
    assert (winner, rival) == (600, 601)
    assert (score[600], score[601]) == (0, -65536)

    # a strictly higher score replaces the winner, and the old one becomes
    # the best of its own class
    corr, energy = scored_lists({600: (10, 21), 601: (10, 20)})
    assert rank_lags(corr, energy)[:2] == (601, 600)

    # a lag of the winner's class is never the rival, however close
    corr, energy = scored_lists({600: (10, 20), 604: (10, 20), 608: (12, 24), 603: (10, 23)})
    assert rank_lags(corr, energy)[:2] == (600, 603)

    # every lag in one class: no rival
    corr, energy = scored_lists({600: (10, 20), 604: (10, 20), 1020: (11, 22)})
    assert rank_lags(corr, energy)[:2] == (600, None)


def test_rival_is_the_best_of_the_other_classes():
    # class 1 keeps 601 against the equal 605, class 2 keeps 606, and the
    # rival is the higher of the two class bests
    corr, energy = scored_lists({600: (10, 20), 601: (10, 22), 605: (10, 22), 602: (10, 23),
                                 606: (10, 21), 603: (10, 24)})
    assert rank_lags(corr, energy)[:2] == (600, 606)

    # of equal class bests the smaller lag, whatever the class
    corr, energy = scored_lists({600: (10, 20), 603: (10, 21), 605: (10, 21)})
    assert rank_lags(corr, energy)[:2] == (600, 603)
    corr, energy = scored_lists({608: (10, 20), 611: (10, 21), 605: (10, 21)})
    assert rank_lags(corr, energy)[:2] == (608, 605)


def test_lags_without_correlation_take_no_part():
    corr, energy = scored_lists({5: (6, 12)})
    energy[6] = 50
    winner, rival, score = rank_lags(corr, energy)
    assert (winner, rival, score[6]) == (5, None, None)


def test_lag_tests_boundaries():
    unit = 65536
    orx_energy = 1 << 20

    # the winner explains half of Y at a shortfall of exactly one unit
    assert lag_tests(20 * unit - unit, None, orx_energy) == (False, False)
    assert lag_tests(20 * unit - unit - 1, None, orx_energy) == (True, False)

    # the rival within four times the shortfall, the boundary included
    assert lag_tests(20 * unit - 1000, 20 * unit - 5000, orx_energy) == (False, True)
    assert lag_tests(20 * unit - 1000, 20 * unit - 5001, orx_energy) == (False, False)

    # the shortfall counts as at least 64 units, also when the rounding of
    # lg puts the winner above Y
    assert lag_tests(20 * unit - 10, 20 * unit - 266, orx_energy) == (False, True)
    assert lag_tests(20 * unit - 10, 20 * unit - 267, orx_energy) == (False, False)
    assert lag_tests(20 * unit + 3, 20 * unit + 3 - 256, orx_energy) == (False, True)
    assert lag_tests(20 * unit + 3, 20 * unit + 3 - 257, orx_energy) == (False, False)


def test_uncorrelated_feedback_fails_the_update():
    # the feedback receiver sees no transmit signal: the winner explains
    # far less than half of the ORX energy
    x = random_bandlimited(REF_SAMPLES, 8000, seed=12)
    generator = random.Random(13)
    y = [generator.randint(-300, 300) for _ in range(OBS_SAMPLES)]
    search = correlate(x, y, K_F1)
    assert search.found and search.weak
    assert update(x, y, K_F1, IDENTITY, 128).result == RESULT_FAILED


def tenth_rate_carrier(count, amplitude, phase, seed):
    generator = random.Random(seed)
    return [round(amplitude * math.cos(2 * math.pi * n / 10 + phase)) + generator.randint(-1, 1)
            for n in range(count)]


def test_tenth_rate_carrier_fails_the_update():
    # review case S6: lags 10 apart meet DAC phases two apart and score alike
    words = words_from_samples(tenth_rate_carrier(2100 * 8, 7000, 0.7, seed=31))
    mismatch = DacMismatch(gain=(1.03, 0.97, 1.01, 0.99),
                           offset=(30.0, -20.0, 10.0, -40.0),
                           skew=(0.015, -0.01, 0.0, 0.02))
    for K, loop_delay in ((K_F1, 344), (K_F2, 331)):
        outcome, capture, orx = loop_update(words, IDENTITY, K, first_word=4, obs_start=600,
                                            loop_delay=loop_delay, mismatch=mismatch,
                                            noise_rms=0.5, seed=K)
        search = correlate(capture, orx, K)
        assert search.ambiguous and not search.weak
        assert (search.lag - (600 - loop_delay - 32)) % 5 == 0
        assert search.rival % 4 != search.lag % 4
        assert outcome.result == RESULT_FAILED
        assert outcome.new_set == IDENTITY
        assert outcome.lag == search.lag


def filtered_noise(count, seed):
    """The testbench's broadband source: uniform samples through taps
    1, 2, 3, 3, 2, 1 over 15, so neighbours correlate by 25/28."""
    generator = random.Random(seed)
    taps = [0] * 6
    samples = []
    for _ in range(count):
        taps = [generator.randint(-32767, 32767)] + taps[:5]
        total = taps[0] + 2 * taps[1] + 3 * taps[2] + 3 * taps[3] + 2 * taps[4] + taps[5]
        samples.append(max(-30000, min(30000, int(total / 15))))
    return samples


@pytest.mark.parametrize("seed", [40, 41, 42])
def test_broadband_rival_passes(seed):
    # the neighbouring lag explains about (25/28)^2 of the ORX energy, far
    # from the winner's shortfall
    words = words_from_samples(filtered_noise(2100 * 8, seed))
    mismatch = DacMismatch(gain=(1.012, 0.994, 1.005, 0.990),
                           offset=(45.0, -30.0, 12.0, -25.0),
                           skew=(0.03, -0.015, 0.005, -0.02))
    outcome, capture, orx = loop_update(words, IDENTITY, K_F1, first_word=4, obs_start=900,
                                        loop_delay=300 + seed, mismatch=mismatch)
    search = correlate(capture, orx, K_F1)
    true_lag = 900 - 300 - seed - 32
    assert search.lag == true_lag
    assert abs(search.rival - true_lag) == 1
    shortfall = table_log(search.orx_energy) - search.score[search.lag]
    assert 0 < shortfall < 1000
    assert 10000 < search.score[search.lag] - search.score[search.rival] < 30000
    assert not search.weak and not search.ambiguous
    assert outcome.result == RESULT_WRITTEN


def test_narrowband_reference_passes():
    # tones between 0.10 and 0.14 of the DAC rate: neighbouring lags
    # correlate strongly, but explain clearly less than the winner
    x = random_bandlimited(REF_SAMPLES, 8000, band=(0.10, 0.14), seed=14)
    y = ideal_orx(x, K_F2, 640)
    search = correlate(x, y, K_F2)
    assert search.lag == 640
    assert search.score[search.lag] - search.score[search.rival] < 65536
    assert not search.weak and not search.ambiguous


def test_burst_end_keeps_the_loop_lag():
    # the reference ends inside the window, so the last lags see almost no
    # energy; each score stands alone, so none of them outranks the loop lag
    generator = random.Random(21)
    end = 9 * 63 + 260 + 1
    x = [generator.randint(-10000, 10000) if n < end else 0 for n in range(REF_SAMPLES)]
    x[end] = 6
    y = ideal_orx(x, K_F1, 260)
    search = correlate(x, y, K_F1)
    assert search.lag == 260
    assert not search.weak and not search.ambiguous


def test_all_zero_correlation_fails():
    x = [0] * REF_SAMPLES
    y = [random.Random(5).randint(-2048, 2047) for _ in range(OBS_SAMPLES)]
    search = correlate(x, y, K_F1)
    assert not search.found
    assert (search.lag, search.peak) == (0, 0)
    outcome = update(x, y, K_F1, IDENTITY, 128)
    assert outcome.result == RESULT_FAILED
    assert outcome.new_set == IDENTITY


# solver

def test_fit_hand_case():
    sums = [0] * 8
    sums[SXX] = 1 << 20
    sums[SDD] = 1 << 20
    sums[SXY] = 1 << 16
    sums[SY] = 300
    detail = fit_phase_detail(sums)
    assert detail["shift"] == 6
    assert detail["cxx"] == 6291456
    assert detail["cxy"] == 393216
    assert fit_phase(sums) == (1 << 20, 0, 200)

    sums[SY] = -301
    assert fit_phase(sums).gamma == -200

    # out-of-range Sx and Sy are clamped to 25 bits first
    sums[SX] = 1 << 30
    sums[SY] = -(1 << 30)
    detail = fit_phase_detail(sums)
    assert detail["Cxx"] == 384 * (1 << 20) - ((1 << 24) - 1) ** 2
    assert detail["Cxy"] == 384 * (1 << 16) - ((1 << 24) - 1) * -(1 << 24)


def test_solve_singular_on_zero_data():
    zero = [[0] * 8 for _ in range(4)]
    solution = solve(zero, IDENTITY, 128)
    assert solution.fail
    assert solution.fits == [None] * 4
    assert solution.new_set == IDENTITY


def test_solve_singular_on_small_mean_gain():
    x = random_bandlimited(REF_SAMPLES, 8000, seed=6)
    y = [(x[K_F1 * m + 100] + 4096) >> 13 for m in range(OBS_SAMPLES)]
    active = tuple(Coef(GAIN_ONE + p, p, -p) for p in range(4))
    solution = solve(ls_sums(x, y, K_F1, 100), active, 128)
    assert solution.fail
    assert all(0 < fit.alpha < 4096 for fit in solution.fits)
    assert 0 < solution.means[0] < 4096
    assert solution.new_set == active

    y = [(x[K_F1 * m + 100] + 256) >> 9 for m in range(OBS_SAMPLES)]
    assert not solve(ls_sums(x, y, K_F1, 100), active, 128).fail


def test_solve_moves_coefficients_toward_the_mean():
    x = random_bandlimited(2100 * 8, 6000, seed=7)
    words = words_from_samples(x)
    mismatch = DacMismatch(gain=(1.0, 1.02, 1.0, 1.0),
                           offset=(0.0, 0.0, 0.0, 40.0),
                           skew=(0.0, 0.0, 0.03, 0.0))
    outcome, _, _ = loop_update(words, IDENTITY, K_F1, first_word=4, obs_start=600,
                                loop_delay=80, step=256, mismatch=mismatch)
    assert outcome.result == RESULT_WRITTEN
    assert outcome.lag == 600 - 80 - 32
    gains = [coef.gain - GAIN_ONE for coef in outcome.new_set]
    delays = [coef.delay for coef in outcome.new_set]
    offsets = [coef.offset for coef in outcome.new_set]

    # phase 1 gain is 1.5% above the mean, so it drops by about 0.015 * 2^17
    assert -2160 < gains[1] < -1770
    assert all(0 < gains[p] < 1000 for p in (0, 2, 3))

    # a late phase 2 needs a positive delay coefficient, the others negative
    assert delays[2] > 1000
    assert all(delays[p] < 0 for p in (0, 1, 3))

    # 30 LSB above the mean is 120 in units of a quarter LSB
    assert -132 < offsets[3] < -108
    assert all(0 < offsets[p] < 60 for p in (0, 1, 2))


def test_closed_loop_errors_shrink():
    tones = random_tones(6000, (0.01, 0.35), seed=10)
    slope = differentiator_slope(tones)
    words = words_from_samples(multitone(2200 * 8, tones))
    mismatch = DacMismatch(gain=(1.0, 1.015, 0.99, 1.005),
                           offset=(10.0, -25.0, 5.0, 30.0),
                           skew=(0.0, 0.02, -0.015, 0.01))
    active = IDENTITY
    history = [[spread(values) for values in effective_mismatch(mismatch, active, slope)]]
    for iteration in range(5):
        outcome, _, _ = loop_update(words, active, K_F1, first_word=16, obs_start=700,
                                    loop_delay=200, step=128, mismatch=mismatch,
                                    noise_rms=0.3, seed=iteration)
        assert outcome.result == RESULT_WRITTEN
        assert outcome.lag == 700 - 200 - 128
        active = outcome.new_set
        history.append([spread(values)
                        for values in effective_mismatch(mismatch, active, slope)])

    # step 128 halves each error per update until the noise floor
    for before, after in zip(history, history[1:]):
        for error_before, error_after in zip(before, after):
            assert error_after < 0.8 * error_before
    for start, end in zip(history[0], history[-1]):
        assert end < 0.1 * start


def test_feedback_receiver_scale_and_rounding():
    stream = [16 * value for value in range(-200, 200)]
    orx = feedback_receiver(stream, 1, obs_start=0, loop_delay=0, count=400)
    assert orx == list(range(-200, 200))
    loud = feedback_receiver([32767] * 100, 1, 0, 0, path_gain=1.5, count=50)
    assert loud[40] == 2047
    shifted = feedback_receiver([8] * 100, 1, 0, 0, count=50,
                                mismatch=DacMismatch(offset=(0.0, 0.0, 0.0, -16.0)))
    assert shifted[40:44] == [1, 1, 1, 0]
