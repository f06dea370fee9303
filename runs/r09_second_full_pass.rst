Second full pass with the ECO stage
===================================

Run r09 took the frozen RTL through the whole flow again at commit
2aa489d, with the fixes that the first full pass (r08) called for, and for
the first time through the ECO stage on the routed database. The final stage
read the ECO's database. ``signoff run signoff/brora_dpd.toml -j 12 --record``
then ran every group on that one database, in func_f1, func_f2 and
scan_shift at SS, TT and FF, and the project's own checks ran on the same
final layout.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   OPEN  slack        59 of 63 items passed
           fail hold/func_f1/FF: -0.009369 ns (at least 0), u_obs/write_word[4]_reg/QN to u_obs/u_obs_ram_2/u_macro/waddr_in[4]
           fail hold/scan_shift/FF: -0.011324 ns (at least 0), u_obs/ack_orx_reg/QN to u_obs/u_ack_sync/stage_q[0][0]_reg/D
   FAIL  ir           2 of 3 items passed
           pass drop/VDD: 2.4227 % (at most 3), 17 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
           pass drop/VSS: 1.6386 % (at most 3), 11.5 mV at u_obs/u_obs_ram_2/u_macro (36.364, 23.04)
           fail pending/*: nothing fails under the pending row brora_dpd:ir: remove the row
   OPEN  clocks       30 of 33 items passed
           fail slew/func_f1/TT: 263.3 ps (at most 60), u_ref/wr_en_reg/CLK; 2 of 12161 pins over
   OPEN  electrical   16 of 19 items passed
           fail slew/func_f1/FF: 2 pins over; worst clkbuf_macro_0/A 0.3357 ns (at most 0.32)
   FAIL  routing      4 of 5 items passed
           fail rules/Metal_Spacing/M6: 17 in .../routing/violations.txt: clknet_0_core_clk and xbar_rd_samples[36] at 124.956 86.624 um
   SIGNOFF FAIL brora_dpd (not signed off): 21 passed; failed: routing, ir, drc, constrained, record; open: slack, clocks, electrical

The ir, drc, constrained and record checks failed only on rows of
``signoff/pending`` under which nothing failed any more, and those rows are
removed: the drop is within 3% on both rails, the DRC deck finds nothing
beyond the macros' black boxes, every crossing has a bound, and the run wrote
``runs/signoff.csv``. Setup passes in every mode at every corner.

Changes against r08
-------------------

The power grid's M8 and M9 straps went from 1.6 um at 21.6 um and 25 um to
1.8 um at 5.6 um (each rail every 5.6 um). Signals end at M7, so those two
layers carry supply only. In r08 the drop was 8.7% on VDD and 11.0% on VSS,
and an estimate on r08's placed cells (``analyze_power_grid`` with the
sign-off's resistances and power per instance, not a sign-off figure) put
most of it along the thin M9 straps between the bump points. The feed points
now model the bumps' 16 um pads, four points on each M9 strap of the net
under a pad, and the bump array is centred on the block. In r08 it started at
the die's corner, which left the south and west 50 um strips without a VSS
bump.

The clock trunk's non-default rule went from twice to three times the
minimum width on M6 and M7, because the deck refuses even multiples (r08: 14
M6.W.3 and 4 M7.W.3 markers). Leaf clusters went from 30 sinks within 50 um
to 20 within 30 um, because r08's worst clock pin slew sat on a leaf net 94 um
wide.

Scan stitching now repairs the scan enable tree with the case analysis on
``scan_en`` lifted (44 buffers; r08 had 524 ps of slew at its top). In the
functional modes the hops through lockup latches now carry a bound of one
core period instead of a false path, because the sign-off reads a false path
as a crossing without a bound. In scan_shift the bus ports count from the
``aclk`` registers, the observation ports from the ``orx_clk`` registers, and
the reset pins are bounded crossings without hold or removal checks.

The ECO stage repairs setup with both corners loaded, then hold with one
corner a session: functional hold at FF, shift hold at FF and then at SS.
On r08's routed database a trial of shift hold with both corners in one
session inserted 467 buffers, against 128 with the fast corner alone, since
both corners mix the generated clocks' latencies. That trial was not kept.

Two placements of the macros' clock buffers were tried before this run. A
buffer beside the nearest leaf buffer, driving the wire to the bank pin, put
the banks' clock pins 220 ps after the registers at global route (-96.4 ps of
setup after repair), so the run was stopped at detailed routing and the
buffers went back beside their pins as in r08, now on the net whose own leaf
buffers stand nearest. At the tree, with placement parasitics, the banks'
pins arrive 375 to 396 ps at SS against a register mean of 290 ps
(``check-clocks`` on the tree's database).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup slack, SS: func_f1, func_f2, scan_shift
     - -19.3, +229.0, +4,359.6 ps
     - +4.3, +254.9, +4,325.3 ps
   * - hold slack, FF: func_f1, func_f2, scan_shift
     - +0.03, +0.03, -90.9 ps
     - -9.4, -9.4, -11.3 ps
   * - static drop, VDD and VSS
     - 8.72%, 11.02%
     - 2.42%, 1.64%
   * - DRC markers (deck), router markers (sign-off's checker)
     - 18, 0
     - 0, 17 (M6 spacing)
   * - data slew over the limit
     - 176 pins at SS (scan enable tree)
     - 2 pins at FF (``clkbuf_macro_0/A`` 335.7 ps)
   * - clock-pin slew at TT
     - 68.2 ps, 20 pins
     - 263.3 ps, 2 pins
   * - core_clk insertion with the banks, SS (``check-clocks-final``)
     - up to 364.7 ps, skew 96.8 ps
     - up to 380.8 ps, skew 117.7 ps
   * - aclk insertion, SS
     - 412.7 ps
     - 416.4 ps
   * - power
     - 118.1 mW
     - 120.5 mW
   * - placed cells, cell area
     - 102,143
     - 103,429, 14,490 um2
   * - signal wire
     - 764,858 um
     - 778,249 um
   * - ECO stage
     - not run
     - 43 cells for setup, 1 for functional hold, 117 for shift hold at FF, none at SS; 0 router violations after
   * - SLVT, scan shift, four-state
     - 8.39%, pass, pass
     - 8.72%, pass, pass

Diagnosis
---------

The remaining clock misses have one cause. The banks' clock pins stand at the
north end of their pin edges, and each group's four buffers hang on one tree
net one level above the leaves, whose driver stands by the banks' south ends
(``clknet_5_22_0_core_clk_regs`` and ``clknet_5_3_0_core_clk_regs``). That
net is stretched about 85 um north and up to 55 um across, so the banks arrive
68 to 98 ps after the registers' mean at SS, ``u_ref/wr_en_reg``, a sink of
the eastern net, sees 263 ps of clock slew at TT, and the banks' buffers see
336 ps of input slew at FF. The next step is a branch of its
own for each bank group: a buffer at the net's driver and one at the group's
pins, tapped one level higher so that the extra stage cancels, with the tap
chosen by the arrival measured with one corner loaded. In a session with both
corners loaded the banks read only 6 ps late, so that measurement can't be
made in the tree stage as it stands.

The 17 M6 spacing markers lie between the trunk nets, now three times the
minimum width, and signal wires beside them. The detailed router reported none, and
the sign-off's checker holds rule nets to the technology LEF's spacing, which
likely asks more of a 96 nm wire than the rule's 64 nm. The LEF's spacing
table was not read yet; a rule spacing taken from it is the next fix. The hold misses are single endpoints 5 to 11 ps short, where the ECO's
5 ps margin in the flow's view was not enough against the extracted sign-off.
A second hold round with a 20 ps margin is the next ECO step.

Not run: ``make signoff`` from a clean checkout (every stage ran, one make
target at a time, in this checkout).
