"""Bit-exact reference model of Brora-DPD.

A word is a pair (valid, lanes) with lanes a list of eight signed 16-bit
samples, lane 0 first in time. A coefficient set is a tuple of four Coef
values, one per DAC phase. The block's arithmetic uses exact integers, and
only the analog loop and the signal generators use floating point.
"""

import math
import random
from collections import namedtuple
from dataclasses import dataclass

LANES = 8
PHASES = 4
SAMPLE_BITS = 16
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1
ORX_MIN = -(1 << 11)
ORX_MAX = (1 << 11) - 1

GAIN_BITS = 18
DELAY_BITS = 16
OFFSET_BITS = 18
GAIN_ONE = 1 << 17

REF_WORDS = 2048
REF_SAMPLES = 16384
BANKS = 8
BANK_DEPTH = 256
OBS_WORDS = 384
OBS_SAMPLES = 1536
ORX_PER_WORD = 4

LAG_COUNT = 1024
CORR_SAMPLES = 64
CORR_BITS = 34
PHASE_SAMPLES = 384
SUM_BITS = 40
FIT_BITS = 32
STEP_MAX = 511

K_F1 = 9
K_F2 = 7
DAC_RATE_F1 = 8847.36e6
DAC_RATE_F2 = 6881.28e6
LATENCY_CYCLES = 10

RESULT_NONE = 0
RESULT_WRITTEN = 1
RESULT_ABORTED = 2
RESULT_FAILED = 3

SXX, SXD, SDD, SX, SD, SXY, SDY, SY = range(8)
SUM_NAMES = ("Sxx", "SxD", "SDD", "Sx", "SD", "Sxy", "SDy", "Sy")

Coef = namedtuple("Coef", "gain delay offset")
IDENTITY = (Coef(GAIN_ONE, 0, 0),) * PHASES


# integer helpers

def clamp(value, low, high):
    """Limit value to [low, high]."""
    return max(low, min(high, value))


def signed_limits(bits):
    """Lowest and highest value of a signed field of the given width."""
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def clamp_signed(value, bits):
    """Saturate value to a signed field of the given width."""
    low, high = signed_limits(bits)
    return clamp(value, low, high)


def wrap(value, bits):
    """Two's complement wrap of value into a signed field of the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    """Bit pattern of a signed value in a field of the given width."""
    return value & ((1 << bits) - 1)


def trunc_div(numerator, denominator):
    """Integer division rounded toward zero."""
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def sample_at(samples, index):
    """samples[index], or 0 when the index lies outside the list."""
    if 0 <= index < len(samples):
        return samples[index]
    return 0


def check_sample(value):
    if not SAMPLE_MIN <= value <= SAMPLE_MAX:
        raise ValueError(f"sample {value} outside 16-bit signed range")


def check_set(coef_set):
    """Raise ValueError unless coef_set is four in-range Coef values."""
    if len(coef_set) != PHASES:
        raise ValueError("a coefficient set has four phases")
    for coef in coef_set:
        if not 0 <= coef.gain < (1 << GAIN_BITS):
            raise ValueError(f"gain {coef.gain} outside 18-bit unsigned range")
        low, high = signed_limits(DELAY_BITS)
        if not low <= coef.delay <= high:
            raise ValueError(f"delay {coef.delay} outside 16-bit signed range")
        low, high = signed_limits(OFFSET_BITS)
        if not low <= coef.offset <= high:
            raise ValueError(f"offset {coef.offset} outside 18-bit signed range")


# stream corrector

def differentiator(x, n):
    """D[n] = x[n-2] - 8*x[n-1] + 8*x[n+1] - x[n+2], samples outside x read 0."""
    return (sample_at(x, n - 2) - 8 * sample_at(x, n - 1)
            + 8 * sample_at(x, n + 1) - sample_at(x, n + 2))


def correct_sample(x, d, coef):
    """Corrected sample from input x, differentiator d and the phase's Coef."""
    acc = 8 * coef.gain * x + coef.delay * d + (coef.offset << 18)
    return clamp((acc + (1 << 19)) >> 20, SAMPLE_MIN, SAMPLE_MAX)


