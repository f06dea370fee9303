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

The floorplan of run r27's final layout (release 1.4), drawn by `make floorplan-image`:
the banks stand along the north edge in facing pairs and the register files
in the south-west corner above the observation pins. The stream corrector
fills the south band above the sample pins, the correlator the north centre,
and the least-squares accumulator and solver the middle band. Black lines are
the clock trunk, and magenta boxes the spare clusters (enlarged). The routed
layout is `runs/layout.png`.

**Status: release 1.4 is signed off.** Release 1.4 (commit c813c8d) was
signed off by run r28 (`runs/r28_release.rst`): `make signoff` on a fresh
clone with an empty build folder and home, run unchanged to its end, gave
`SIGNOFF PASS` for brora_dpd in func_f1, func_f2 and scan_shift at SS, TT
and FF on one routed database, and every project step passed: the clock,
scan shift, four-state, SLVT, spare and clock-switch checks, the
integration figures and the read-back of the hand-off views. r28 rebuilt
the databases, netlists, GDS and views of run r27, which laid out the same
stage inputs in the development checkout (`runs/r27_lag_search_repair.rst`),
byte for byte. `signoff run --release` on r28's clone and build also gave
`SIGNOFF PASS` (run r30, `runs/r30_release_bars_drc.rst`). Later commits
add bench checks, documents and the read-back's check derate only; CI
passed on e9d97ee, the last commit that changes the bench.

Release 1.4 repairs three faults of release 1.2 and is laid out anew:

- the lag search (plan, section Lag search) scores every lag by a table
  logarithm of `C(d)^2 / E(d)`, keeps the best lag of each DAC phase class
  and fails the update (result 3) when the best lag of another class
  explains the ORX within four times the winner's shortfall from a perfect
  fit, or when the winner explains less than half of the ORX energy, so no
  update is written at the lag of another DAC phase (review cases S3, S6 to
  S9; bench runs `test=envelope` and `test=carrier`);
- an update aborted before its reference capture starts copies the active
  set into the shadow set first, as every aborted update does (bench run
  `test=abort`);
- the macros with typical views only take the 10% derate on their setup
  and hold checks (`set_timing_derate -cell_check`) as well as on their
  delays, in every mode and in the written hand-off constraints.

`REVISION` reads 0x00000200 (base revision 2). The lag search no longer
needs its multiplier, so the synthesized block is 427.7 um2 smaller than
release 1.2's RTL synthesized with the same tools (12,605.6 um2), and the
outline at 53% starting utilization is 306.78 x 153.39 um.

Releases 1.0 (commit fbc4b8c, run r18), 1.1 (commit cc993fc, run r19) and
1.2 (commit 84767ca, run r26) are built from their commits. Release
1.3, the metal-only change of the revision's metal field on release 1.2's
layout, was not made: its stage and sign-off (`flow/metal_eco.mk`,
`flow/metal_signoff.mk`, `flow/metal_eco*.tcl`, `flow/metal_eco_*.py`,
`flow/base_digest.py`, `eco/metal_revision.patch`,
`eco/brora_dpd_base.sha256`, `signoff/brora_dpd_metal.toml`) stay in the
tree outside the build and CI and run at commit dcb9723, where
`make signoff` builds release 1.2's layout and applies the change
(`runs/r25_metal_eco_on_r24.rst`).

## RTL

