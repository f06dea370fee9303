Run r27: the lag search repair laid out
========================================

Run r27 lays out the repaired RTL and constraints of release 1.4 in the
development checkout, from synthesis to GDS, hand-off and sign-off. It ran on
commits 8d3eab9 (RTL and constraints) to e9d97ee (bench tests only), with
``FLOW_THREADS`` 4 as always, beside bench and mutant runs of the testbench
work.

The three faults
----------------

- Lag search. Under a carrier that repeats within the 64-sample window, lags
  half a period or a period apart pair the ORX samples with other DAC phases
  and score alike (one part in a million under a quarter-rate carrier), so
  noise and the tie rule chose the lag and updates were written at the lag
  of another phase (review cases S3 and S6).
- Abort before the capture. ``SEQ_WAIT`` ended an aborted update at once,
  and the copy of the active set into the shadow set is pulsed only with
  the capture's start, so the shadow set kept what the bus had written.
- Macro checks. The constraints derated the typical-only macros with
  ``-cell_delay`` alone, which OpenSTA does not apply to timing checks, so
  their setup and hold requirements took no derate. Release 1.2's worst
  hold path ended on such a check (+4.9 ps against a 50 ps requirement).

The first repair of the lag search kept a rival lag by the 24-bit pairwise
compare in a second multiplier and failed an update within a fixed 1/16 of
the best. It synthesized to 105,746 cells and 13,782 um2 (1,177 um2 more),
which at the 53% starting utilization would have broken the die-area goal
(47,889 um2). A reading of the rule against concrete cases found three more
faults (review cases S7 to S9): a lag with almost no reference energy won the
truncated compare, noise alone reached a lag when the feedback receiver saw
no transmit signal, and the fixed margin failed clean narrowband references.
The rule that was laid out scores each lag by its own table logarithm, keeps
a best lag per DAC phase class, and tests the rival and the winner against
the ORX energy of the window (plan, section Lag search). It needs no
multiplier: the synthesized block is 92,125 cells and 12,177.9 um2.

At placement the first cut of that rule missed setup by 312 ps (the rival
chosen among three class bests in one cycle), 137 ps (the log unit's
leading-one shift behind its input select) and 124 ps (the final tests).
Commit 8d3eab9 gave the log unit five ranks, the rival scan one class a cycle
and the tests a rank of their own; placement then passed at +22.2 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 125 s
     - 92,125 cells besides the macros, 12,177.9 um2
   * - floorplan
     - 44 s
     - die 306.780 x 153.390 um, core 302.434 x 151.230 um, 53.03%
   * - power grid
     - 110 s
     - 
   * - placement
     - 309 s
     - worst setup +22.2 ps
   * - scan
     - 124 s
     - eight chains
   * - clock tree
     - 780 s
     - setup +28.0 ps at SS, hold +5.5 ps at FF; 2,176 hold buffers
   * - global route
     - 689 s
     - 0 overflow; setup +10.0 ps at SS, hold +9.8 ps at FF
   * - detailed route
     - 2,097 s
     - 0 violations
   * - ECO
     - 5,053 s, of which the whole route 2,460 s and the new nets' route 1,383 s
     - 5 clock cells, 248 setup changes, 4,492 hold buffers at a 15 ps margin,
       3 more on the route's wires; 6 nets routed again, 0 violations; worst
       setup 4.8 ps, no cell swapped to SLVT
   * - final
     - 91 s
     - GDS, netlists, SPEF

The sign-off
------------

.. code-block:: text

   signoff run signoff/brora_dpd.toml --record -j 8 --out build/signoff/brora_dpd
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        63 of 63 items passed, 619 s
   PASS  ir           2 of 2 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1542 s
   PASS  rtl          7 of 7 items passed, 1874 s
   SIGNOFF PASS brora_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   setup/func_f1/SS 0.004784 ns (at least 0), u_solver/bus_select[20]_reg/QN to u_solver/fetched_clamped[4]_reg/D
   setup/func_f2/SS 0.25538 ns (at least 0), u_solver/bus_select[20]_reg/QN to u_solver/fetched_clamped[4]_reg/D
   setup/scan_shift/SS 4.346 ns (at least 0), scan_lockup_1/Q to u_obs/obs_data_q[10]_reg/SI
   hold/func_f1/FF 0.010328 ns (at least 0), u_xbar/bank_wdata[54]_reg/QN to u_xbar/u_bank_4/u_macro/wd_in[54]
   hold/func_f1/TT 0.021559 ns (at least 0), u_solver/mean[0][24]_reg/QN to u_solver/mean[0][25]_reg/SI
   hold/func_f1/SS 0.026152 ns (at least 0), scan_in[7] to u_solver/fit[334]_reg/SI
   slew/func_f1/SS 0 pins over; worst u_ref/_792_/A2 0.2941 ns (at most 0.32)
   drop/VDD 2.4434 % (at most 3), 17.1 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
   drop/VSS 1.9224 % (at most 3), 13.5 mV at delaybuf_0_clk_f2 (49.194, 65.88)

The worst hold path ends on a macro pin, whose hold requirement now takes
the 10% derate, so the figure rests on the typical-only macro view and is an
estimate. The same holds for every figure at a macro pin.

The project's checks on the final layout all passed: clocks (core_clk 326.9
ps at SS in F2, 3.1 ps between the pins, core_clk skew 57.6 ps, aclk 378.1
ps), scan shift through the eight chains, four-state from both divider
states, SLVT 7.55% (7,866 of 104,145 cells), spares 1.18% of the
standard-cell area, and the clock switch (no core_clk phase under 452 ps).

The sign-off's mutant draw left three survivors. Two are the known ones
(``runs/r20_mutant_survivors.rst``). The third changes the accumulation's
finish tag so that its done comes three cycles early; the later phases'
flush writes still land, the sums and every result are the same, and only
the update's end moves by three cycles, a length that the interface does not
fix. No test was written for it. Two other survivors of the first draw were
killed by new bench checks (commit e9d97ee).

Open after r27
--------------

- Setup in func_f1 at SS passes by 4.8 ps and hold at FF by 10.3 ps.
- The rival's tie rule (of equal scores the smaller lag) and the class bests'
  lags behind it change no outcome, since the tests use only the rival's
  score: 40 flops serve no port.
- The clean-checkout run of c813c8d's ``make signoff`` is run r28
  (``runs/r28_release.rst``), which rebuilt this run's databases byte for
  byte and passed every step.