def stream_samples(words):
    """Stream samples of a list of words, invalid words as eight zeros."""
    samples = []
    for valid, lanes in words:
        if len(lanes) != LANES:
            raise ValueError("a word has eight lanes")
        if valid:
            for value in lanes:
                check_sample(value)
            samples.extend(lanes)
        else:
            samples.extend([0] * LANES)
    return samples


def set_timeline(sets, count):
    """One coefficient set per word from a single set or a list of sets."""
    if len(sets) == PHASES and isinstance(sets[0], Coef):
        check_set(sets)
        return [tuple(sets)] * count
    if len(sets) != count:
        raise ValueError("the timeline needs one set per word")
    for coef_set in sets:
        check_set(coef_set)
    return [tuple(coef_set) for coef_set in sets]


def swap_timeline(count, old_set, new_set, first_new):
    """Sets per word for a swap that lands ahead of word first_new."""
    return [tuple(old_set) if w < first_new else tuple(new_set)
            for w in range(count)]


def correct_stream(words, sets=IDENTITY):
    """Output words of the stream corrector for consecutive core cycles.

    sets is one coefficient set for every word or a list of one set per
    word. Words before the list and the word after its end count as zero.
    Output word w is the one that leaves LATENCY_CYCLES cycles after input
    word w.
    """
    x = stream_samples(words)
    timeline = set_timeline(sets, len(words))
    out = []
    for w, (valid, _) in enumerate(words):
        if not valid:
            out.append((False, [0] * LANES))
            continue
        coef_set = timeline[w]
        lanes = []
        for lane in range(LANES):
            n = LANES * w + lane
            lanes.append(correct_sample(x[n], differentiator(x, n),
                                        coef_set[n % PHASES]))
        out.append((True, lanes))
    return out


class CoefBank:
    """Shadow set and two physical active sets with the select between them.

    A swap copies the shadow set into the physical set not in use and flips
    the select. Timing (the 8-cycle hold-off) is left to the testbench.
    """

    def __init__(self):
        self.physical = [IDENTITY, IDENTITY]
        self.select = 0
        self.shadow = IDENTITY

    @property
    def active(self):
        return self.physical[self.select]

    def swap(self):
        self.physical[1 - self.select] = self.shadow
        self.select ^= 1

    def copy_to_shadow(self):
        self.shadow = self.active

    def write_shadow(self, phase, **fields):
        """Write gain, delay or offset of one phase of the shadow set."""
        shadow = list(self.shadow)
        shadow[phase] = shadow[phase]._replace(**fields)
        check_set(shadow)
        self.shadow = tuple(shadow)


# word packing

def pack_word(lanes):
    """128-bit in_data or out_data value of eight samples, lane 0 in bits 15..0."""
    value = 0
    for lane, sample in enumerate(lanes):
        value |= to_unsigned(sample, SAMPLE_BITS) << (SAMPLE_BITS * lane)
    return value


def unpack_word(value):
    """Eight signed samples of a 128-bit word."""
    return [wrap(value >> (SAMPLE_BITS * lane), SAMPLE_BITS)
            for lane in range(LANES)]


def pack_obs(samples):
    """48-bit obs_data value of four ORX samples, sample 0 in bits 11..0."""
    value = 0
    for index, sample in enumerate(samples):
        value |= to_unsigned(sample, 12) << (12 * index)
    return value


def unpack_obs(value):
    """Four signed 12-bit samples of a 48-bit observation word."""
    return [wrap(value >> (12 * index), 12) for index in range(ORX_PER_WORD)]


