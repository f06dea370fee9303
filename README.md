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

![layout](runs/layout.png)

The picture is the routed and filled layout of run r08 (`runs/r08_first_full_pass.rst`): banks along the north edge in two groups of facing pairs, register files in the south-west corner, logic in the middle and south bands.

**Status: not signed off.** One routed database of the full-size design (run r08) has been through the whole sign-off run in func_f1, func_f2 and scan_shift at SS, TT and FF: `SIGNOFF FAIL`. Function, equivalence, crossings, structure, placement, macros, grid, routing (no router violations), antennas, LVS, power, sdc and exceptions pass; setup in func_f1 (-19.3 ps), hold and removal in scan_shift, slew on the scan enable tree, clock-pin slew, static IR drop (8.7% and 11.0%), 18 DRC markers on M6 and M7, and the scan hops' bounds in the functional modes miss. The ECO stage is written but did not run on this database. Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 449e228 (the clock mux handshake change that the
four-state simulation called for). Its synthesized netlist has 95,895 cells
and 12,599.5 um2 of cell area; with the eleven macros' 12,078.5 um2 the 53%
starting utilization gives a core of 305.134 x 152.580 um at (2.160, 1.080)
and a die of 309.480 x 154.740 um (53.01% at the floorplan, runs/r07 and
r08). Later RTL changes need a reason from a report, a review case or a
failing test.

## Targets

Figures from run r08 (commit c44f71a) unless a row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` |
| latency, input pin to output pin | at most 10 core cycles | 10 | every bench run |
| update length | 6,000 + 96,000 / lanes (30,000 at 4 lanes) | 22,846 in `test=workload` | bench |
| lag lanes | 4 to 16 | 4 | r01 |
| cells | about 50,000 (estimate) | 95,895 synthesized, 97,931 placed | r08 |
| placed setup slack at SS, func_f1 | -45 ps or better | +23.9 ps (ideal clocks) | r08 |
| setup and hold at global route, SS and FF | met | +10.2 ps setup, +5.8 ps hold (flow's view) | r08 |
| SLVT share | at most 35% of cells | 8.39% (8,567 of 102,143 cells) on the final layout | `make check-slvt` |
| starting utilization | 53% | 53.01% at the floorplan | r08 |
| outline | twice as wide as tall, long side south | 309.48 x 154.74 um die | r08 |
| signal routing | M1 to M7 | M2 to M7, pins on M1; 0 global-route overflow, 0 detailed-route violations | r08 |
| core_clk insertion from either pin | at most 350 ps | 273 to 386 ps at SS, registers and macro clock pins; the banks' pins 350 to 386 ps (miss) | r08 tree, placement parasitics |
| insertion from clk_f1 and clk_f2 | within 20 ps | 0.5 ps at SS | r08 tree |
| skew per domain | at most 80 ps | core_clk 113 ps with the banks (miss), aclk 37 ps, orx_clk 22 ps | r08 tree |
| aclk insertion | at most 420 ps | 399 to 435 ps at SS (miss) | r08 tree |
| static IR drop | at most 3% per rail | 8.72% on VDD, 11.02% on VSS (miss) | sign-off |
| clock switch, shortest phase | at least 452 ps | 904 ps on `axi_aclk` | bench `test=switch` |
| scan chains | every flop but the reset synchronizers' first stages | 8 chains of 1,517 or 1,518 flops, 7 lockup latches | r08 scan stage |
| four-state control outputs after reset | none unknown | none, divider starting at 0 and at 1 | `make check-four-state` |
| bench coverage | 90% of lines and branches | 97.7% | CI |
| mutants caught | 85% of all, 70% of control | 96.7% and 95% | CI |
| sign-off in func_f1, func_f2, scan_shift at SS and FF | SIGNOFF PASS | SIGNOFF FAIL; misses listed in `signoff/pending` | `make signoff` |

## What is closed and what is open

Closed:
- specification, interface, review table and integration notes (`doc/`);
- the bit-exact reference model, the whole RTL at full size (frozen), unit
  tests and the self-checking testbench, with coverage and mutants in CI;
- the flow from synthesis to GDS on one database: scan chains before the
  tree, clock tree, global route with repair, detailed route with no router
  violations, fill, GDS, netlists and SPEF (r08); the ECO and hand-off
  scripts;
- the project's checks on the final layout: scan shift through all eight
  chains passes, the four-state simulation passes, SLVT 8.39%.

Open (each in `signoff/pending`):
- func_f1 setup at SS (-19.3 ps) and scan_shift hold and removal; the ECO
  stage has not run, and it repairs func_f1 only;
- core_clk insertion and skew with the banks' clock pins (up to 364.7 ps and
  96.8 ps), clock-pin slew at TT (68.2 ps), scan enable tree slew;
- static IR drop, 8.7% on VDD and 11.0% on VSS, worst in the register-file
  corner;
- 18 DRC markers (M6.W.3, M7.W.3), the scan hops across roots without a
  lockup latch, which have no bound in the functional modes;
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
make eco            # setup, then hold at the fast corner alone, then routing
make final          # GDS, netlists, SPEF and the layout picture
make handoff        # abstract, timing models per mode and corner, constraints
make signoff        # all of the above from a clean checkout, the sign-off run
                    # and the project's own checks (hours; outside CI)
make ci             # what CI runs (the test command)
```

The project's own checks: `make check-scan` (shift simulation through every
chain), `make check-clocks` (insertion, mode difference and skew per domain,
at SS and FF in every mode), `make check-four-state` (no control output
unknown after reset), `make check-slvt`, `make check-floorplan` (floorplan
and scan targets, in CI). Each stage keeps a checkpoint under
`build/brora_dpd/<stage>/` and reruns when the content of its inputs changes.
`build/` may be a link to a folder elsewhere. The SDC sets no clock-path
transition limit, so there is no clock-path slew script; the sign-off checks
clock-pin slew at the typical corner.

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
| `signoff/` | sign-off configuration, locked limits, drop-analysis feed points (generated by `make bumps`) and open items |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | run table and records |
