import csv
import json
import os
import re
import sys
from pathlib import Path

build = Path(os.environ["BUILD_DIR"])
signoff = Path(os.environ["INTEGRATION_SIGNOFF_DIR"])
out = Path(os.environ["INTEGRATION_DIR"])
macros = os.environ["MACROS"].split()
functional = {"func_f1": "clk_f1", "func_f2": "clk_f2"}
clocks = ["core_clk", "aclk", "orx_clk"]


def fail(message):
    sys.exit(f"integration-figures: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def write(name, rows, notes=()):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows if column < len(row)) for column in range(max(map(len, rows)))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    (out / name).write_text("\n".join([*lines, *notes]) + "\n")


def ps(value):
    return f"{value:.1f}"


def item(check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    fail(f"report.json: no item {check}/{name}")


# clock check logs, one mode and corner each
def clock_check(mode, corner):
    path = build / "check_clocks" / f"{mode}.{corner}.log"
    figures = {}
    macro_pins = []
    ends = {}
    for line in read(path).splitlines():
        if line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE (\S+) (-?[0-9.]+)", line)
            if not match:
                fail(f"{path}: unread line '{line}'")
            figures[match[1]] = float(match[2])
        elif line.startswith("INFO") and " macro clock pin " in line:
            match = re.fullmatch(r"INFO (\S+) +macro clock pin (\S+) at (-?[0-9.]+) ps", line)
            if not match:
                fail(f"{path}: unread line '{line}'")
            macro_pins.append((match[1], match[2], float(match[3])))
        elif line.startswith("INFO") and " earliest " in line:
            match = re.fullmatch(r"INFO (\S+) +earliest (\S+), latest (\S+)", line)
            if not match:
                fail(f"{path}: unread line '{line}'")
            ends[match[1]] = (match[2], match[3])
    for clock in clocks:
        for key in ("sinks", "min_ps", "mean_ps", "max_ps", "skew_ps"):
            if f"{clock}_{key}" not in figures:
                fail(f"{path}: no FIGURE {clock}_{key}")
    return figures, macro_pins, ends


rows = [["mode", "corner", "pin", "clock", "sinks", "min", "mean", "max", "skew", "earliest", "latest"]]
macro_rows = [["mode", "corner", "banks_clk", "rf_rclk", "rf_wclk"]]
means = {}
for mode, pin in functional.items():
    for corner in ("ss", "ff"):
        figures, macro_pins, ends = clock_check(mode, corner)
        for clock in clocks:
            source = "orx_clk" if clock == "orx_clk" else pin
            values = [figures[f"{clock}_{key}"] for key in ("min_ps", "mean_ps", "max_ps", "skew_ps")]
            if clock not in ends:
                fail(f"{mode} {corner}: no earliest and latest {clock} sink")
            rows.append([mode, corner, source, clock, int(figures[f"{clock}_sinks"]), *map(ps, values), *ends[clock]])
        means[mode, corner] = figures["core_clk_mean_ps"]
        ranges = []
        for clock, macro_pin in (("core_clk", "/clk"), ("core_clk", "/rclk"), ("orx_clk", "/wclk")):
            times = [time for name, pin_name, time in macro_pins if name == clock and pin_name.endswith(macro_pin)]
            if not times:
                fail(f"{mode} {corner}: no {macro_pin[1:]} macro clock pin on {clock}")
            ranges.append(f"{min(times):.1f}-{max(times):.1f}")
        macro_rows.append([mode, corner, *ranges])
notes = [f"core_clk mean insertion, F1 against F2 at {corner}: {ps(abs(means['func_f1', corner] - means['func_f2', corner]))}" for corner in ("ss", "ff")]
report = json.loads(read(signoff / "report.json"))
figures = report["figures"]
notes.append(f"port registers from their mean, sign-off's port_skew_ns: {ps(1000 * figures['port_skew_ns'])}")
write("insertion.txt", rows, notes)
write("macro_clock_pins.txt", macro_rows)

rows = [["corner", "clock", "skew"]]
for corner in ("ss", "ff"):
    figures_shift = clock_check("scan_shift", corner)[0]
    rows += [[corner, clock, ps(figures_shift[f"{clock}_skew_ps"])] for clock in clocks]
write("shift_skew.txt", rows)

# the per-session figures from integration_figures.tcl
sessions = {}
for mode in ("func_f1", "func_f2", "scan_shift"):
    for corner in ("ss", "tt", "ff"):
        path = out / f"{mode}.{corner}.txt"
        values = {}
        for line in read(path).splitlines():
            # port and forwarded-clock lines are the read-back's
            if re.fullmatch(r"(port (setup|hold) \w+ \S+|forwarded) (rise|fall) (min |max )?-?[0-9.]+", line):
                continue
            match = re.fullmatch(r"(reference|mean|pin|setup|hold) (\S+)(?: \S+)? (-?[0-9.]+)", line)
            if not match:
                fail(f"{path}: unread line '{line}'")
            values[match[1], match[2]] = float(match[3])
        sessions[mode, corner] = values


def figure(mode, corner, kind, name):
    values = sessions[mode, corner]
    if (kind, name) not in values:
        fail(f"{mode}.{corner}.txt has no {kind} {name}")
    return values[kind, name]


rows = [["mode", "corner", "core_ref", "aclk_mean", "axi_aclk", "orx_ref"]]
for mode, corner in sessions:
    rows.append([mode, corner, *(ps(figure(mode, corner, kind, name)) for kind, name in
                                 (("reference", "core_clk"), ("mean", "aclk"), ("pin", "axi_aclk"), ("reference", "orx_clk")))])
write("reference_arrivals.txt", rows)

rows = [["interface", "setup_f1_ss", "setup_f2_ss", "hold_func_ff", "setup_shift_ss", "hold_shift_ff"]]
for name in ("sample_input", "dac_output", "observation", "bus_inputs", "bus_outputs", "resets", "scan_in", "scan_out"):
    functional_setup = [ps(figure(mode, "ss", "setup", name)) if name != "scan_out" else "-" for mode in functional]
    functional_hold = ps(min(figure(mode, "ff", "hold", name) for mode in functional)) if name not in ("scan_out", "resets") else "-"
    shift_hold = ps(figure("scan_shift", "ff", "hold", name)) if name != "resets" else "-"
    rows.append([name, *functional_setup, functional_hold, ps(figure("scan_shift", "ss", "setup", name)), shift_hold])
write("port_margins.txt", rows)

# scan chains as stitched, and the shift simulation on the final netlist
chains = {}
path = build / "scan" / "reports" / "chains.txt"
for line in read(path).splitlines():
    header = re.fullmatch(r"chain (\d+) flops (\d+) lockup_latches (\d+) inverted ([01])", line)
    member = re.fullmatch(r"(flop|latch) (\S+) (\S+)", line)
    if header:
        chain = chains.setdefault(int(header[1]), {"stated": header, "flop": 0, "latch": 0, "roots": []})
    elif member and chains:
        chain[member[1]] += 1
        if member[3] not in chain["roots"]:
            chain["roots"].append(member[3])
    else:
        fail(f"{path}: unread line '{line}'")
if not chains:
    fail(f"{path} holds no chain")
rows = [["chain", "flops", "latches", "inverts", "roots"]]
for number, chain in sorted(chains.items()):
    stated = chain["stated"]
    if (int(stated[2]), int(stated[3])) != (chain["flop"], chain["latch"]):
        fail(f"{path}: chain {number} states {stated[2]} flops and {stated[3]} latches, lists {chain['flop']} and {chain['latch']}")
    rows.append([number, chain["flop"], chain["latch"], "yes" if stated[4] == "1" else "no", " ".join(chain["roots"])])
rows.append(["total", sum(chain["flop"] for chain in chains.values()), sum(chain["latch"] for chain in chains.values())])
text = read(build / "check_scan" / "scan_shift.log")
cycles = re.search(r"^(\d+) cycles at (\d+) ns$", text, re.M)
verdict = re.search(r"^SCAN SHIFT (PASS|FAIL)$", text, re.M)
if not cycles or not verdict:
    fail("check_scan/scan_shift.log has no cycle count or verdict")
write("scan_chains.txt", rows, [f"shift simulation: {cycles[1]} cycles at {cycles[2]} ns, SCAN SHIFT {verdict[1]}"])

# power at TT and the static drop, as the sign-off gives them
instances = list(csv.DictReader(read(signoff / "power" / "instances.tsv").splitlines(), delimiter="\t"))
macro_rows = [row for row in instances if row["cell"] in macros]
if not macro_rows:
    fail("power/instances.tsv lists no macro")
macro_liberty = 1000 * sum(float(row["total_w"]) for row in macro_rows)
macro_leakage = 1000 * sum(float(row["leakage_w"]) for row in macro_rows)
pins = re.search(r"of (\d+) pins", item("power", "annotated"))
if not pins:
    fail("report.json: power/annotated gives no pin count")
rows = [["group", "mW"]]
for label, key in (("clock", "clock_power_mw"), ("registers", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                   ("macros", "macro_power_mw"), ("total", "power_mw"), ("leakage", "leakage_power_mw")):
    rows.append([label, f"{figures[key]:.2f}"])
rows += [["macro_liberty", f"{macro_liberty:.2f}"], ["macro_stated", f"{figures['macro_power_mw'] - macro_liberty:.2f}"],
         ["macro_leakage", f"{macro_leakage:.2f}"], ["workload_ns", f"{figures['workload_ns']:.1f}"],
         ["energy_nJ", f"{figures['workload_energy_nj']:.1f}"], ["pins", pins[1]]]
write("power.txt", rows)

rows = [["rail", "drop_pct", "drop_mV", "worst_at", "x_um", "y_um"]]
for rail in ("VDD", "VSS"):
    match = re.fullmatch(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", item("ir", f"drop/{rail}"))
    if not match:
        fail(f"report.json: ir/drop/{rail} not read")
    rows.append([rail, *match.groups()])
write("static_drop.txt", rows)

bumps = re.findall(r"FLW-0072\] (\S+): (\d+) bumps, (\d+) feed points", read(build / "pdn" / "bumps.log"))
if sorted(rail for rail, *_ in bumps) != ["VDD", "VSS"]:
    fail("pdn/bumps.log does not give both rails' bumps")
write("bumps.txt", [["rail", "bumps", "feed_points"], *bumps])

# the sign-off's slack by mode and corner, and what it did not pass
# from the check's items, since the setup figure is the worse of setup and
# recovery
kinds = ("setup", "recovery", "output_setup", "hold", "output_hold")


def item_slack(kind, mode, corner):
    text = item("slack", f"{kind}/{mode}/{corner}")
    match = re.match(r"(-?[0-9.]+) ns ", text)
    if not match:
        fail(f"report.json: slack/{kind}/{mode}/{corner} reads '{text}'")
    return 1000 * float(match[1])


rows = [["mode", "corner", *kinds]]
for mode in ("func_f1", "func_f2", "scan_shift"):
    for corner in ("SS", "TT", "FF"):
        rows.append([mode, corner, *(ps(item_slack(kind, mode, corner)) for kind in kinds)])
notes = [f"verdict {report['verdict']}"]
for name, check in report["checks"].items():
    if check["status"] not in ("pass", "n/a"):
        notes.append(f"{check['status']} {name}")
        notes += [f"  {entry['name']}: {entry['text']}" for entry in check["items"] if entry["status"] != "pass"]
write("signoff.txt", rows, notes)