def write_vectors(path, words):
    """Write one line per core cycle: valid bit, space, 32 hex digits of the word."""
    with open(path, "w") as handle:
        for valid, lanes in words:
            handle.write(f"{int(bool(valid))} {pack_word(lanes):032x}\n")


# captures

def reference_capture(words, first_word=0):
    """Capture samples 0..16383 from the 2048 words that start at first_word."""
    chosen = words[first_word:first_word + REF_WORDS]
    if len(chosen) != REF_WORDS:
        raise ValueError("the reference capture needs 2048 words")
    return stream_samples(chosen)


def capture_banks(capture):
    """Bank contents: banks[b][a] holds reference word 8*a + b as eight samples."""
    banks = [[None] * BANK_DEPTH for _ in range(BANKS)]
    for w in range(REF_WORDS):
        banks[w % BANKS][w // BANKS] = list(capture[LANES * w:LANES * w + LANES])
    return banks


def bank_sample(banks, n):
    """Capture sample n read through the banks, 0 outside 0..16383."""
    if not 0 <= n < REF_SAMPLES:
        return 0
    w = n // LANES
    return banks[w % BANKS][w // BANKS][n % LANES]


def observation_samples(obs_words):
    """ORX samples 0..1535 from 384 observation words (lists of four or 48-bit ints)."""
    if len(obs_words) != OBS_WORDS:
        raise ValueError("the observation capture holds 384 words")
    samples = []
    for word in obs_words:
        if isinstance(word, int):
            word = unpack_obs(word)
        samples.extend(word)
    return samples


def observation_words(orx):
    """Split 1536 ORX samples into 384 words of four."""
    return [list(orx[ORX_PER_WORD * i:ORX_PER_WORD * i + ORX_PER_WORD])
            for i in range(len(orx) // ORX_PER_WORD)]


# lag search

LagSearch = namedtuple("LagSearch",
                       "lag peak found corr energy score rival orx_energy weak ambiguous")

LOG_UNIT = 1 << 16
LOG_TABLE = tuple(round(LOG_UNIT * math.log2(1 + i / 64)) for i in range(65))
SHORTFALL_LIMIT = LOG_UNIT
SHORTFALL_FLOOR = 64
RIVAL_FACTOR = 4


def table_log(value):
    """lg v of the plan: log2(v) in units of 2^-16 from the 64-point table, v > 0."""
    e = value.bit_length() - 1
    x = ((value - (1 << e)) << 16) >> e
    index = x >> 10
    slope = LOG_TABLE[index + 1] - LOG_TABLE[index]
    return LOG_UNIT * e + LOG_TABLE[index] + (slope * (x & 1023)) // 1024


def lag_score(corr, energy):
    """L(d) = 2 lg|C(d)| - lg E(d), for a non-zero C(d)."""
    return 2 * table_log(abs(corr)) - table_log(energy)


def rank_lags(corr, energy):
    """Winner, rival and scores from the lists C(d) and E(d).

    A lag with C(d) = 0 has no score (None) and takes no part. The winner is
    the lag of the highest score and each remainder modulo 4 keeps its own
    best lag, a lag replacing the best only with a strictly higher score. The
    rival is the best of the other three remainders' best lags, of equal
    scores the smaller lag. Winner and rival are None where there is none.
    """
    score = [None] * len(corr)
    best = [None] * PHASES
    winner = None
    for d, value in enumerate(corr):
        if value == 0:
            continue
        score[d] = lag_score(value, energy[d])
        phase = d % PHASES
        if best[phase] is None or score[d] > score[best[phase]]:
            best[phase] = d
        if winner is None or score[d] > score[winner]:
            winner = d

    rival = None
    if winner is not None:
        for phase in range(PHASES):
            lag = best[phase]
            if phase == winner % PHASES or lag is None:
                continue
            if (rival is None or score[lag] > score[rival]
                    or (score[lag] == score[rival] and lag < rival)):
                rival = lag
    return winner, rival, score


def lag_tests(winner_score, rival_score, orx_energy):
    """(weak, ambiguous) of the plan's tests of the winner.

    weak: the winner explains less than half of the ORX energy Y.
    ambiguous: a rival scores within four times the winner's shortfall
    lg Y - L(w), which counts as at least SHORTFALL_FLOOR.
    """
    shortfall = table_log(orx_energy) - winner_score
    weak = shortfall > SHORTFALL_LIMIT
    ambiguous = (rival_score is not None and winner_score - rival_score
                 <= RIVAL_FACTOR * max(shortfall, SHORTFALL_FLOOR))
    return weak, ambiguous


def correlate(x, y, K):
    """Lag search: C(d) and E(d) for d in 0..1023, the winner and its tests.

    x is the capture (16,384 samples), y the ORX samples. found is False
    when every C(d) is zero, and lag and peak are then 0. weak and ambiguous
    are the plan's two tests of the winner; either fails the update while
    LAG and PEAK still report the winner.
    """
    corr = []
    energy = []
    for d in range(LAG_COUNT):
        total = 0
        power = 0
        for m in range(CORR_SAMPLES):
            sample = sample_at(x, K * m + d)
            total += y[m] * sample
            power += sample * sample
        corr.append(total)
        energy.append(power)
    orx_energy = sum(value * value for value in y[:CORR_SAMPLES])

    lag, rival, score = rank_lags(corr, energy)
    if lag is None:
        return LagSearch(0, 0, False, corr, energy, score, None, orx_energy, False, False)
    rival_score = None if rival is None else score[rival]
    weak, ambiguous = lag_tests(score[lag], rival_score, orx_energy)
    return LagSearch(lag, abs(corr[lag]) >> 2, True, corr, energy, score, rival,
                     orx_energy, weak, ambiguous)


# least-squares accumulation

def scaled_differentiator(x, n):
    """D' = (D + 8) >> 4, the least-squares regressor."""
    return (differentiator(x, n) + 8) >> 4


def ls_sums(x, y, K, lag, wrap_sums=True):
    """Per phase the eight sums (Sxx, SxD, SDD, Sx, SD, Sxy, SDy, Sy).

    With wrap_sums each sum is wrapped to 40-bit two's complement as the
    accumulators hold it, otherwise the exact sums are returned.
    """
    sums = [[0] * len(SUM_NAMES) for _ in range(PHASES)]
    for m in range(OBS_SAMPLES):
        n = K * m + lag
        phase = sums[n % PHASES]
        xn = sample_at(x, n)
        dn = scaled_differentiator(x, n)
        ym = y[m]
        phase[SXX] += xn * xn
        phase[SXD] += xn * dn
        phase[SDD] += dn * dn
        phase[SX] += xn
        phase[SD] += dn
        phase[SXY] += xn * ym
        phase[SDY] += dn * ym
        phase[SY] += ym
    if wrap_sums:
        sums = [[wrap(value, SUM_BITS) for value in phase] for phase in sums]
    return sums


# solver

Fit = namedtuple("Fit", "alpha beta gamma")
SolveResult = namedtuple("SolveResult", "fail fits new_set errors means")


def fit_phase_detail(sums):
    """Every intermediate value of one phase's fit, as a dict.

    The dict holds the five covariances, shift s, the scaled terms, det, na,
    nb, and alpha, beta, t and gamma when det > 0 (None otherwise).
    """
    n = PHASE_SAMPLES
    sx = clamp(sums[SX], -(1 << 24), (1 << 24) - 1)
    sd = clamp(sums[SD], -(1 << 24), (1 << 24) - 1)
    sy = clamp(sums[SY], -(1 << 24), (1 << 24) - 1)

    wide = {
        "Cxx": n * sums[SXX] - sx * sx,
        "CxD": n * sums[SXD] - sx * sd,
        "CDD": n * sums[SDD] - sd * sd,
        "Cxy": n * sums[SXY] - sx * sy,
        "CDy": n * sums[SDY] - sd * sy,
    }

    low, high = signed_limits(24)
    shift = 0
    while not all(low <= (value >> shift) <= high for value in wide.values()):
        shift += 1
    cxx, cxd, cdd, cxy, cdy = (value >> shift for value in wide.values())

    det = cxx * cdd - cxd * cxd
    na = cxy * cdd - cxd * cdy
    nb = cxx * cdy - cxd * cxy

    detail = dict(wide)
    detail.update(shift=shift, cxx=cxx, cxd=cxd, cdd=cdd, cxy=cxy, cdy=cdy,
                  det=det, na=na, nb=nb, alpha=None, beta=None, t=None,
                  gamma=None)
    if det <= 0:
        return detail

    alpha = clamp_signed(trunc_div(na << 24, det), FIT_BITS)
    beta = clamp_signed(trunc_div(nb << 24, det), FIT_BITS)
    t = (sy << 24) - alpha * sx - beta * sd
    gamma = clamp_signed(trunc_div(t, n << 16), FIT_BITS)
    detail.update(alpha=alpha, beta=beta, t=t, gamma=gamma)
    return detail


def fit_phase(sums):
    """Fit (alpha, beta, gamma) of one phase, or None when det <= 0."""
    detail = fit_phase_detail(sums)
    if detail["alpha"] is None:
        return None
    return Fit(detail["alpha"], detail["beta"], detail["gamma"])


def solve(sums, active_set, step):
    """Solver of the plan: fits, new shadow set and the fail flag.

    Returns SolveResult(fail, fits, new_set, errors, means). fits has None
    for a phase whose det <= 0. errors holds (eg, ec, eo) per phase and
    means (abar, bbar, gbar, r), both None where the fit failed before them.
    On failure new_set is the active set, as the shadow set was copied.
    """
    check_set(active_set)
    if not 0 <= step <= STEP_MAX:
        raise ValueError("step is a 9-bit value")
    active_set = tuple(active_set)

    fits = [fit_phase(phase) for phase in sums]
    if any(fit is None for fit in fits):
        return SolveResult(True, fits, active_set, None, None)

    abar = sum(fit.alpha for fit in fits) >> 2
    bbar = sum(fit.beta for fit in fits) >> 2
    gbar = sum(fit.gamma for fit in fits) >> 2
    if abar < (1 << 12):
        return SolveResult(True, fits, active_set, None, (abar, bbar, gbar, None))
    r = (1 << 36) // abar

    errors = []
    new_set = []
    for fit, coef in zip(fits, active_set):
        eg = clamp_signed(((fit.alpha - abar) * r) >> 20, 32)
        ec = clamp_signed(((fit.beta - bbar) * r) >> 20, 32)
        eo = clamp_signed(((fit.gamma - gbar) * r) >> 14, 32)
        errors.append((eg, ec, eo))

        dg = (-(step * eg)) >> 7
        dc = (-(step * ec)) >> 8
        do = (-(step * eo)) >> 12
        new_set.append(Coef(
            clamp(coef.gain + dg, 0, (1 << GAIN_BITS) - 1),
            clamp_signed(coef.delay + dc, DELAY_BITS),
            clamp_signed(coef.offset + do, OFFSET_BITS)))

    return SolveResult(False, fits, tuple(new_set), errors, (abar, bbar, gbar, r))


# update

@dataclass
class UpdateResult:
    """Outcome of one calibration update, as the registers report it.

    sums, fits and solution are None when the lag search failed the update.
    """
    result: int
    lag: int
    peak: int
    found: bool
    corr: list
    sums: list
    fits: list
    new_set: tuple
    solution: SolveResult
    weak: bool = False
    ambiguous: bool = False


def update(x_capture, y_orx, K, active_set, step):
    """One update from the captures: lag search, accumulation and solver.

    result is RESULT_WRITTEN or RESULT_FAILED. new_set is the shadow set
    after the update (the active set when it failed).
    """
    if len(x_capture) != REF_SAMPLES or len(y_orx) != OBS_SAMPLES:
        raise ValueError("captures hold 16,384 and 1,536 samples")
    for value in y_orx:
        if not ORX_MIN <= value <= ORX_MAX:
            raise ValueError(f"ORX sample {value} outside 12-bit signed range")

    search = correlate(x_capture, y_orx, K)
    if not search.found or search.weak or search.ambiguous:
        return UpdateResult(RESULT_FAILED, search.lag, search.peak, search.found,
                            search.corr, None, None, tuple(active_set), None,
                            search.weak, search.ambiguous)

    sums = ls_sums(x_capture, y_orx, K, search.lag)
    solution = solve(sums, active_set, step)
    result = RESULT_FAILED if solution.fail else RESULT_WRITTEN
    return UpdateResult(result, search.lag, search.peak, True, search.corr,
                        sums, solution.fits, solution.new_set, solution)


# analog loop

DacMismatch = namedtuple("DacMismatch", "gain offset skew",
                         defaults=((1.0,) * PHASES, (0.0,) * PHASES,
                                   (0.0,) * PHASES))
DacMismatch.__doc__ = ("Per-phase DAC gain (1.0 nominal), offset in 16-bit "
                       "LSB and timing skew in DAC sample periods (late is positive).")


def sinc(value):
    if value == 0.0:
        return 1.0
    return math.sin(math.pi * value) / (math.pi * value)


def interpolate(samples, time, half_taps=24):
    """Band-limited value of a sample list at a real-valued position.

    A Blackman-windowed sinc of 2*half_taps+1 taps, samples outside read 0.
    """
    base = math.floor(time + 0.5)
    if time == base:
        return float(sample_at(samples, base))
    span = half_taps + 1
    value = 0.0
    for k in range(-half_taps, half_taps + 1):
        offset = time - (base + k)
        window = (0.42 + 0.5 * math.cos(math.pi * offset / span)
                  + 0.08 * math.cos(2 * math.pi * offset / span))
        value += sample_at(samples, base + k) * sinc(offset) * window
    return value


def feedback_receiver(stream, K, obs_start, loop_delay, mismatch=DacMismatch(),
                      count=OBS_SAMPLES, path_gain=1.0, noise_rms=0.0, seed=0):
    """ORX samples as the feedback receiver delivers them.

    stream is the corrected DAC sample stream, index = stream position (the
    flattened output words, aligned with the input). ORX sample m sees DAC
    sample n = obs_start - loop_delay + K*m, emitted by phase p = n mod 4 as
    gain[p] * v(n - skew[p]) + offset[p], where v is the band-limited
    interpolation of the stream. The value is scaled by path_gain / 16 to
    12 bits, Gaussian noise of noise_rms ORX LSB is added from a
    random.Random(seed), and the result is rounded half up and saturated.
    Crosstalk between phases inside the DAC is not modelled.
    """
    generator = random.Random(seed)
    first = obs_start - loop_delay
    orx = []
    for m in range(count):
        n = first + K * m
        p = n % PHASES
        value = (mismatch.gain[p] * interpolate(stream, n - mismatch.skew[p])
                 + mismatch.offset[p])
        value *= path_gain / 16.0
        if noise_rms:
            value += generator.gauss(0.0, noise_rms)
        orx.append(clamp(math.floor(value + 0.5), ORX_MIN, ORX_MAX))
    return orx


def differentiator_slope(tones):
    """D per unit slope that a least-squares fit sees for a set of tones.

    The differentiator's response at w radians per sample is
    2*(8*sin(w) - sin(2*w)), which is 12*w only at low frequency. A fit of
    a skew on D settles at sum(H^2) / sum(H*w), weighted by tone power.
    """
    power = [(2 * math.pi * frequency, amplitude * amplitude)
             for frequency, amplitude, _ in tones]
    response = [(w, 2 * (8 * math.sin(w) - math.sin(2 * w)), weight)
                for w, weight in power]
    return (sum(h * h * weight for _, h, weight in response)
            / sum(h * w * weight for w, h, weight in response))


def effective_mismatch(mismatch, active_set, slope=12.0):
    """Per-phase gain, skew and offset that the loop shows through active_set.

    Gain is relative (1.0 nominal), skew in DAC samples less the delay
    coefficient's correction (slope is D per unit slope, see
    differentiator_slope), offset in 16-bit LSB. Used to judge convergence.
    """
    gains = [mismatch.gain[p] * active_set[p].gain / GAIN_ONE for p in range(PHASES)]
    skews = [mismatch.skew[p] - slope * active_set[p].delay / (1 << 20)
             for p in range(PHASES)]
    offsets = [mismatch.gain[p] * active_set[p].offset / 4.0 + mismatch.offset[p]
               for p in range(PHASES)]
    return gains, skews, offsets


def spread(values):
    """Largest departure of any value from the mean of all."""
    mean = sum(values) / len(values)
    return max(abs(value - mean) for value in values)


def loop_update(words, active_set, K, first_word, obs_start, loop_delay,
                step=128, mismatch=DacMismatch(), path_gain=1.0,
                noise_rms=0.0, seed=0):
    """Corrector, analog loop and update in one call.

    words feed the corrector with active_set, the reference capture starts at
    word first_word and the feedback receiver sees the output as in
    feedback_receiver. The expected lag is obs_start - loop_delay -
    8*first_word. Returns (UpdateResult, capture, orx samples).
    """
    out_words = correct_stream(words, active_set)
    stream = stream_samples(out_words)
    capture = reference_capture(words, first_word)
    orx = feedback_receiver(stream, K, obs_start, loop_delay, mismatch,
                            path_gain=path_gain, noise_rms=noise_rms, seed=seed)
    return update(capture, orx, K, active_set, step), capture, orx


# signal generators

def quantize(value):
    """Round half up to a 16-bit sample with saturation."""
    return clamp(math.floor(value + 0.5), SAMPLE_MIN, SAMPLE_MAX)


def multitone(count, tones):
    """Sum of tones, each (frequency in DAC rates, amplitude in LSB, phase in radians)."""
    return [quantize(sum(amplitude * math.cos(2 * math.pi * frequency * n + phase)
                         for frequency, amplitude, phase in tones))
            for n in range(count)]


def random_tones(rms, band=(0.01, 0.35), tones=64, seed=0):
    """Seeded table of equal tones at random frequencies in band and random phases."""
    generator = random.Random(seed)
    amplitude = rms * math.sqrt(2.0 / tones)
    return [(generator.uniform(*band), amplitude, generator.uniform(0, 2 * math.pi))
            for _ in range(tones)]


def random_bandlimited(count, rms, band=(0.01, 0.35), tones=64, seed=0):
    """Seeded random band-limited signal, band in fractions of the DAC rate."""
    return multitone(count, random_tones(rms, band, tones, seed))


def r1_tone(count, frequency=1.5e9, dac_rate=DAC_RATE_F1, phase=0.3):
    """Full-scale tone (amplitude 32767), by default 1.5 GHz at the F1 DAC rate."""
    return multitone(count, [(frequency / dac_rate, 32767.0, phase)])


def words_from_samples(samples, valid=True):
    """Words of eight samples, zero-padded to a whole word.

    valid is one flag for every word or a list of one flag per word.
    """
    padded = list(samples) + [0] * (-len(samples) % LANES)
    count = len(padded) // LANES
    flags = [valid] * count if isinstance(valid, bool) else list(valid)
    return [(bool(flags[w]), padded[LANES * w:LANES * w + LANES])
            for w in range(count)]
