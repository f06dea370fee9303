Release 1.2 candidate run r24
=============================

Run r24 is ``make signoff`` on a fresh clone of commit 761f94e with an empty
build folder and an empty home folder (the clone's ``build`` a link to a
folder of its own outside the checkout), started at 23:51 and left to run
unchanged. 761f94e adds to run r23's flow (``runs/r23_spares_revision.rst``)
the ECO's second hold step on its own route's wires, the ECO's test_mode and
spare clock-pin repairs, and an empty ``signoff/pending``. It was meant to
carry release 1.2, and does not: its sign-off fails the rebuilt check,
because the commit kept release 1.1's written constraints and timing
models, which differ from the ones that r24 wrote (below). Its views are
now committed (1242fd8), so that the next clean run of the same stage inputs
can carry the release.

Repeat of r23
-------------

r24's synthesis netlist, floorplan, power grid, placement, scan, clock tree,
global route and detailed route (routed and filled databases) are byte-equal
to r23's (``cmp``), which were built in a development folder of the working
copy from the same stage inputs. The ECO differs, since its script changed.

The ECO stage
-------------

.. code-block:: text

   5 cells new or changed by clock repair, 10 nets to route again
   228 cells new or changed by setup repair, 379 nets to route again
   4506 cells new or changed by hold repair, 8932 nets to route again
   66 cells new or changed by shift_hold_ff repair, 121 nets to route again
   0 cells new or changed by shift_hold_ss repair, 0 nets to route again
   2 cells new or changed by routed_hold repair, 4 nets to route again
   0 cells new or changed by routed_shift_hold_ff repair, 0 nets to route again
   0 cells new or changed by routed_shift_hold_ss repair, 0 nets to route again
   4 nets to route, every other wire kept
   0 cells swapped to SLVT, worst setup 10.6 ps after

The clock step buffered five clock pins over 45 ps at SS, four of them spare
flops' (75.6 to 78.3 ps). The setup step's electrical repair, with the case
analysis on ``scan_en`` and ``test_mode`` lifted, took in the test_mode net.
After the whole route, hold at FF in func_f1 read -10.2 ps on the route's
own parasitics (r23: -10.4 ps on the same write-enable path of a register
file); the new step added two hold buffers (-10.2 to +8.4 ps, estimated),
and the shift-mode steps after it found nothing below their margin.

The new step's route of the four changed nets ran the detailed router over
the whole die with every other wire in place: pin access took 7 minutes at
12 threads, iteration 0 left 1 violation and the first optimization
iteration 0, 2,693 s in all with the extraction, at 20.7 GB. A comparison
of the route's and the new route's DEF, net by net, found the geometry of
only those four nets changed; 130 nets of the clock trees' nondefault rule
came back with the same shapes, without the TAPER flag on their pin vias.
The same step had been tried first on r23's routed database at four threads
(a trial stopped after its first optimization iteration: 1 violation in
iteration 0, 20.5 minutes of pin access).

Stage times: synthesis 218 s, floorplan 67 s, power grid 251 s, placement
704 s, scan 246 s, clock tree 1,544 s, global route 1,076 s, detailed route
4,406 s, ECO 8,724 s (its whole route 3,682 s, the new route 2,693 s),
final 232 s, with metal ECO trials and their sign-off checks, CI and the
project's checks on a trial layout running beside it.

The sign-off
------------

``make signoff`` runs the sign-off with ``--record``; it took 3,042 s beside
a release run (stopped, below) and the metal ECO trials:

