Release run r26
===============

Run r26 is ``make signoff`` on a fresh clone of commit 84767ca with an empty
build folder and an empty home folder (the clone's ``build`` a link to a
folder of its own outside the checkout), started at 07:35 and left to run
unchanged to its end: no fast-forward, no step run by hand. 84767ca has the
stage inputs of 761f94e (run r24, ``runs/r24_release_candidate.rst``), with
r24's hand-off views and ``runs/signoff.csv`` committed. It carries release
1.2.

Repeat of r24
-------------

Each stage's output was compared with r24's (``cmp``) as it appeared:

.. list-table::
   :header-rows: 1

   * - output
     - against r24
   * - synthesis netlist, floorplan, power grid, placement, scan, clock
       tree, global route, detailed route
     - byte-equal
   * - ECO result, final database, DEF, netlist, netlist with supplies
     - byte-equal
   * - detailed-route SPEF, final SPEF, GDS
     - equal but for the SPEF date lines and the GDS date words
       (``flow/base_digest.py check``, 16 of 16 files)
   * - ECO steps' reports (every repair count, 4 nets routed again, 0 cells
       swapped to SLVT, worst setup 10.6 ps)
     - the same lines
   * - abstract, pin table, three written SDCs, six timing models
     - byte-equal to r24's and so to the committed views
   * - layout picture and floorplan picture
     - byte-equal

``eco/brora_dpd_base.sha256`` now holds the digests of r26's 16 files (the
same digests as r24's), which a metal release's ``make signoff`` checks its
rebuilt base against.

Stage times: synthesis 302 s, floorplan 90 s, power grid 260 s, placement
895 s, scan 269 s, clock tree 1,945 s, global route 1,523 s, detailed route
4,793 s, ECO 10,412 s (its whole route 5,153 s, the new route 2,633 s), final
121 s. Until 10:55 a sign-off run and the project checks of the metal-only
change on r24's layout (``runs/r25_metal_eco_on_r24.rst``), at low priority,
and a CI run shared the machine with it.

The sign-off
------------

``make signoff`` runs the sign-off with ``--record``; it took 2,308 s with
the machine to itself:

.. code-block:: text

   signoff run signoff/brora_dpd.toml --record --out build/signoff/brora_dpd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 730 s
   PASS  electrical   19 of 19 items passed, 803 s
   PASS  slack        63 of 63 items passed, 824 s
   PASS  ir           2 of 2 items passed, 1608 s
   PASS  mutants      2 of 2 items passed, 1610 s
   PASS  drc          3 of 3 items passed, 1653 s
   PASS  routing      5 of 5 items passed, 1957 s
   PASS  clocks       33 of 33 items passed, 2020 s
   PASS  rtl          6 of 6 items passed, 2308 s
   SIGNOFF PASS brora_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   setup/func_f1/SS 0.010637 ns (at least 0), u_solver/bus_select[17]_reg/QN to u_solver/fetched_clamped[0]_reg/D
   setup/func_f2/SS 0.26124 ns (at least 0), u_solver/bus_select[17]_reg/QN to u_solver/fetched_clamped[0]_reg/D
   setup/scan_shift/SS 4.3133 ns (at least 0), scan_lockup_1/Q to u_obs/obs_data_q[0]_reg/SI
   hold/func_f1/FF 0.004926 ns (at least 0), u_obs/write_word[8]_reg/QN to u_obs/u_obs_ram_1/u_macro/wen_in
   slew/func_f1/TT 40.854 ps (at most 60), u_rst_core_aclk/release_q[0]_reg/CLK; 0 of 12410 pins over
   slew/func_f1/SS 0 pins over; worst u_stream/g_lane[2].u_lane/_3151_/B 0.2753 ns (at most 0.32)
   drop/VDD 2.4254 % (at most 3), 17 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
   drop/VSS 1.6353 % (at most 3), 11.4 mV at u_obs/u_obs_ram_2/u_macro (36.364, 23.04)

Every figure of its report equals r24's but the bench's own simulation
time, and the ``runs/signoff.csv`` that it wrote equals the committed one.
The rebuilt check compared the committed views (r24's) with the ones just
written and found all 11 equal.

The release run
---------------

``signoff run signoff/brora_dpd.toml --release -j 10 --out
build/signoff_release`` was started on the same build when the record run
had ended (14:07), beside the project checks, and ended after 2,895 s:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  slack        63 of 63 items passed, 966 s
   PASS  drc          3 of 3 items passed, 2642 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS brora_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures line equals the record run's.

Project checks
--------------

``make signoff`` then runs the project checks one after another:

.. code-block:: text

   == check-clocks-final: pass
   pass func_f2 ss core_clk_max_ps          324.2 ps  limit  350 ps
   pass func_f2 ss aclk_max_ps              370.9 ps  limit  420 ps
   pass func_f2 ss core_clk_skew_ps          57.1 ps  limit   80 ps
   pass both    ss mode_difference            4.4 ps  limit   20 ps
   pass both    ff mode_difference            3.3 ps  limit   20 ps
   == check-scan-final: pass (SCAN SHIFT PASS, 1758 cycles at 10 ns)
   == check-four-state: pass (with the divider starting at 0 and at 1)
   == check-slvt: pass (SLVT 8079 of 107997 cells, 7.48%, limit 35%)
   == check-spares: pass (spare cells 1411, 179.1 um2, 1.20% of 14916.6 um2 of standard cells)
   == check-switch-clock: pass

.. code-block:: text

   == integration-figures: pass
   == readback: pass (every timed port within the bounds, both sets of top conditions)
   == signoff results: every step pass

``make signoff`` ended at 15:09 with exit 0 after 27,196 s, every step run
by the outer make, none by hand, and the clone left at 84767ca. The tables
of ``make integration-figures`` equal r24's but for the sign-off verdict
(PASS against r24's FAIL on rebuilt), so the integration notes now name
r26.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.1)
     - r26 (release 1.2)
   * - setup at SS, func_f1 / func_f2 / scan_shift
     - +2.3 / +252.9 / +4,286.8 ps
     - +10.6 / +261.2 / +4,313.3 ps
   * - hold at FF / TT / SS, every mode
     - +9.2 / +18.6 / +31.0 ps
     - +4.9 / +20.5 / +33.8 ps
   * - clock-pin slew at TT
     - 39.7 ps
     - 40.9 ps
   * - core_clk insertion at SS (F2), skew; aclk insertion
     - 327.1 ps, 74.7 ps; 408.4 ps
     - 324.2 ps, 57.1 ps; 370.9 ps
   * - synthesized cells; cells on the final layout, cell area
     - 95,895; 106,533, 14,735.3 um2
     - 95,953; 107,997 (1,411 spares), 14,916.6 um2
   * - SLVT share
     - 8.17%
     - 7.48%
   * - power at TT, workload
     - 120.9 mW
     - 121.6 mW
   * - static drop, VDD and VSS
     - 2.42% and 1.63%
     - 2.43% and 1.64%
   * - sign-off, release run
     - PASS, 29 checks; PASS, 30 checks
     - PASS, 29 checks; PASS, 30 checks

Against release 1.1, release 1.2 has 8.3 ps more setup margin, 4.3 ps less
hold margin at FF and 17.6 ps less core_clk skew, and its cell area is
181 um2 larger, of which the spare cells are 179 um2.
