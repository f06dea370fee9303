# Brora-DPD

Brora-DPD is the interleave-mismatch corrector for one transmit channel of an
RF-sampling DAC. Every core cycle it takes eight 16-bit samples from the
upconverter and returns them to the DAC retimers ten cycles later, corrected
for each of the four DAC phases' gain, offset and timing error. In the
background it captures the stream and the feedback receiver, finds the loop
delay, fits the four phases by least squares and writes new shadow
coefficients. The block is one flat ASAP7 level, `brora_dpd`, with eight
256x128 reference banks and three 128x64 observation register files, for
1105.92 MHz (F1), 860.16 MHz (F2) and scan shift.

![floorplan](runs/floorplan.png)

The floorplan of run r09's final layout, drawn by `make floorplan-image`:
the banks stand along the north edge in facing pairs and the register files
in the south-west corner above the observation pins. The stream corrector
fills the south band above the sample pins, the correlator the north centre,
and the least-squares accumulator and solver the middle band. Black lines are
the clock trunk. The routed layout is `runs/layout.png`.

**Status: not signed off.** The last clean-checkout run, r15
(`runs/r15_clean_checkout.rst`, `make signoff` on a fresh clone of commit
76d9b85 with the ECO of 1f966a1), passes setup and hold in every mode and
corner (setup +3.4 ps at SS in func_f1, hold +10.2 ps at FF) and every
project check, with 24 sign-off checks passing. It fails crossings, because
two synchronizer first stages fed scan lockup latches, and leaves two pins at
339.1 ps against the 320 ps slew limit at SS; both are fixed in the flow
(commit fad895c) and not yet judged by a sign-off run. The rebuilt check
fails because the committed views are r11's. The best single database
remains r14b (`runs/r14_latches_in_scan.rst`), on which every sign-off check
but rebuilt passes, but its netlist is not the one a clean checkout gives.
Release 1.0 has not been made. Every miss stands in `signoff/pending` with
its figure.

## RTL freeze

The RTL is frozen at commit 449e228 (the clock mux handshake change that the
four-state simulation called for). Its synthesized netlist has 95,895 cells
and 12,599.5 um2 of cell area; with the eleven macros' 12,078.5 um2 the 53%
starting utilization gives a core of 305.134 x 152.580 um at (2.160, 1.080)
and a die of 309.480 x 154.740 um (53.01% at the floorplan, runs/r07 and
r08). Later RTL changes need a reason from a report, a review case or a
failing test.

## Targets

