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

The floorplan of run r26's final layout (release 1.2), drawn by `make floorplan-image`:
the banks stand along the north edge in facing pairs and the register files
in the south-west corner above the observation pins. The stream corrector
fills the south band above the sample pins, the correlator the north centre,
and the least-squares accumulator and solver the middle band. Black lines are
the clock trunk, and magenta boxes the spare clusters (enlarged). The routed layout is `runs/layout.png`.

**Status: release 1.2 is signed off; release 1.3 is prepared and not yet
made.** Release 1.2 (commit 84767ca) was signed off by run r26
(`runs/r26_release.rst`): `make signoff` on a fresh clone with an empty
build folder and home, run unchanged to its end, gave `SIGNOFF PASS` for
brora_dpd in func_f1, func_f2 and scan_shift at SS, TT and FF on one routed
database with 29 checks, and every project step passed, the read-back of
the hand-off views included. `signoff run signoff/brora_dpd.toml --release`
on the same build gave `SIGNOFF PASS` with 30 checks. r26 rebuilt the
databases of run r24 byte for byte. Releases 1.0 (commit fbc4b8c, run r18)
and 1.1 (commit cc993fc, run r19) stay buildable from their commits.

Release 1.2 is release 1.1's design made ready for metal-only changes:

- a read-only `REVISION` register at 0x050 (interface, section Register
  map) with a base field and a metal field; each metal bit comes from a kit
  tie cell, with a tie of the other value placed beside it, so that metal
  alone can change the bit (review case S5). Release 1.2 reads metal
  revision 0;
- 83 spare clusters placed by the floorplan stage, each with two inverters,
  two NAND2, two NOR2, an AOI21, an OAI21, an AO22 (the kit has no 2:1
  multiplexer), a buffer, two scan flops, a set-reset flop and a tie of
  each value, within 22.8 um of every register and at 1.20% of the
  standard-cell area on the final layout (plan, section Spare cells),
  checked by `make check-spares`;
- timing models corrected over eight input drivers and twelve output loads,
  with the reset pins' arcs, and a read-back at a second set of top
  conditions (`runs/handoff_readback.rst`);
- an ECO hold step on the ECO route's own wires, after which only the new
  nets are routed (`runs/r24_release_candidate.rst`).

