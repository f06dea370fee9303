Third full pass: bank clock branches and extracted ECO timing
=============================================================

Run r10 took the placed and stitched database of r09 (the stages up to scan
rebuilt nothing, since their inputs were unchanged) through a new clock tree
stage, global route, detailed route and the ECO stage at commit 05f1a9f.
It reached a routed database without router violations, on which the
project's insertion and skew check passes in every mode and corner. The ECO
stage's routing step then stopped twice on DRT-1231, so r10 has no final
layout, and neither the sign-off run nor the hand-off views ran on it. The
last sign-off verdict is still r09's.

Bank clock branches
-------------------

In r09 each group of four banks hung on one leaf-level tree net whose driver
stood at the banks' south ends, about 120 um from the clock pins at the north
end of each 84 um pin edge. That net carried four large buffers and its own
leaf buffers, so the banks arrived 342 to 381 ps at SS against a register
mean of 275 ps, and two registers on the same net saw 263 ps of clock slew at
TT.

The tree stage now gives each channel of facing bank pins (two pins within
16 um) a branch of its own: one buffer beside the pins and one beside a tree
buffer above the channel's nearest leaf, so no tree net is stretched to the
banks. The branch's tap is chosen from arrivals read in a session with the
slow corner alone (``flow/branch_arrivals.tcl``), because with both corners
loaded the generated clocks' latencies mix. A first trial on the net that
feeds the nearest leaf put the banks 335 to 405 ps at placement, 80 to 118 ps
of branch delay above the tap; the stage then moves each branch's first
buffer up the tree, measuring again after each move, three rounds at most.

.. code-block:: text

   registers' mean 293.6 ps
   u_xbar/u_bank_7/u_macro/clk      clkbuf_branch_0_pins     clkbuf_2_2_0_core_clk_regs/A             297.1 ps
   u_xbar/u_bank_5/u_macro/clk      clkbuf_branch_1_pins     clkbuf_3_5_0_core_clk_regs/A             297.1 ps
   u_xbar/u_bank_3/u_macro/clk      clkbuf_branch_2_pins     clkbuf_2_0_0_core_clk_regs/A             284.2 ps
   u_xbar/u_bank_1/u_macro/clk      clkbuf_branch_3_pins     clkbuf_2_0_0_core_clk_regs/A             311.1 ps

These are placement estimates at SS (``cts/reports/branch_arrivals.txt``,
one pin of each channel shown). Each branch's first buffer ended two or
three levels above the leaves, beside the buffer whose input it shares.

