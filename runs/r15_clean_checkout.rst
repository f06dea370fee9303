Clean-checkout run r15
======================

Run r15 is ``make signoff`` on a fresh clone of commit 76d9b85 with an empty
build folder and an empty home folder. The clone was fast-forwarded to commit
1f966a1 (the SLVT step's slew swaps, ``flow/eco.tcl`` only) before its ECO
began, so every stage ahead of the ECO ran on 76d9b85's inputs. The session
that ran it ended while the ECO was in its last step, the hold check of the
SLVT swaps in scan_shift. That step was run again by hand with the Makefile's
command line and settings, the ECO database was copied into place as the
Makefile does, and ``make signoff`` was started again in the clone. Make then
found every stage up to the ECO current by its input hashes and ran the final
stage, the hand-off views, the sign-off run with ``--record`` and the
project's checks.

Its synthesized netlist is byte for byte the one of the CI run, of a second
clean clone and of a build from another home folder (run r13's record), and
its scan, clock-tree and global-route databases equal those of the second
clean clone.

The ECO
-------

.. code-block:: text

   3 cells new or changed by clock repair, 5 nets to route again
   153 cells new or changed by setup repair, 264 nets to route again
   3867 cells new or changed by hold repair, 7669 nets to route again
   53 cells new or changed by shift_hold_ff repair, 95 nets to route again
   0 cells new or changed by shift_hold_ss repair, 0 nets to route again
   worst setup 3.4 ps before
   0 cells swapped to SLVT, worst setup 3.4 ps after
   swap u_xbar/readback_address_1\[5\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew, round 1)
   swap u_xbar/_4147_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL (slew, round 1)
   swap u_xbar/readback_address_1\[1\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew, round 1)

The slew swaps cleared 14 of the 16 pins that the route left over 320 ps at
SS. The other two are the loads of ``u_solver/bus[1]``, whose driver
``u_solver/_08816_`` (OR4x1) was already SLVT, so the second round found
nothing to swap.

The sign-off
------------

.. code-block:: text

   FAIL  crossings    8 of 10 items passed, 203 s
           fail synchroniser/u_regs.cfg_clk_sel_reg: u_regs.cfg_clk_sel_reg to u_clock.u_sel_f2.stage_q[0][0]_reg: stage 1 of 2 (u_clock.u_sel_f2.stage_q[0][0]_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4, u_clock.u_sel_f2.q_reg
           fail synchroniser/u_clock.f1_release_reg: u_clock.u_rst_f2.reset_q[1]_reg to u_clock.u_rst_f2_f1.stage_q[0][0]_reg: stage 1 of 2 (u_clock.u_rst_f2_f1.stage_q[0][0]_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3, u_clock.u_rst_f2_f1.q_reg
   OPEN  electrical   16 of 19 items passed, 645 s
           fail slew/func_f1/SS: 2 pins over; worst u_solver/fetched[1]_reg/D 0.3391 ns (at most 0.32), u_solver/_08817_/A2 0.3388 ns (at most 0.32)
   FAIL  slack        63 of 64 items passed, 653 s
           fail pending/*: nothing fails under the pending row brora_dpd:slack: remove the row
   SIGNOFF FAIL brora_dpd (not signed off): 24 passed; failed: crossings, slack; open: electrical, rebuilt; not applicable: lock, frozen, antenna, levels

Setup and hold pass in every mode and corner: setup +3.4 ps at SS in
func_f1, hold +10.2 ps at FF, +20.4 ps at TT and +31.3 ps at SS. The slack
check failed only on the pending row of the clone's commit, which the main
line had already removed. The rebuilt check compared r11's committed views.
Power at TT is 120.9 mW, the drop 2.42% on VDD, and the layout holds 106,436
cells with 14,727.4 um2 of cell area.

Crossings
~~~~~~~~~

The scan stage orders each clock root's flops in a serpentine by placement
and puts a lockup latch after each root's last flop. In r15 two roots' last
flops were synchronizer first stages (``u_clock/u_sel_f2`` on ``clk_f2``,
``u_clock/u_rst_f2_f1`` on the F1 leaf mux), so each first stage fed a latch
as well as its second stage. The stage kept synchronizer stages off the end
of a chain (``SCAN_END_EXCLUDE``), but not off the end of a root's group.
The scan stage now moves a group's trailing synchronizer stages ahead of the
last other flop, which stood next to them in the serpentine (commit
fad895c). Run by hand on r15's placement, it put ``u_clock/u_sel_f2/q_reg``
and ``u_clock/u_rst_f2_f1/q_reg`` (the second stages) ahead of the two
latches, with the same 7 latches and 12,140 flops in 8 chains.

Slew
~~~~

Every pin that r15's route left over the limit had read 281 to 283 ps on the
detailed route's wires, where the ECO's repair runs, just inside its 10%
margin (288 ps). The ECO lays every wire again after the hold repair, and
those nets came out 14 to 20% slower:

.. list-table::
   :header-rows: 1

   * - pin
     - detailed route (ps)
     - after the ECO's route (ps)
   * - ``u_solver/fetched[1]_reg/D``
     - 283.3
     - 339.1
   * - ``u_xbar/_4486_/A``
     - 281.7
     - 324.7
   * - ``u_corr/g_lane[2].u_lane/x_q[9]_reg/D``
     - 282.8
     - 322.5
   * - ``u_ls/tap[2][9]_reg/D``
     - 282.1
     - 321.3

The ECO's slew margin is now 20% (256 ps, commit fad895c). On the ECO's
first database, 827 pins read over 256 ps at SS against 371 over 288 ps.

Project checks
--------------

The clock check passed: core_clk insertion at most 329.2 ps at SS in F1 and
327.6 ps in F2, skew 71.7 ps at SS and 46.8 ps at FF, the two pins within
1.6 ps at SS and 0.2 ps at FF, aclk at most 409.4 ps (its latest sink the
reset synchronizer ``u_rst_core_aclk/release_q[0]_reg``) with 31.1 ps of
skew, and orx_clk skew at most 31.0 ps, in every mode.

Scan shift through every chain, four-state, SLVT (8,688 of 106,436 cells,
8.16%) and the clock switch passed as well.

Repeat run r16
--------------

Run r16 was ``make signoff`` on a fresh clone of commit 8018ea3, whose stage
inputs equal r15's, started to see whether detailed routing and the ECO
repeat. Its synthesis, floorplan, power grid and scan databases were byte
for byte r15's, but its clock-tree database was not: one cell,
``u_stream/g_lane[0].u_lane/_3517_``, stood in R180 where r15 has it in MX,
at the same location. Every later stage then differs. The only command that
mirrors cells after the tree is ``optimize_mirroring``, which also left four
cells mirrored differently after placement between r15 and a second clean
build (the scan stage's legalization put those back). The placement and
clock-tree stages now run without it (commit f0da825), and r16 was stopped
in its detailed route.

Not run or not checked
----------------------

r15's views are not committed, since the flow changed after it. Its ECO
was run once.

Detailed route repeated
-----------------------

r15's detailed-route stage was run a second time on r15's global-route
database, with the same command, settings and 12 threads, beside another
build (3,393 s). Its routed database and its filled database are byte for
byte r15's, and its SPEF differs only in the ``*DATE`` line.