The RTL was frozen at commit 449e228 for releases 1.0 to 1.2 (95,895 cells,
12,599.5 um2 synthesized). For release 1.4 the lag search, the update
sequencer's abort and the revision's base field changed (commits 6e90cbb to
8d3eab9, for review cases S3 and S6 to S9 and the bench's abort test). The
synthesized netlist has 92,125 cells and 12,177.9 um2 of cell area; with the
eleven macros' 12,078.5 um2 the 53% starting utilization gives a core of
302.434 x 151.230 um at (2.160, 1.080) and a die of 306.780 x 153.390 um
(53.03% at the floorplan, run r27). Later RTL changes need a reason from a
report, a review case or a failing test.

## Targets

Figures of release 1.4 come from run r27 (`runs/r27_lag_search_repair.rst`),
the layout of commits 8d3eab9 and later in the development checkout, whose
databases the release run r28 rebuilt byte for byte; r28 gave the same
figures but for power (121.2 mW) and the mutant share (90.0% and 90%),
which follow the bench of its commit. Figures of release 1.2 come from its release run r26
(`make signoff` on a clean clone at commit 84767ca). Figures at a macro pin
rest on the typical-only views of the SRAM macros and are estimates, as are
the power and drop figures, which take the macros' power from the
specification.

| target | limit | release 1.4, r27 | source | release 1.2, r26 |
|---|---|---|---|---|
| throughput | 8 samples per cycle | 8 | sign-off bench | 8 |
| latency, input pin to output pin | at most 10 core cycles | 10 | every bench run | 10 |
| update length | 6,000 + 96,000 / lanes (30,000 at 4 lanes) | 22,884 at most over the bench's updates (22,852 in `test=workload`) | sign-off bench | 22,846 in `test=workload` |
| lag lanes | 4 to 16 | 4 | sign-off bench | 4 |
| cells | about 50,000 (estimate) | 92,125 synthesized, 104,145 on the final layout besides fill and taps, 1,343 spare cells among them | sign-off | 95,953 synthesized, 107,997 on the final layout |
| setup at SS, all modes | met | +4.8 ps func_f1, +255.4 ps func_f2, +4,346.0 ps scan_shift | sign-off | +10.6 ps, +261.2 ps, +4,313.3 ps |
| hold at FF (and TT, SS), all modes | met | +10.3 ps at FF (estimate: the path ends on a bank's data pin), +21.6 ps at TT, +26.2 ps at SS | sign-off | +4.9 ps at FF (the macros' checks then took no derate), +20.5 ps, +33.8 ps |
| slew, capacitance | within the Liberty limits | none over (worst 0.294 ns at SS against 0.32) | sign-off | none over |
| SLVT share | at most 35% of cells | 7.55% (7,866 of 104,145 cells) | `make check-slvt` | 7.48% |
| starting utilization | 53% | 53.03% at the floorplan | floorplan stage | 53.02% |
| outline | twice as wide as tall, long side south; die area at most 47,889 um2 | 306.78 x 153.39 um die, 47,057.0 um2 | sign-off goals | 309.48 x 154.74 um, 47,888.9 um2 |
| signal routing | M1 to M7 | M2 to M7, pins on M1; 0 global-route overflow, 0 detailed-route violations, the sign-off's routing check passes | r27 | the same |
| core_clk insertion from either pin | at most 350 ps | 326.9 ps at SS (F2), banks and register files included | `make check-clocks-final` | 324.2 ps |
| insertion from clk_f1 and clk_f2 | within 20 ps | 3.1 ps at SS, 3.3 ps at FF | `make check-clocks-final` | 4.4 ps, 3.3 ps |
| skew per domain | at most 80 ps | core_clk 57.6 ps, aclk 6.9 ps, orx_clk 19.2 ps at SS | `make check-clocks-final` | 57.1 ps, 11.6 ps, 19.6 ps |
| aclk insertion | at most 420 ps | 378.1 ps at SS in F2 | `make check-clocks-final` | 370.9 ps |
| clock-pin slew at TT | at most 60 ps | 38.7 ps | sign-off | 40.9 ps |
| static IR drop | at most 3% per rail | 2.44% on VDD, 1.92% on VSS (estimate) | sign-off | 2.43%, 1.64% |
| power at TT, workload | | 121.0 mW, of which the macros 82.9 mW (estimate) | sign-off | 121.6 mW |
| clock switch, shortest core_clk phase | at least 452 ps | 452 ps high and low, both directions of the switch | `make check-switch-clock` | 452 ps |
| scan chains | every flop but the reset synchronizers' first stages | 8 chains, 12,143 flops (1,517 or 1,518 a chain), 7 lockup latches | scan stage | 8 chains, 12,140 flops |
| scan shift through every chain | passes | SCAN SHIFT PASS on the final netlist | `make check-scan-final` | passes |
| four-state control outputs after reset | none unknown | none, divider starting at 0 and at 1 | `make check-four-state` | none |
| bench coverage | 90% of lines and branches | 98.3% of lines, 98.0% of branches | sign-off | passes |
| mutants caught | 85% of all, 70% of control | 93.3% and 95% | sign-off | passes |
| sign-off in func_f1, func_f2, scan_shift at SS, TT and FF | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks in r27; 28 in r28, whose clone had no lock to compare; 29 under `--release` on r28's build (r30) | r27, r28, r30 | `SIGNOFF PASS`, 29 checks; 30 under `--release` |
| timing models against the flat design | | every timed port within the bounds at both sets of top conditions | `make readback` in r27 | every timed port within the bounds at both sets of top conditions |

## What is closed and what is open

Closed:
- specification, interface, review table and integration notes (`doc/`);
- the bit-exact reference model, the RTL at full size, unit tests and the
  self-checking testbench, with coverage and mutants in CI;
- the lag search that fails an update when the capture cannot tell the loop
  delay from a lag of another DAC phase or sees no transmit signal, the copy
  of the active set at every aborted update, and the 10% derate on the
  typical-only macros' timing checks (release 1.4);
- the flow from synthesis to GDS on one database, with the ECO stage (clock
  pins, setup, hold one corner a session, a whole route, hold again on the
  route's wires with only the new nets routed, an SLVT swap), fill, GDS,
  netlists and SPEF, every stage written under another name and moved into
  place when whole (`runs/r21_stopped_stage.rst`);
- release 1.4 (commit c813c8d), signed off by its release run r28
  (`runs/r28_release.rst`) and before it in the development checkout by
  run r27;
- hand-off views written by `make handoff` and kept in `views/` (abstract,
  timing models for three modes at SS and FF corrected onto the flat
  design's slack at every timed port and edge, written constraints, pin
  table with its order check), read back as a top reads them by
  `make readback`, with a top's own check derate stopped at the block
  (`views/README.rst`, `runs/handoff_readback.rst`,
  `runs/r29_top_check_derate.rst`);
- the `REVISION` register and 83 spare clusters with the metal revision's
  ties, checked by `make check-spares` in CI and on the final layout;
- releases 1.0 (commit fbc4b8c, run r18), 1.1 (commit cc993fc, run r19) and
  1.2 (commit 84767ca, run r26).

Open:
- setup in func_f1 at SS passes by 4.8 ps and hold at FF by 10.3 ps (at a
  macro pin, an estimate);
- the lag search's rival is chosen among equal scores by the smaller lag,
  and the class bests keep their lags for it, but only the rival's score
  enters the tests: those 50 flops (the class bests' and the rival's lags)
  change no port. A synthesis of a scratch copy of commit d86a6dd without
  them had 271 fewer cells and 32.5 um2 less area; it was not laid out;
- three mutants of the sign-off's draw survive: the two that
  `runs/r20_mutant_survivors.rst` explains, and the accumulation's finish
  tag moved three cycles early, which moves only the update's end, a length
  that the interface does not fix (`runs/r27_lag_search_repair.rst`). No
  test was written for them;
- the ECO's whole route runs the detailed router over the whole die twice
  (2,460 s and 1,383 s in r27, 20 GB);
- the models' corrections are measured at eight input drivers and twelve
  output loads; between them a port can read up to 0.53 ps better than the
  flat design (release 1.1's layout), and the reset pins' arcs follow each
  pin's worst arc only;
- DRC has been run on 100 of the die's 496 windows in each sign-off run;
  release 1.4's GDS was drawn over 337 windows in thirteen runs, all clean,
  and 32 of the 159 windows left hold no macro
  (`runs/r30_release_bars_drc.rst`; release 1.0's over 321 in
  `runs/r22_drc_seeds.rst`);
- the metal-only change (release 1.3) was made for release 1.2's layout
  and runs at commit dcb9723 only; its weaknesses are in
  `runs/r25_metal_eco_on_r24.rst`;
- the cell count is 1.8 times the estimate; the lag ranking keeps up with 4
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
make eco            # clock pins, setup, hold one corner a session, routing, hold again on the
                    # route's wires with only the new nets routed, SLVT swap
make final          # GDS, netlists, SPEF and the layout picture
make handoff        # abstract, pin table, corrected timing models and written constraints
                    # (HANDOFF_JOBS sessions at a time, 9 by default)
make views          # copies the hand-off views into views/
make floorplan-image  # runs/floorplan.png from the final layout
make integration-figures  # the integration notes' tables from a finished run
make readback       # the hand-off views read as the top reads them, port by port
make check-spares   # spare reach and share, metal revision ties, on the final layout
make signoff        # from a clean checkout (hours; outside CI): all of the above to
                    # the final layout and the hand-off, the sign-off run, the
                    # project's own checks and the read-back
make ci             # what CI runs (the test command)
```

The project's own checks: `make check-scan` (shift simulation through every
chain), `make check-clocks` (insertion, mode difference and skew per domain,
at SS and FF in every mode), `make check-four-state` (no control output
unknown after reset), `make check-slvt`, `make check-floorplan` (floorplan
and scan targets, in CI), `make check-switch-clock` (core_clk phases through
both clock switches, in CI), and the pin order check inside `make handoff`. Each stage keeps a checkpoint under
`build/brora_dpd/<stage>/`, written in `<stage>.partial/` and moved into place
when the stage has finished, and reruns when the content of its inputs
changes.
`build/` may be a link to a folder elsewhere. The SDC sets no clock-path
transition limit, so there is no clock-path slew script; the sign-off checks
clock-pin slew at the typical corner. `runs/signoff.csv` holds the figures
of run r27, written by `signoff run --record`, and the metal-only
change's of run r25 (`brora_dpd_metal`). CI (7 steps) took 11.7 minutes (703 s) on a clean
clone of commit e9d97ee with an empty home folder, beside run r28's detailed
route and the integration figures of run r27, and passed 7 of 7.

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
| `signoff/` | sign-off configurations (the block; the metal release of release 1.2's layout, run at commit dcb9723), locked limits, drop-analysis feed points (generated by `make bumps`) and open items |
| `eco/` | the metal-only change of release 1.2's layout, as a patch to the RTL and the bench, and release 1.2's base digests (run at commit dcb9723) |
| `tests/cases/` | test inputs: a broken spare layout, a logic change for the ECO stage |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | run table and records |