Release 1.3 is to be the metal-only change of the revision's metal field
to 1 on release 1.2's layout (`eco/metal_revision.patch`). The metal ECO
stage (`make metal-eco-final`, `flow/metal_eco.mk`) applies the patch to
copies of the RTL and the bench, synthesizes them, maps each changed cone
onto spare and tie cells with only connections changed, routes the changed
nets alone, and writes the final views; `signoff/brora_dpd_metal.toml` signs
the change off with `[frozen]` against release 1.2's final database.
`make signoff`, which now signs off this release (`SIGNOFF_RELEASE = metal`
in `flow/config.mk`; `SIGNOFF_RELEASE=base` gives release 1.2's), rebuilds
release 1.2's layout, checks
it against the digests of r26's databases, netlists and GDS
(`eco/brora_dpd_base.sha256`), applies the change and runs its hand-off,
sign-off and project checks. On r24's layout, which r26 repeats byte for
byte, the change's sign-off gave `SIGNOFF PASS` with 30 checks and every
project step passed (run r25, `runs/r25_metal_eco_on_r24.rst`). The clean
run that makes release 1.3 has not been run.

## RTL freeze

The RTL is frozen at commit 449e228 (the clock mux handshake change that the
four-state simulation called for). Its synthesized netlist has 95,895 cells
and 12,599.5 um2 of cell area; with the eleven macros' 12,078.5 um2 the 53%
starting utilization gives a core of 305.134 x 152.580 um at (2.160, 1.080)
and a die of 309.480 x 154.740 um (53.01% at the floorplan, runs/r07 and
r08). Later RTL changes need a reason from a report, a review case or a
failing test.

## Targets

Figures of release 1.1 come from its release run r19 (`make signoff` on a
clean clone at commit cc993fc), unless a row names another run; r17 and r18
gave the same figures. Figures of release 1.2 come from its release run r26
(`make signoff` on a clean clone at commit 84767ca); r24 gave the same
figures from the same databases.

| target | limit | release 1.1, r19 | source | release 1.2, r26 |
|---|---|---|---|---|
| throughput | 8 samples per cycle | 8.000 | bench `test=workload` | 8 (sign-off bench) |
| latency, input pin to output pin | at most 10 core cycles | 10 | every bench run | 10 |
| update length | 6,000 + 96,000 / lanes (30,000 at 4 lanes) | 22,846 in `test=workload` | bench | 22,846 |
| lag lanes | 4 to 16 | 4 | r01 | 4 |
| cells | about 50,000 (estimate) | 95,895 synthesized, 106,533 placed on the final layout | r19 | 95,953 synthesized (the revision register adds 58), 107,997 on the final layout with 1,411 spare cells |
| setup at SS, all modes | met | +2.3 ps func_f1, +252.9 ps func_f2, +4,286.8 ps scan_shift | sign-off | +10.6 ps func_f1, +261.2 ps func_f2, +4,313.3 ps scan_shift |
| hold at FF (and TT, SS), all modes | met | +9.2 ps at FF, +18.6 ps at TT, +31.0 ps at SS in every mode | sign-off | +4.9 ps at FF, +20.5 ps at TT, +33.8 ps at SS |
| slew, capacitance | within the Liberty limits | none over in any mode or corner | sign-off | none over (worst 0.275 ns at SS against 0.32) |
| SLVT share | at most 35% of cells | 8.17% (8,699 of 106,533 cells) on the final layout | `make check-slvt` | 7.48% (8,079 of 107,997 cells) |
| starting utilization | 53% | 53.01% at the floorplan | r07 | 53.02% at the floorplan |
| outline | twice as wide as tall, long side south; die area at most 47,889 um2 | 309.48 x 154.74 um die, 47,888.9 um2 | sign-off goals | the same die |
| signal routing | M1 to M7 | M2 to M7, pins on M1; 0 global-route overflow, 0 detailed-route violations, 0 markers in the sign-off's router check | r19 | 0 overflow, 0 violations, sign-off routing check passes |
| core_clk insertion from either pin | at most 350 ps | 327.1 ps at SS (F2), banks and register files included | `make check-clocks-final` | 324.2 ps at SS (F2) |
| insertion from clk_f1 and clk_f2 | within 20 ps | 3.3 ps at SS, 2.5 ps at FF | `make check-clocks-final` | 4.4 ps at SS, 3.3 ps at FF |
| skew per domain | at most 80 ps | core_clk 74.7 ps, aclk 33.2 ps, orx_clk 30.4 ps at SS, the same in scan_shift | `make check-clocks-final` | core_clk 57.1 ps, aclk 11.6 ps, orx_clk 19.6 ps at SS |
| aclk insertion | at most 420 ps | 408.4 ps at SS in F2 | `make check-clocks-final` | 370.9 ps at SS in F2 |
| clock-pin slew at TT | at most 60 ps | 39.7 ps | sign-off | 40.9 ps |
| static IR drop | at most 3% per rail | 2.42% on VDD, 1.63% on VSS | sign-off | 2.43% on VDD, 1.64% on VSS |
| power at TT, workload | | 120.9 mW, of which the macros about 83 mW (estimate: typical-only macro views) | sign-off | 121.6 mW |
| clock switch, shortest core_clk phase | at least 452 ps | 452 ps high and low, both directions of the switch | `make check-switch-clock` (CI) | 452 ps (CI) |
| scan chains | every flop but the reset synchronizers' first stages | 8 chains of 1,517 or 1,518 flops, 7 lockup latches | scan stage | 8 chains, 12,140 flops, spares kept off |
| scan shift through every chain | passes | SCAN SHIFT PASS on the final netlist, 1,758 shift cycles | `make check-scan-final` | SCAN SHIFT PASS, 1,758 shift cycles |
| four-state control outputs after reset | none unknown | none, divider starting at 0 and at 1 | `make check-four-state` | none |
| bench coverage | 90% of lines and branches | 97.7% | CI | passes (sign-off coverage) |
| mutants caught | 85% of all, 70% of control | 96.7% and 95% | CI | passes (sign-off mutants) |
| sign-off in func_f1, func_f2, scan_shift at SS and FF | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks; 30 under `--release` | r19 | `SIGNOFF PASS`, 29 checks; 30 under `--release` |
| timing models against the flat design | | every timed port and edge within 0.01 ps, every mode at SS and FF | `make readback` in r19 | every timed port within the bounds at both sets of top conditions (`make readback` in r26) |

## What is closed and what is open

Closed:
- specification, interface, review table and integration notes (`doc/`);
- the bit-exact reference model, the whole RTL at full size (frozen), unit
  tests and the self-checking testbench, with coverage and mutants in CI;
- the clock switch check on core_clk itself, through a probe bound onto the
  net in a project run of the switch test (`make check-switch-clock`);
- the flow from synthesis to GDS on one database, the ECO stage (clock pins,
  setup, hold one corner a session, a whole route, an SLVT swap on the
  routed database), fill, GDS, netlists and SPEF; on r19's final layout,
  built from a clean checkout: every sign-off check in every mode and
  corner (setup, hold, signal and clock-pin slew, routing rules, static IR
  drop on both rails, DRC, LVS, crossings, function, equivalence, the
  rebuilt views), the project's clock check, scan shift, four-state and
  SLVT;
- a clock branch of its own for each channel of facing bank pins, lockup
  latches clocked from their launching flop's leaf and never fed by a
  synchronizer's first stage, and a clock check that measures scan_shift
  too;
- a flow that repeats: r18 rebuilt r17's databases byte for byte, stage by
  stage, and with them the committed views (`runs/r18_release.rst`), and r19
  rebuilt r18's and the views of release 1.1 (`runs/r19_release.rst`);
- hand-off views written by `make handoff` and kept in `views/` (abstract,
  timing models for three modes at SS and FF, written constraints, pin table
  with its order check), read back as a top would by `make readback`
  (`runs/handoff_readback.rst`);
- timing models that carry the block's on-chip variation: the hand-off moves
  every arc of a timed port onto the flat design's slack at that port and
  edge and adds the earliest clock-to-output arcs, and `axi_aclk` has arcs
  from its source pin in every mode, so a top generates it at the block's
  pin with its latency (`views/README.rst`). On r18's and r19's layout every timed port
  and edge reads within 0.01 ps of the flat design in every mode at SS and
  FF, and `make readback`, which compares port by port and fails outside
  1 ps better or 10 ps worse, fails on release 1.0's models at 7,252 port
  edges;
- stages, the hand-off and the supply bump file write under another name
  and take their place when whole, so a stage stopped at any point runs
  again at the next make (`runs/r21_stopped_stage.rst`);
- release 1.0 (commit fbc4b8c), signed off by r18, release 1.1 (commit
  cc993fc), signed off by r19, and release 1.2 (commit 84767ca), signed off
  by r26;
- the `REVISION` register in the RTL, the interface and the bench (read
  after reset, under traffic and after each reset alone), and the spare
  clusters and metal revision ties in the floorplan and placement stages,
  with `make check-spares`, which CI runs on the placed design and which
  fails on `tests/cases/spares_broken.tcl`'s layout;
- the read-back at a second set of top conditions (BUFx2 drivers, 15 and
  20 fF loads, port delays 20 ps later) and the reset pins' arcs: on release
  1.1's layout the corrected models stay within 0.53 ps of the flat design
  at every port there, and release 1.1's own models fail it at 3,207 port
  edges (`runs/handoff_readback.rst`).

Open:
- in release 1.2, the ECO's second route of the new hold buffers' four nets
  runs the detailed router over the whole die (45 minutes, 20.7 GB) and
  writes the clock trees' 130 nondefault-rule nets back without the TAPER
  flag on their pin vias, with the same shapes; setup (+10.6 ps) and hold
  at FF (+4.9 ps) pass with little margin;
- release 1.3, the metal-only change of the revision's metal field, is not
  made. The ECO stage routes only the changed nets, in a session of its own
  in which every other net is held as a special net, and fails on any
  routing violation, unreached pin or other net whose wiring changed; it
  picks spares whose pins the base wiring leaves reachable, in up to three
  rounds. On r24's layout (run r25, `runs/r25_metal_eco_on_r24.rst`), the
  revision change (one net, 457 s) and the logic test in
  `tests/cases/eco_logic.patch` (three spares, nine nets, 1,013 s) ended
  with no routing violation and no other net changed, and passed the
  sign-off's frozen and equivalence checks; the revision change's views
  equal r24's byte for byte. The change's sign-off on r24's layout gave
  `SIGNOFF PASS` (30 checks) and every project step passed, in development
  folders and one step at a time; `make signoff SIGNOFF_RELEASE=metal`
  (`flow/metal_signoff.mk`), which runs them all after rebuilding release
  1.2's layout from a clean checkout, has been tried only on short step
  lists, and the clean run that makes release 1.3 (about seven hours) is
  the next step. Weaknesses: the pin-access judgement is the stage's own geometry (M1
  pins, M2 taken as horizontal, ASAP7's via sizes), not the router's access
  points, and on r23's layout it took the logic test's two NOR2 cells 52
  and 68 um from their cones instead of 16 um (26 and 19 um on r24's); the retry rounds have not yet been needed,
  so only their parts were tried; held clock trunks lose their nondefault
  spacing in the routing session, so a new wire may pass them at default
  spacing; a changed net is routed again whole. The cone search decides by
  random simulation which nets are unchanged, and it cannot add a register
  or change an output port that had no driver to replace;
- in release 1.1, setup (+2.3 ps), hold at FF (+9.2 ps), core_clk skew
  (74.7 ps against 80) and aclk insertion (408.4 ps against 420) pass with
  little margin;
- two mutants of the sign-off's sample survive, the same two changes that
  runs r03 and r05 recorded: the observation acknowledge one synchronizer
  stage short, and a unit clock that keeps running after its tail. At the
  clocks that the interface allows neither changes any port in any cycle:
  the reference capture always ends after the observation capture, and an
  idle unit's results hold while its clock runs, so only power changes
  (`runs/r20_mutant_survivors.rst`). No test was written;
- the models' corrections are measured at eight input drivers and twelve
  output loads; between them a port can read up to 0.53 ps better than the
  flat design, the load on `axi_aclk` and the clock pins' drivers were not
  varied, and the reset pins' arcs follow each pin's worst arc only;
- DRC has been run on 321 of the die's 496 windows: the sign-off draws 100
  a run, and ten more seeds on release 1.0's GDS found nothing to judge,
  with only two new windows in the tenth. Of the 175 never drawn, 139 lie half or
  more over the SRAM macros, which are empty cells in the GDS, and 36 hold no
  macro (`runs/r22_drc_seeds.rst`);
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
make metal-eco-final  # the metal-only change of eco/ on the final layout (build/metal_eco)
make signoff        # the release that SIGNOFF_RELEASE in flow/config.mk names, from a
                    # clean checkout (hours; outside CI). metal, the default: the base
                    # layout checked against eco/brora_dpd_base.sha256, the metal-only
                    # change on it, its hand-off, its sign-off run
                    # (signoff/brora_dpd_metal.toml) and the project's checks on its
                    # layout (flow/metal_signoff.mk)
make signoff SIGNOFF_RELEASE=base  # release 1.2: all of the above to the final layout,
                    # the sign-off run, the project's own checks and the read-back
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
clock-pin slew at the typical corner. `runs/signoff.csv` holds the figures of
runs r24 and r26 (equal), written by `signoff run --record` (r18's and r19's before it), and the metal-only change's (`brora_dpd_metal`, run r25). CI (7 steps) took 19.0 minutes (1,141 s) on a clean clone of commit c283065, which runs the placed design's three checks side by side, with an empty home folder, beside run r26's flow and a sign-off run; with the spare check joined, it took 17.4 minutes (1,041 s) on a clean clone of commit b4f7433 with an empty home folder, beside the project checks of run r24 and a sign-off run, 14.0 minutes (842 s) on a clean clone of commit 9876d27 with an empty home folder, beside the ECO stage of a clean-checkout flow run, 15.5 minutes (930 s) on a clean clone of commit c8b6aab with an empty home folder, beside a 6-thread detailed route, and 13.5 minutes (811 s) on a clean clone of commit 7b7dc22 beside a flow run. Before that, with 6 steps, it took 13.3 minutes (800 s) on a clean clone of commit a7bfb00 (the code of release 1.1) with an empty home folder and the machine otherwise idle, 12.6 minutes (758 s) on a clean clone of commit cc993fc with an empty home folder, at low priority beside r19's detailed route and three DRC runs, 12.1 minutes (723 s) on a clean clone of commit fc82be4 with an empty home folder and the machine otherwise idle, 12.3 minutes (736 s) on a clean clone of commit fbc4b8c with an empty home folder, at low priority beside r18's ECO and a sign-off run, 14.1 minutes (846 s) on a clean clone of commit 32dd7c6 with an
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
| `signoff/` | sign-off configurations (the block, the metal release), locked limits, drop-analysis feed points (generated by `make bumps`) and open items |
| `eco/` | the metal-only change, as a patch to the RTL and the bench |
| `tests/cases/` | test inputs: a broken spare layout, a logic change for the ECO stage |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | run table and records |