Figures from run r14's final layout (scan stage and ECO of commits e8e6322
and dc11066 on r12's netlist and placement, build folder), unless a row names
another run.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` |
| latency, input pin to output pin | at most 10 core cycles | 10 | every bench run |
| update length | 6,000 + 96,000 / lanes (30,000 at 4 lanes) | 22,846 in `test=workload` | bench |
| lag lanes | 4 to 16 | 4 | r01 |
| cells | about 50,000 (estimate) | 95,895 synthesized, 106,401 placed on the final layout | r14 |
| setup at SS, all modes | met | +3.1 ps func_f1, +210.1 ps func_f2, +4,300 ps scan_shift | sign-off |
| hold at FF (and TT, SS), all modes | met | +0.5 ps at FF, +11.9 ps at TT, +22.1 ps at SS in every mode | sign-off |
| slew, capacitance | within the Liberty limits | none over at SS in r14b; r14: 7 pins over 320 ps, worst 348.4 ps, before the SLVT step's slew swaps | sign-off |
| SLVT share | at most 35% of cells | 8.09% (8,611 of 106,401 cells) on the final layout | `make check-slvt` |
| starting utilization | 53% | 53.01% at the floorplan | r07 |
| outline | twice as wide as tall, long side south; die area at most 47,889 um2 | 309.48 x 154.74 um die, 47,888.9 um2 | r07 |
| signal routing | M1 to M7 | M2 to M7, pins on M1; 0 global-route overflow, 0 detailed-route violations, 0 markers in the sign-off's router check | r14 |
| core_clk insertion from either pin | at most 350 ps | 333.0 ps at SS (F2), banks and register files included | `make check-clocks-final` |
| insertion from clk_f1 and clk_f2 | within 20 ps | 8.5 ps at SS, 4.9 ps at FF | `make check-clocks-final` |
| skew per domain | at most 80 ps | core_clk 70.2 ps, aclk 11.7 ps, orx_clk 34.6 ps at SS; in scan_shift 70.2, 24.5 and 34.6 ps | `make check-clocks-final` |
| aclk insertion | at most 420 ps | 379.5 ps at SS in F2 | `make check-clocks-final` |
| clock-pin slew at TT | at most 60 ps | 36.2 ps | sign-off |
| static IR drop | at most 3% per rail | 2.42% on VDD, 1.64% on VSS | sign-off |
| power at TT, workload | | 120.6 mW, of which the macros about 83 mW (estimate: typical-only macro views) | sign-off |
| clock switch, shortest core_clk phase | at least 452 ps | 452 ps high and low, both directions of the switch | `make check-switch-clock` (CI) |
| scan chains | every flop but the reset synchronizers' first stages | 8 chains of 1,517 or 1,518 flops, 7 lockup latches | scan stage |
| scan shift through every chain | passes | SCAN SHIFT PASS on the final netlist | `make check-scan-final` |
| four-state control outputs after reset | none unknown | none, divider starting at 0 and at 1 | `make check-four-state` |
| bench coverage | 90% of lines and branches | 97.7% | CI |
| mutants caught | 85% of all, 70% of control | 96.7% and 95% | CI |
| sign-off in func_f1, func_f2, scan_shift at SS and FF | SIGNOFF PASS | r14b: 26 checks pass, rebuilt fails (committed views are r11's); SIGNOFF FAIL in the clean-checkout run r12; misses listed in `signoff/pending` | r12, r14b |

## What is closed and what is open

Closed:
- specification, interface, review table and integration notes (`doc/`);
- the bit-exact reference model, the whole RTL at full size (frozen), unit
  tests and the self-checking testbench, with coverage and mutants in CI;
- the clock switch check on core_clk itself, through a probe bound onto the
  net in a project run of the switch test (`make check-switch-clock`);
- the flow from synthesis to GDS on one database, the ECO stage (clock pins,
  setup, hold one corner a session, a whole route, an SLVT swap on the
  routed database), fill, GDS, netlists and SPEF; on r14b's final layout:
  setup and hold in every mode and corner, signal and clock-pin slew, routing rules,
  static IR drop on both rails, DRC, LVS, the bounds of every crossing, the
  project's clock check, scan shift, four-state and SLVT;
- a clock branch of its own for each channel of facing bank pins, which
  brings core_clk insertion and skew within their limits (r13: 306.3 and
  45.9 ps; r14: 333.0 and 70.2 ps), lockup latches clocked from their
  launching flop's leaf (aclk 379.5 ps in r14), and a clock check that
  measures scan_shift too;
- synthesis and a scan stage that give the same database on every run
  (four synthesis runs in different environments, and two clean builds
  through global route, compared byte for byte);
- hand-off views written by `make handoff` and kept in `views/` (abstract,
  timing models for three modes at SS and FF, written constraints, pin table
  with its order check), built from r11's final layout.

Open (each in `signoff/pending`):
- crossings and the slew limit, failed in r15 and fixed in the flow since,
  wait for a sign-off run; hold at FF passed by 0.5 ps in r14 and r14b and
  by 10.2 ps in r15, against 15 ps in the ECO's own view;
- release 1.0: views and a run agree only when both come from one build of
  one flow, and the committed views are r11's;
- the timing models carry no on-chip variation inside the block and keep
  only the latest clock-to-output path, so r15's read back inputs up to
  23.5 ps better for hold and 59 ps better for setup than the flat design;
  the scan_shift models give `axi_aclk` arcs below zero, and the functional
  models have no arc from the clock pins to `axi_aclk`
  (`runs/handoff_readback.rst`, `make readback`);
- the cell count is 1.9 times the estimate; the lag ranking keeps up with 4
  and 8 lag lanes only.

## Use

```
make synth          # Yosys: build/brora_dpd/synth/brora_dpd.v
make floorplan      # outline, macros on the track grid, pins, taps
make pdn            # power grid M1 to M9
make place          # scan flops, placement, repair, reports and picture
make scan           # eight scan chains by placement
make cts            # clock tree, constraints again, repair
make groute         # global route with repair
make droute         # detailed route and fill
make eco            # clock pins, setup, hold one corner a session, routing, SLVT swap
make final          # GDS, netlists, SPEF and the layout picture
make handoff        # abstract, pin table, timing models and written constraints
make views          # copies the hand-off views into views/
make floorplan-image  # runs/floorplan.png from the final layout
make signoff        # all of the above from a clean checkout, the sign-off run
                    # and the project's own checks (hours; outside CI)
make ci             # what CI runs (the test command)
```

The project's own checks: `make check-scan` (shift simulation through every
chain), `make check-clocks` (insertion, mode difference and skew per domain,
at SS and FF in every mode), `make check-four-state` (no control output
unknown after reset), `make check-slvt`, `make check-floorplan` (floorplan
and scan targets, in CI), `make check-switch-clock` (core_clk phases through
both clock switches, in CI), and the pin order check inside `make handoff`. Each stage keeps a checkpoint under
`build/brora_dpd/<stage>/` and reruns when the content of its inputs changes.
`build/` may be a link to a folder elsewhere. The SDC sets no clock-path
transition limit, so there is no clock-path slew script; the sign-off checks
clock-pin slew at the typical corner. `runs/signoff.csv` holds the figures of
run r14b, written by `signoff run --record`. CI took 14 minutes on a clean
clone of commit 76d9b85 at low priority beside two flow runs, one of them in
its 12-thread detailed route (6 of 6 steps passed), and 18 minutes on b4956df
with the machine to itself.

## Tools

The project needs the installed OpenROAD, OpenSTA, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, jq, the ORFS ASAP7 platform (`$FLOW_HOME/platforms/asap7`) and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation model of the register-file macro's pins |
| `tb/` | top-level testbench |
| `model/` | Python reference model and its tests |
| `tests/unit/` | unit benches of the RTL |
| `constraints/` | SDC for func_f1, func_f2 and scan_shift |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `views/` | hand-off views written by `make handoff` (generated) |
| `signoff/` | sign-off configuration, locked limits, drop-analysis feed points (generated by `make bumps`) and open items |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | run table and records |