.. code-block:: text

   signoff run signoff/brora_dpd.toml --record --out build/signoff/brora_dpd
   FAIL  rebuilt      2 of 11 items passed, 2 s
           fail views/brora_dpd_func_f1.sdc: differs from build/brora_dpd/handoff/brora_dpd_func_f1.sdc
           fail views/brora_dpd_func_f1_ff.lib: 1 entries differ from build/brora_dpd/handoff/brora_dpd_func_f1_ff.lib: (its groups)
           (and the same for the other two SDCs and four timing models)
   PASS  electrical   19 of 19 items passed, 1304 s
   PASS  slack        63 of 63 items passed, 1329 s
   PASS  ir           2 of 2 items passed, 2189 s
   PASS  mutants      2 of 2 items passed, 2692 s
   PASS  drc          3 of 3 items passed, 2737 s
   PASS  routing      5 of 5 items passed, 2800 s
   PASS  clocks       33 of 33 items passed, 3040 s
   SIGNOFF FAIL brora_dpd (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   setup/func_f1/SS 0.010637 ns (at least 0), u_solver/bus_select[17]_reg/QN to u_solver/fetched_clamped[0]_reg/D
   hold/func_f1/FF 0.004926 ns (at least 0), u_obs/write_word[8]_reg/QN to u_obs/u_obs_ram_1/u_macro/wen_in
   slew/func_f1/TT 40.854 ps (at most 60), u_rst_core_aclk/release_q[0]_reg/CLK; 0 of 12410 pins over
   slew/func_f1/SS 0 pins over; worst u_stream/g_lane[2].u_lane/_3151_/B 0.2753 ns (at most 0.32)
   drop/VDD 2.4254 % (at most 3), 17 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
   drop/VSS 1.6353 % (at most 3), 11.4 mV at u_obs/u_obs_ram_2/u_macro (36.364, 23.04)

The three items that failed r23's sign-off (``signoff/pending`` of that
run) pass: the hold path into the register file's write enable reads
+4.9 ps at FF (the ECO's estimate was +8.4 ps), no pin of the test_mode net
is over the slew limit, and the spare flops' clock pins are within 60 ps at
TT. The rebuilt check compares the committed views with the ones just
written: the abstract and the pin table are equal, while the written
constraints name other reference registers and the timing models carry the
corrections over eight drivers and twelve loads and the reset arcs, which
release 1.1's did not (release 1.1's models hold scalar constraints; r24's
hold tables over the constrained pin's slew, under a template of their own).
r23's development sign-off reported the same check passing, on a working
copy whose views at that moment were not recorded, and the difference was
not examined before r24 started. The views of r24 are committed (1242fd8), and its
``runs/signoff.csv`` (a3f48e9).

A release run (``--release -j 6``, output folder ``build/signoff_release``)
was started beside it when the hand-off folder was in place; it failed the
same rebuilt check at once and was stopped after 64 s, to leave the cores
to the record run and the project checks.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.1)
     - r23 (development)
     - r24
   * - setup at SS, func_f1 / func_f2 / scan_shift
     - +2.3 / +252.9 / +4,286.8 ps
     - +11.7 / +262.3 / +4,308.2 ps
     - +10.6 / +261.2 / +4,313.3 ps
   * - hold at FF / TT / SS, every mode
     - +9.2 / +18.6 / +31.0 ps
     - -10.4 / +12.0 / +34.2 ps
     - +4.9 / +20.5 / +33.8 ps
   * - clock-pin slew at TT
     - 39.7 ps
     - 75.4 ps
     - 40.9 ps
   * - cells on the final layout, cell area
     - 106,533, 14,735.3 um2
     - 108,009, 14,917.2 um2
     - 107,997, 14,916.6 um2
   * - power at TT, workload
     - 120.9 mW
     - 121.6 mW
     - 121.6 mW
   * - static drop, VDD and VSS
     - 2.42% and 1.63%
     - 2.43% and 1.64%
     - 2.43% and 1.64%
   * - sign-off
     - PASS, 29 pass; PASS under ``--release``
     - FAIL on three items
     - FAIL on rebuilt only, 28 pass

The func_f2 figures of r19 and r24 in this table first gave the recovery
slack of the reset pins (+229.5 and +224.9 ps) in place of the setup slack;
they were corrected from the two runs' sign-off reports. r23's figure was
not read again.

Project checks
--------------

.. code-block:: text

   == check-clocks-final: pass
   pass func_f2 ss core_clk_max_ps          324.2 ps  limit  350 ps
   pass func_f2 ss aclk_max_ps              370.9 ps  limit  420 ps
   pass func_f2 ss core_clk_skew_ps          57.1 ps  limit   80 ps
   pass both    ss mode_difference            4.4 ps  limit   20 ps
   pass both    ff mode_difference            3.3 ps  limit   20 ps
   == check-scan-final: pass (SCAN SHIFT PASS, 1758 cycles at 10 ns, 8 chains)
   == check-four-state: pass (with the divider starting at 0 and at 1)
   == check-slvt: pass (SLVT 8079 of 107997 cells, 7.48%, limit 35%)
   == check-spares: pass (farthest register 22.79 um from a spare of a kind, 1.20% of the cell area)
   == check-switch-clock: pass
   == integration-figures: pass
   == readback: pass (every timed port within the bounds, both sets of top conditions; pin table and abstract agree on 439 signal pins)

.. code-block:: text

   == signoff results
     final pass
     bumps pass
     handoff pass
     signoff-run FAIL
     check-clocks-final pass
     check-scan-final pass
     check-four-state pass
     check-slvt pass
     check-spares pass
     check-switch-clock pass
     integration-figures pass
     readback pass

``make signoff`` ended at 06:43 with exit 2 after 24,718 s, every step run
by the outer make, none by hand, and the clone left at 761f94e. The tables
that ``make integration-figures`` wrote in r24's build folder were not
compared with the integration notes' (r19's), which this commit leaves as
they were.
