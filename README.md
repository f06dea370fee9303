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

The floorplan of run r17's final layout, drawn by `make floorplan-image`:
the banks stand along the north edge in facing pairs and the register files
in the south-west corner above the observation pins. The stream corrector
fills the south band above the sample pins, the correlator the north centre,
and the least-squares accumulator and solver the middle band. Black lines are
the clock trunk. The routed layout is `runs/layout.png`.

**Status: not signed off.** The last clean-checkout run, r17
(`runs/r17_clean_checkout.rst`, `make signoff` on a fresh clone of commit
f0da825), gives `SIGNOFF OPEN` with 27 sign-off checks passing in every mode
and corner: setup (+2.3 ps at SS in func_f1), hold (+9.2 ps at FF),
electrical, clocks, crossings, function, equivalence, routing, DRC, LVS,
static IR drop and power. The one open check is rebuilt, which compared the
views committed before r17 (r11's). r17's views are now committed, and the
signoff/pending list is empty, so the next clean-checkout run of this flow
is the release candidate: it signs off if its views equal r17's. A second
build of r17's ECO, final stage and views gave byte-equal databases,
netlists and models; its SDCs differed only in the order of four derate
lines, which the hand-off stage now sorts (commit e814dae, SDC views written
again from r17's layout). Run r18, on a fresh clone of commit 32dd7c6, was
byte-equal to r17 through detailed route and starting its ECO when this
was written; its clone predates that sort. Release 1.0 has not been made.

## RTL freeze

The RTL is frozen at commit 449e228 (the clock mux handshake change that the
four-state simulation called for). Its synthesized netlist has 95,895 cells
and 12,599.5 um2 of cell area; with the eleven macros' 12,078.5 um2 the 53%
starting utilization gives a core of 305.134 x 152.580 um at (2.160, 1.080)
and a die of 309.480 x 154.740 um (53.01% at the floorplan, runs/r07 and
r08). Later RTL changes need a reason from a report, a review case or a
failing test.

## Targets

Figures from run r17 (`make signoff` on a clean clone of commit f0da825),
unless a row names another run.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` |
| latency, input pin to output pin | at most 10 core cycles | 10 | every bench run |
| update length | 6,000 + 96,000 / lanes (30,000 at 4 lanes) | 22,846 in `test=workload` | bench |
| lag lanes | 4 to 16 | 4 | r01 |
| cells | about 50,000 (estimate) | 95,895 synthesized, 106,533 placed on the final layout | r17 |
| setup at SS, all modes | met | +2.3 ps func_f1, +229.5 ps func_f2, +4,286.8 ps scan_shift | sign-off |
| hold at FF (and TT, SS), all modes | met | +9.2 ps at FF, +18.6 ps at TT, +31.0 ps at SS in every mode | sign-off |
| slew, capacitance | within the Liberty limits | none over in any mode or corner | sign-off |
| SLVT share | at most 35% of cells | 8.17% (8,699 of 106,533 cells) on the final layout | `make check-slvt` |
| starting utilization | 53% | 53.01% at the floorplan | r07 |
| outline | twice as wide as tall, long side south; die area at most 47,889 um2 | 309.48 x 154.74 um die, 47,888.9 um2 | sign-off goals |
| signal routing | M1 to M7 | M2 to M7, pins on M1; 0 global-route overflow, 0 detailed-route violations, 0 markers in the sign-off's router check | r17 |
| core_clk insertion from either pin | at most 350 ps | 327.1 ps at SS (F2), banks and register files included | `make check-clocks-final` |
| insertion from clk_f1 and clk_f2 | within 20 ps | 3.3 ps at SS, 2.5 ps at FF | `make check-clocks-final` |
| skew per domain | at most 80 ps | core_clk 74.7 ps, aclk 33.2 ps, orx_clk 30.4 ps at SS, the same in scan_shift | `make check-clocks-final` |
| aclk insertion | at most 420 ps | 408.4 ps at SS in F2 | `make check-clocks-final` |
| clock-pin slew at TT | at most 60 ps | 39.7 ps | sign-off |
| static IR drop | at most 3% per rail | 2.42% on VDD, 1.63% on VSS | sign-off |
| power at TT, workload | | 120.9 mW, of which the macros about 83 mW (estimate: typical-only macro views) | sign-off |
| clock switch, shortest core_clk phase | at least 452 ps | 452 ps high and low, both directions of the switch | `make check-switch-clock` (CI) |
| scan chains | every flop but the reset synchronizers' first stages | 8 chains of 1,517 or 1,518 flops, 7 lockup latches | scan stage |
| scan shift through every chain | passes | SCAN SHIFT PASS on the final netlist, 1,758 shift cycles | `make check-scan-final` |
| four-state control outputs after reset | none unknown | none, divider starting at 0 and at 1 | `make check-four-state` |
| bench coverage | 90% of lines and branches | 97.7% | CI |
| mutants caught | 85% of all, 70% of control | 96.7% and 95% | CI |
| sign-off in func_f1, func_f2, scan_shift at SS and FF | SIGNOFF PASS | `SIGNOFF OPEN`: 27 checks pass, rebuilt open on the views committed before r17 (r11's) | r17 |

## What is closed and what is open

Closed:
- specification, interface, review table and integration notes (`doc/`);
- the bit-exact reference model, the whole RTL at full size (frozen), unit
  tests and the self-checking testbench, with coverage and mutants in CI;
- the clock switch check on core_clk itself, through a probe bound onto the
  net in a project run of the switch test (`make check-switch-clock`);
- the flow from synthesis to GDS on one database, the ECO stage (clock pins,
  setup, hold one corner a session, a whole route, an SLVT swap on the
  routed database), fill, GDS, netlists and SPEF; on r17's final layout,
  built from a clean checkout: setup and hold in every mode and corner,
  signal and clock-pin slew, routing rules, static IR drop on both rails,
  DRC, LVS, every crossing, the project's clock check, scan shift,
  four-state and SLVT;
- a clock branch of its own for each channel of facing bank pins, lockup
  latches clocked from their launching flop's leaf and never fed by a
  synchronizer's first stage, and a clock check that measures scan_shift
  too;
- a flow that repeats: synthesis, floorplan, power grid, scan, clock tree
  and global route gave byte-equal databases in two clean builds, and a
  second detailed route of one input at 12 threads gave byte-equal
  databases (`runs/r15_clean_checkout.rst`); the placement and clock-tree
  stages no longer mirror cells, which was the one difference found;
- hand-off views written by `make handoff` and kept in `views/` (abstract,
  timing models for three modes at SS and FF, written constraints, pin table
  with its order check), from r17's final layout, and read back as a top
  would by `make readback` (on r15's views, `runs/handoff_readback.rst`).

Open:
- release 1.0: the next `make signoff` on a clean clone must rebuild r17's
  views exactly for the rebuilt check to pass; every stage has now been
  built twice with byte-equal databases (r18 through global route, r15's
  detailed route, r17's ECO, final stage and views), but no single run has
  yet gone from a clean clone to a rebuilt check on views of its own flow;
- setup (+2.3 ps), hold at FF (+9.2 ps) and core_clk skew (74.7 ps against
  80) pass with little margin;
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
make integration-figures  # the integration notes' tables from a finished run
make readback       # the hand-off views read as the top reads them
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
run r17, written by `signoff run --record`. CI took 14.1 minutes (846 s) on a clean clone of commit 32dd7c6 with an
empty home folder beside a flow run, 12.4 minutes (744 s) on a clean
checkout of commit 8018ea3, 14 minutes on a clean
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
