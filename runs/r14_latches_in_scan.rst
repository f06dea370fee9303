Lockup latches placed by the scan stage, SLVT swap after the route
===================================================================

Run r14 is ``make signoff`` in a clone of commit e8e6322, on r12's
synthesized netlist, floorplan, power grid and placement (their input hashes
were equal), from the scan stage on. The scan stage now places each lockup
latch beside its launching flop, so the clock tree clocks it from that flop's
leaf and the scan stage's repair buffers the long output net, and the ECO no
longer moves latches. Its make was restarted after global routing, with the
clone at commit dc11066, so that the ECO ended with the SLVT swap step. It
ran at 12 threads for the routes, beside other builds.

The ECO, step by step:

.. code-block:: text

   6 cells new or changed by clock repair, 12 nets to route again
   111 cells new or changed by setup repair, 177 nets to route again
   4148 cells new or changed by hold repair, 8217 nets to route again
   114 cells new or changed by shift_hold_ff repair, 218 nets to route again
   0 cells new or changed by shift_hold_ss repair, 0 nets to route again
   worst setup 3.1 ps before
   0 cells swapped to SLVT, worst setup 3.1 ps after

Setup read -3.3 ps on the detailed route and +3.1 ps after the ECO's whole
route, in the routing step's own extracted view at SS, so the SLVT step had
nothing to swap. The shift step at FF started from -90.9 ps with the clock
gates timed open and repaired it.

Seven pins were over the 320 ps slew limit at SS after the route, none of
them on a lockup latch's net:

.. code-block:: text

   u_solver/u_mac/_8151_/B               320.00  348.40  -28.40 (VIOLATED)
   u_solver/u_mac/_7949_/A               320.00  348.38  -28.38 (VIOLATED)
   u_ls/answer_tag[6]_reg/D              320.00  328.48   -8.48 (VIOLATED)
   u_corr/g_lane[3].u_lane/_1832_/A      320.00  325.10   -5.10 (VIOLATED)

The repair steps read the detailed route's parasitics, in which the nets
that the hold steps changed keep their old wires and the hold buffers' nets
have none, so their slew is read short. A repair of the last step with every
wire estimated from the placement, tried by hand on r14's database, found 22
nets over the limit less the margin and buffered them, but not the net of the
worst pins (``u_solver/u_mac/_3985_``, an OAI21x1 driving three loads), whose
routed wire the placement estimate reads well under the limit; it was not
kept. The SLVT step now also swaps the drivers of nets over the slew limit on
their routed wires (commit 1f966a1). On r14's routed database by hand:

.. code-block:: text

   swap u_solver/u_mac/_7945_ OAI21x1_ASAP7_75t_R -> OAI21x1_ASAP7_75t_SL (slew, round 1)
   swap u_ls/_2020_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL (slew, round 1)
   swap u_corr/g_lane\[3\].u_lane/u_square/_553_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL (slew, round 1)
   u_ls/_2020_/Y                                                hold     47.5 ps

after which the timer reported no pin over its slew or capacitance limit at
SS.

The sign-off
------------

The sign-off run passed setup and hold in every mode and corner; its only
complaint in the slack check is the pending row that no longer fails:

.. code-block:: text

   FAIL  slack        63 of 64 items passed, 1120 s
           fail pending/*: nothing fails under the pending row brora_dpd:slack: remove the row
   PASS  clocks       33 of 33 items passed, 2392 s

The row is removed. The verdict:

.. code-block:: text

   setup/func_f1/SS 0.003054 ns (at least 0), u_corr/u_rank/u_mul/product[41]_reg/QN to u_corr/u_rank/best_mag[0]_reg/D
   hold/func_f1/FF 0.000502 ns (at least 0), u_xbar/rd_samples[35]_reg/QN to u_ls/tap[2][3]_reg/D
   electrical slew/func_f1/SS 7 pins over; worst u_solver/u_mac/_8151_/B 0.3484 ns (at most 0.32)
   SIGNOFF FAIL brora_dpd (not signed off): 25 passed; failed: slack; open: electrical, rebuilt

Hold at FF passes by 0.5 ps in every mode, on a crossbar-to-tap path of the
same group as r13's worst (+5.8 ps), although the ECO repaired hold to 15 ps
in its own view; that margin is thin and its loss in the last route is not
explained. Clock-pin slew at TT is 36.2 ps, the drop 2.42% on VDD and 1.64% on
VSS, power 120.6 mW, 106,401 cells and 14,707.7 um2 of cell area. The rebuilt
check compared r11's committed views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup, func_f1 SS
     - -4.5 ps
     - +3.1 ps
   * - hold, FF (every mode)
     - +5.8 ps
     - +0.5 ps
   * - pins over 320 ps at SS
     - 6 (431.1 ps, lockup latch outputs)
     - 7 (348.4 ps, nets changed by hold repair)
   * - sign-off checks passing
     - 25, open slack, electrical, rebuilt
     - 25 and slack (but for its stale pending row), open electrical, rebuilt

The project's checks in ``make signoff`` all passed: the clock check, scan
shift through every chain, four-state, SLVT (8.09%) and the clock switch.
The clock check reads core_clk insertion up to 333.0 ps at SS in F2 and
70.2 ps of skew, against 306.3 and 45.9 ps in r13, which kept r12's clock
tree. The latest sink, ``u_corr/g_lane[3].u_lane/x_q[7]_reg``, is one of
four flops that this tree left 122 ps of clock slew at SS on the far end of
a leaf wire, and that the ECO's clock step gave a buffer of their own
(``eco_clkbuf_2``). aclk insertion is 379.5 ps.

Not run or not checked
----------------------

r14 starts from r12's netlist, which a clean checkout no longer gives (see
r13's record), so its views are not committed. Run r14b repeats r14's SLVT
step with the slew swaps and its sign-off on the same routed database.

Run r14b: the SLVT step's slew swaps judged
-------------------------------------------

Run r14b repeated r14's SLVT step and its hold checks with the slew swaps of
commit 1f966a1 on r14's routed database, in a copy of r14's build folder, and
then ran ``make signoff`` from the final stage on. Its clone was at commit
37f82e6 with ``flow/synth.tcl`` taken back to commit e8e6322, so that the
stages before the ECO kept r12's netlist and their input hashes; a first
attempt without that rebuilt synthesis and was stopped in the clock tree
stage. The step swapped the same three drivers as by hand, their hold at FF
was +47.5 ps or more in every mode, and the timer reported no pin over its
slew or capacitance limit at SS. The sign-off then passed electrical and
slack in every mode and corner, each failing only on its pending row, which
no longer had anything under it:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 901 s
           fail pending/*: nothing fails under the pending row brora_dpd:electrical: remove the row
   PASS  slack        63 of 63 items passed, 920 s

The verdict, with 26 checks passing; the electrical failure is the stale
pending row above, and the rebuilt check compared r11's committed views:

.. code-block:: text

   SIGNOFF FAIL brora_dpd (not signed off): 26 passed; failed: electrical; open: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The project's checks of r14b's ``make signoff`` had not finished when this
record was written; its layout differs from r14's only in three cells' Vt.
