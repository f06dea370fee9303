Run from a clean checkout
=========================

Run r12 is ``make signoff`` on a fresh clone of commit fdcd9d6 with an empty
build folder outside the checkout (``build`` a link to it), with HOME set to
an empty folder. It rebuilt every stage from synthesis, ran the ECO with
its clock step and whole route, the final stage, the hand-off views, the
sign-off run with ``--record`` and the project's checks. It is not a release:
its commit holds the hand-off views of r09, so the sign-off's rebuilt check
cannot pass, and the ECO fixes found on r11 came after it.

A different netlist
-------------------

The clean checkout synthesized another netlist than the build folder had for
the same commit: 24 lines differ, a permutation of the buffers that
``insbuf`` puts between the merged lane reset register and its eight copies.

.. code-block:: text

   < Add ...$auto$insbuf.cc:97:execute$314413: \lane_rst[0] -> \lane_rst[1]
   > Add ...$auto$insbuf.cc:97:execute$314413: \lane_rst[0] -> \lane_rst[7]

Synthesis was then run by hand on one checkout with three values of HOME and
gave three netlists (b88157f, c2e04cf, 54d05d3 by their SHA-1); the same
HOME in two checkouts at different paths gave the same netlist. Yosys reads
its history and Python's user folder under HOME, which changes its memory
layout and so the order in which it visits equal objects. Since commit
22e137f the make recipe runs Yosys with HOME set to this run's value, which
repeated this run's netlist from another user's shell. Every later stage of
r12 therefore differs from r10 and r11 in detail, although its flow is the
same.

The stopped detailed route
--------------------------

The first detailed route of r12 was ended by the kernel's out-of-memory
killer after 17 minutes, while the build folder ran r11's sign-off and nine
hand-off sessions beside it:

.. code-block:: text

   Out of memory: Killed process 19416 (openroad.bin) total-vm:16359216kB, anon-rss:15555316kB
   make[1]: *** [Makefile:162: build/brora_dpd/droute/brora_dpd.odb] Error 137
   == final: FAIL

``make signoff`` runs each of its steps in turn and goes on after a failure,
so the next step (the hand-off) rebuilt the detailed route and everything
after it; its summary still lists the final step as failed. Test runs in the
build folder were from then on given a high out-of-memory score, so that the
kernel would end them first.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      2 of 11 items passed
   FAIL  electrical   16 of 19 items passed
         fail slew/func_f1/SS: 13 pins over; worst u_stream/g_lane[6].u_lane/_3297_/A 0.3272 ns (at most 0.32)
   FAIL  slack        61 of 63 items passed
         fail setup/func_f1/SS: -0.000637 ns (at least 0), u_corr/u_rank/operand_b[11]_reg/QN to u_corr/u_rank/u_mul/rank_rows[46]_reg/D
         fail hold/scan_shift/FF: -0.006777 ns (at least 0), u_obs/ack_orx_reg/QN to u_obs/u_ack_sync/stage_q[0][0]_reg/D
   PASS  clocks       33 of 33 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF FAIL brora_dpd (not signed off): 25 passed; failed: slack, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable there, because the clean checkout has no
locked limits beside it. ``--record`` wrote the run's figures to
``runs/signoff.csv``, which now holds them. The rebuilt check compared the
commit's views (r09's) with r12's and found the SDCs and Liberty models
different, as expected; the abstract and the pin table were equal.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - r11 (build folder)
     - r12 (clean checkout)
   * - setup at SS, func_f1 (0)
     - +1.8 ps
     - -0.6 ps (1 endpoint)
   * - hold at FF, functional (0)
     - +4.4 ps
     - +10.9 ps
   * - hold in scan_shift at FF (0)
     - -3.5 ps
     - -6.8 ps (same endpoint)
   * - pins over 320 ps at SS
     - 15, worst 337.1 ps
     - 13, worst 327.2 ps
   * - clock-pin slew at TT (60 ps)
     - 39.5 ps
     - 38.3 ps
   * - router check markers
     - 0
     - 0
   * - static drop, VDD / VSS (3%)
     - 2.42 / 1.64%
     - 2.42 / 1.64%
   * - power at TT, workload
     - 120.7 mW
     - 120.7 mW
   * - core_clk insertion at SS, F1
     - 256.1 to 300.7 ps
     - 256.1 to 301.5 ps
   * - aclk insertion at SS, F1 (420 ps)
     - 447.4 ps
     - 447.5 ps

The two netlists gave the same picture, which is expected since they differ
only in which of eight equal buffers drives which lane reset: the same
shift hold endpoint misses, the same lockup latch sets the aclk maximum,
and slew misses at SS come from the whole route after the ECO. The setup
miss of 0.6 ps is on the path that r11 passed by 1.8 ps (the correlator's
rank multiplier), inside the difference that the whole route makes; the
ECO's 5 ps setup margin does not cover it. The fixes made after fdcd9d6
address the hold, slew and aclk misses but not this one.

Project checks
--------------

The project's clock check and scan shift simulation were also run by hand on
r12's final database, with the commit's own scripts and output folders of
their own, while ``make signoff`` was still at its clock check:

.. code-block:: text

   FAIL func_f1 ss aclk_max_ps              447.5 ps  limit  420 ps
   FAIL func_f2 ss aclk_max_ps              452.2 ps  limit  420 ps
   FAIL scan_shift ss aclk_skew_ps           80.7 ps  limit   80 ps
   pass func_f2 ss core_clk_max_ps          306.2 ps  limit  350 ps
   pass both    ss mode_difference            4.7 ps  limit   20 ps
   check_clocks: 3 failures
   SCAN SHIFT PASS

core_clk skew was 45.4 ps at SS and 42.4 ps at FF, orx_clk 18.1 and 12.8 ps.
``make signoff`` then ended with its own summary:

.. code-block:: text

   final FAIL
   bumps pass
   handoff pass
   signoff-run FAIL
   check-clocks-final FAIL
   check-scan-final pass
   check-four-state pass
   check-slvt pass
   check-switch-clock pass

The final step's failure is the out-of-memory stop above; the hand-off step
rebuilt the layout after it.

Not run or not checked
----------------------

The hand-off views of r12 were not read back and are not committed; views/
holds r11's. Release 1.0 was not made, and ``signoff run --release`` did not
run.
