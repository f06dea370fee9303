Clean-checkout run r17
======================

Run r17 is ``make signoff`` on a fresh clone of commit f0da825 with an empty
build folder and an empty home folder, started at once after the clone and
run to the end without a restart. It carries the three fixes that r15 and
r16 called for: the scan stage keeps synchronizer stages off the end of a
clock root's group, the ECO's slew margin is 20%, and the placement and
clock-tree stages run without ``optimize_mirroring``. Its synthesized netlist
is byte for byte r15's. A second build ran beside it for its first hour.

The scan stage put each synchronizer's second stage ahead of the latches
where r15 had the first stage:

.. code-block:: text

   flop u_clock/u_rst_f2_f1/q_reg u_clock/u_f1_leaf_mux/u_ao22
   latch scan_lockup_3 u_clock/u_f1_leaf_mux/u_ao22
   flop u_clock/u_sel_f2/q_reg clk_f2
   latch scan_lockup_4 clk_f2

Setup read -21.5 ps at SS on the detailed route and +2.3 ps after the ECO's
route, in its own extracted view, so the SLVT step swapped nothing. The
route left no pin over the slew or capacitance limit, and the slew swaps had
nothing to do.

.. code-block:: text

   3 cells new or changed by clock repair
   259 cells new or changed by setup repair, 449 nets to route again
   3860 cells new or changed by hold repair, 7647 nets to route again
   52 cells new or changed by shift_hold_ff repair, 93 nets to route again
   0 cells new or changed by shift_hold_ss repair, 0 nets to route again
   worst setup 2.3 ps before
   0 cells swapped to SLVT, worst setup 2.3 ps after

The sign-off
------------

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 201 s
   PASS  electrical   19 of 19 items passed, 630 s
   PASS  slack        63 of 63 items passed, 642 s
   PASS  clocks       33 of 33 items passed, 1434 s
   OPEN  rebuilt      2 of 11 items passed, 2 s
   SIGNOFF OPEN brora_dpd (not signed off): 27 passed; open: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

.. code-block:: text

   setup/func_f1/SS 0.002299 ns (at least 0), u_corr/u_rank/operand_b[9]_reg/QN to u_corr/u_rank/u_mul/rank_rows[52]_reg/D
   hold/func_f1/FF 0.009213 ns (at least 0), u_ls/xbar_rd_base[7]_reg/QN to u_ls/xbar_rd_base[5]_reg/SI
   drop/VDD 2.4209 % (at most 3), 16.9 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
   drop/VSS 1.6341 % (at most 3), 11.4 mV at u_obs/u_obs_ram_2/u_macro (36.364, 23.04)

Every check that judges the layout, the netlists and the timing passes in
every mode and corner. The rebuilt check compared the views committed at
f0da825, which were r11's. r17's own views are committed with this record
(``make views``), so a run of the same flow now compares like with like. The
lock check was not applicable in the clone's folder.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - setup, func_f1 SS
     - +3.4 ps
     - +2.3 ps
   * - setup, func_f2 SS (see below)
     - +233.0 ps
     - +229.5 ps
   * - hold, FF (every mode)
     - +10.2 ps
     - +9.2 ps
   * - pins over the slew limit at SS
     - 2 (339.1 ps)
     - 0
   * - crossings
     - 2 synchronizers fail
     - pass
   * - clock-pin slew at TT
     - 38.7 ps
     - 39.7 ps
   * - cells, cell area
     - 106,436, 14,727.4 um2
     - 106,533, 14,735.3 um2
   * - power at TT
     - 120.9 mW
     - 120.9 mW
   * - static drop, VDD and VSS
     - 2.42% and 1.63%
     - 2.42% and 1.63%
   * - sign-off
     - FAIL, 24 pass
     - OPEN, 27 pass, open rebuilt only

The func_f2 row above is the recovery slack of the reset pins at SS, which
was read in place of the setup slack. The setup slack of the same layout in
func_f2 at SS is +252.9 ps (run r19's sign-off report, whose databases are
r17's byte for byte); r15's figure was not read again.

Project checks
--------------

Every project check in ``make signoff`` passed: the clock check (core_clk
insertion at most 327.1 ps at SS in F2, skew 74.7 ps at SS and 51.6 ps at
FF, the two pins within 3.3 ps at SS and 2.5 ps at FF, aclk at most
408.4 ps, the same skews in scan_shift), scan shift through every chain
(1,758 cycles), four-state, SLVT (8,699 of 106,533 cells, 8.17%) and the
clock switch.

Not run or not checked
----------------------

r17's detailed route is taken to repeat from r15's repeat (byte-equal
databases at 12 threads). Two repeats were started after r17:

- run r18, ``make signoff`` on a fresh clone of commit 32dd7c6, whose stage
  inputs equal r17's: its synthesis, floorplan, power grid, placement,
  scan, clock-tree, global-route and detailed-route databases are byte for byte r17's,
  placement and clock tree now included; it was starting its ECO when
  this was written;
- r17's ECO, final stage and views built again (``make handoff``) on a copy
  of r17's build folder up to the detailed route, in a clone of f0da825:
  every ECO step's database, the routed ECO database, the final database
  and both final netlists are byte for byte r17's, the SPEF differs only in
  its date line, and the abstract, pin table and six timing models equal
  r17's committed views. The GDS files differ and were not compared
  further.

The three written SDCs of the repeat differ from r17's in one place: the
four ``set_timing_derate -cell_delay`` lines of the two macro types come in
the other order. ``write_sdc`` lists them in an order that is not fixed, so
the rebuilt check of a release run could fail on them by chance. The
hand-off stage now sorts those lines where the first one stood (commit
e814dae), and the committed SDCs were written again from r17's final
database with it.