The first r10 tree was lost to an editing fault: the change that added the
branches also dropped the steps that clock the aclk divider and forward
axi_aclk, so the divider had no clock. The tree stage's report did not show
it; the insertion script stopped on it at global route ("1 registers take no
clock, first u_clock/aclk_div_reg/CLK"). The steps are back, and the tree
stage now runs the flow's check that every register is clocked and every
endpoint constrained after the tree is built (seen failing on that database
with FLW-0002).

Other changes
-------------

The trunk's non-default rule keeps three times the minimum width on M6 and
M7 and now asks 72 nm of spacing, which the layers' spacing table gives any
wire wider than 33 nm (r09: 64 nm and 17 M6 spacing markers in the sign-off's
router check).

The flow's extraction (detailed route, ECO, final) now sets the platform's
via resistances on the cut layers before extracting, which the technology LEF
leaves at zero. Without them the ECO stage read hold up to 16 ps better than
the sign-off. The ECO's hold margin went from 5 to 15 ps, to cover the wires
that the new buffers get after their estimate.

``scripts/check_clocks.tcl`` now measures scan_shift: in the shift session
the clock gates' test input is held low with the enable free, so OpenSTA
times the gate as open, and every root's skew is judged. On r09 this read
117.7 ps of core_clk skew in shift, the same as in operation.

Results
-------

Figures by stage. Setup and hold are the stages' own reports: placement
parasitics at the tree, global-route parasitics at global route, and the
detailed route's extraction (with via resistances) at the ECO's start, where
hold is read with the fast corner alone.

.. list-table::
   :header-rows: 1

   * - stage
     - r09
     - r10
   * - tree: setup at SS, hold at FF (ps)
     - +20.0, +6.0
     - +27.8, +2.8
   * - tree: slack before repair at SS / hold at FF (ps)
     - -221.2 / -232.6
     - -130.1 / -66.0
   * - global route: overflow, setup at SS, hold at FF (ps)
     - 0, not kept, not kept
     - 0, +10.3, +3.2
   * - detailed route: violations, wire length
     - 0, 778,450 um
     - 0, 777,692 um
   * - ECO start: setup at SS, hold at FF alone (ps)
     - 0 (no via resistance), 0
     - -11.4, -3.7
   * - ECO changes: setup, hold, shift hold FF, shift hold SS (cells)
     - 43, 1, 117, 0
     - 26, 4,113, 191, 0

The project's clock check (``scripts/check_clocks.tcl``) on the detailed
route's database with its extracted parasitics, before the ECO:

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - r09 final layout
     - r10 detailed route
   * - core_clk insertion, SS (350 ps)
     - 372.3 F1, 380.8 F2 (fail)
     - 305.9 F1, 310.8 F2
   * - core_clk skew, SS / FF (80 ps)
     - 117.7 / 115.8 (fail)
     - 50.6 / 48.1
   * - banks' clock pins, F1 SS
     - 342.3 to 372.3
     - 255.4 to 283.7
   * - aclk insertion, SS (420 ps)
     - 416.4
     - 417.1 (F2)
   * - mode difference, SS / FF (20 ps)
     - 8.5 / 4.2
     - 4.9 / 2.2
   * - scan_shift skew, core_clk / aclk / orx_clk at SS (80 ps)
     - not measured
     - 50.6 / 47.8 / 31.2
   * - register clock pin slew, SS / FF
     - 258.5 / not kept
     - 108.3 / 111.3

The check passes every item on that database (``check_clocks: pass``). The
aclk tree is unchanged from r09 and keeps only 2.9 ps to its limit at SS.
A read of the register clock pins at FF found 9 over 60 ps, the worst
u_ref/wr_en_reg/CLK at 111.3 ps on clknet_5_22_0_core_clk_regs, a tree net
that drives registers directly; the sign-off holds clock-pin slew to 60 ps
at TT, so that pin may fail there.

The ECO's hold step, with its margin now 15 ps and hold read at FF alone
with via resistances, changed 4,113 cells (r09: 1 cell at 5 ps). Its routing
step stopped twice at the second optimization pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ls/u_sum_xy/phase\[0\]_reg/SI does not have access point
   Error: eco.tcl, 134 DRT-1231

The first retry found no pin name, because the log file is not yet written
when the error comes; the route step now captures the router's own output
for the retry, which takes up the wires of the named cell's nets and routes
again.

Not run or not checked
----------------------

The ECO's routing step did not finish, so r10 has no final layout, GDS,
hand-off views, sign-off run, scan shift, four-state or SLVT figures. The
clock figures above come from the detailed route's database, before the
ECO's 4,330 changes. The 72 nm trunk spacing is not yet judged by the
sign-off's router check. The ECO's third routing attempt, with the retry,
stopped on the same pin at the second optimization pass and then took up
that cell's wires and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ls/u_sum_xy/phase\[0\]_reg/SI does not have access point
   [INFO FLW-0047] wires of u_ls/u_sum_xy/phase\[0\]_reg taken up after DRT-1231 on u_ls/u_sum_xy/phase\[0\]_reg/SI

That second route was still running when the session ended, and its result
is not part of this record. The route step was run by hand with the fixed
script on the ECO's own checkpoints, whose steps before routing are
unchanged; a rebuild by make runs all five ECO steps again.
