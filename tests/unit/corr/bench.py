import hashlib
import math
import os
import re
import subprocess
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = Path(os.environ.get("BRORA_RTL", ROOT / "rtl")).resolve()
BUILD = ROOT / "build" / "corr"

REF_SAMPLES = 16384
OBS_SAMPLES = 1536
WINDOW = 64
LAGS = 1024
SUM_W = 40

UNITS = {
    "correlator": ["brora_ls_csa.sv", "brora_ls_mul.sv", "brora_corr_square.sv", "brora_corr_lane.sv", "brora_corr_log.sv",
                   "brora_corr_rank.sv", "brora_correlator.sv"],
    "ls_accum": ["brora_ls_csa.sv", "brora_ls_mul.sv", "brora_ls_sum.sv", "brora_ls_accum.sv"],
}


def build(unit, lanes=8):
    """Compile one bench with Icarus for a LAG_LANES value. The package is
    copied with that value, since it is a package constant. Icarus is used
    because the gated unit clock is derived from the core clock, which it
    schedules as the language defines."""
    tag = hashlib.sha1(str(RTL).encode()).hexdigest()[:8]
    work = BUILD / f"{unit}_{lanes}_{tag}"
    work.mkdir(parents=True, exist_ok=True)
    package = (RTL / "brora_pkg.sv").read_text()
    package, count = re.subn(r"(localparam int LAG_LANES = )\d+;", rf"\g<1>{lanes};", package)
    assert count == 1, "LAG_LANES not found in brora_pkg.sv"
    (work / "brora_pkg.sv").write_text(package)
    sources = [work / "brora_pkg.sv"] + [RTL / name for name in UNITS[unit]]
    sources += [HERE / "xbar_model.sv", HERE / "obs_model.sv", HERE / f"{unit}_tb.sv"]
    binary = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", f"{unit}_tb"]
    command += [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"iverilog failed for {unit}:\n{result.stdout}\n{result.stderr}")
    return binary


def write_capture(folder, x, y):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "ref.hex", "w") as out:
        for value in x:
            out.write(f"{int(value) & 0xffff:04x}\n")
    with open(folder / "obs.hex", "w") as out:
        for word in range(OBS_SAMPLES // 4):
            bits = 0
            for slot in range(4):
                bits |= (int(y[4 * word + slot]) & 0xfff) << (12 * slot)
            out.write(f"{bits:012x}\n")


def simulate(binary, folder, plusargs):
    command = ["vvp", "-n", str(binary), f"+ref={folder / 'ref.hex'}", f"+obs={folder / 'obs.hex'}"]
    command += plusargs
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (folder / "sim.log").write_text(output)
    errors = re.search(r"^ERRORS (\d+)$", output, re.M)
    assert result.returncode == 0, f"simulation failed:\n{output[-3000:]}"
    assert errors is not None, f"simulation gave no error count:\n{output[-3000:]}"
    assert int(errors.group(1)) == 0, f"bench reported errors:\n{output[-3000:]}"
    return output


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# reference arithmetic

LOG_UNIT = 1 << 16
LOG_TABLE = [round(LOG_UNIT * math.log2(1 + i / 64)) for i in range(65)]


def table_log(value):
    """log2 of a positive integer in units of 2^-16, from 64 table points
    with linear interpolation on the 16 bits below the leading one."""
    e = value.bit_length() - 1
    x = ((value - (1 << e)) << 16) >> e
    index = x >> 10
    slope = LOG_TABLE[index + 1] - LOG_TABLE[index]
    return LOG_UNIT * e + LOG_TABLE[index] + (slope * (x & 1023)) // 1024


def log_score(c, e):
    """2 lg|C| - lg E, the score of a lag with a non-zero C."""
    return 2 * table_log(abs(c)) - table_log(e)


def correlate(x, y, k, score=None):
    """Returns (found, lag, peak), the 1,024 correlation values and the
    1,024 reference energies. The winner is the lag of the highest score,
    a lag replacing it only with a higher one, and each remainder modulo 4
    keeps its own best lag alike. found is 0 when every C is zero (lag and
    peak 0 too), when the winner's shortfall lg Y - L(w) from the ORX energy
    Y of the window is above one unit, or when the best lag of another
    remainder scores within four times that shortfall (at least 64)."""
    score = score or log_score
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y[:WINDOW], dtype=np.int64)
    index = k * np.arange(WINDOW)[:, None] + np.arange(LAGS)[None, :]
    taps = x[index]
    c = [int(v) for v in y @ taps]
    e = [int(v) for v in (taps * taps).sum(axis=0)]
    orx_energy = sum(int(v) * int(v) for v in y)
    scores = {}
    best = None
    class_best = [None] * 4
    for d in range(LAGS):
        if c[d] == 0:
            continue
        scores[d] = score(c[d], e[d])
        if best is None or scores[d] > scores[best]:
            best = d
        if class_best[d % 4] is None or scores[d] > scores[class_best[d % 4]]:
            class_best[d % 4] = d
    if best is None:
        return (0, 0, 0), c, e
    peak = abs(c[best]) >> 2
    if score is not log_score:
        return (1, best, peak), c, e
    rivals = [lag for lag in class_best if lag is not None and lag % 4 != best % 4]
    shortfall = table_log(orx_energy) - scores[best]
    weak = shortfall > LOG_UNIT
    close = any(scores[best] - scores[lag] <= 4 * max(shortfall, 64) for lag in rivals)
    return (0 if weak or close else 1, best, peak), c, e


def ls_sums(x, y, k, lag, wrap=True):
    """Returns sums[phase][kind] in SUM_* order, wrapped to 40 bits."""
    def tap(i):
        return int(x[i]) if 0 <= i < REF_SAMPLES else 0

    sums = [[0] * 8 for _ in range(4)]
    for m in range(OBS_SAMPLES):
        n = k * m + lag
        d = tap(n - 2) - 8 * tap(n - 1) + 8 * tap(n + 1) - tap(n + 2)
        dp = (d + 8) >> 4
        xn = tap(n)
        ym = int(y[m])
        terms = (xn * xn, xn * dp, dp * dp, xn, dp, xn * ym, dp * ym, ym)
        for kind, term in enumerate(terms):
            sums[n % 4][kind] += term
    if wrap:
        sums = [[to_signed(value, SUM_W) for value in row] for row in sums]
    return sums


def parse_correlator(output):
    runs = {}
    for match in re.finditer(r"^RESULT run=(\d+) found=(\d+) lag=(\d+) peak=(\d+) cycles=(\d+)$",
                             output, re.M):
        run, found, lag, peak, cycles = (int(v) for v in match.groups())
        runs[run] = ((found, lag, peak), cycles)
    return runs


def parse_ls(output):
    runs = {}
    for match in re.finditer(r"^RESULT run=(\d+) lag=(\d+) cycles=(\d+)$", output, re.M):
        run, lag, cycles = (int(v) for v in match.groups())
        runs[run] = {"lag": lag, "cycles": cycles, "sums": [[None] * 8 for _ in range(4)]}
    for match in re.finditer(r"^SUM run=(\d+) phase=(\d+) kind=(\d+) value=([0-9a-fA-F]+)$",
                             output, re.M):
        run, phase, kind = (int(v) for v in match.groups()[:3])
        runs[run]["sums"][phase][kind] = to_signed(int(match.group(4), 16), SUM_W)
    return runs


def load_model():
    """The project model, or None while it does not exist."""
    path = ROOT / "model" / "brora_model.py"
    if not path.exists():
        return None
    import importlib.util
    spec = importlib.util.spec_from_file_location("brora_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module
