Release run r19
===============

Run r19 is ``make signoff`` on a fresh clone of commit f596096 with an empty
build folder and an empty home folder (the clone's ``build`` a link to a
folder of its own outside the checkout, started at 12:01). f596096 brings the whole-stage
rule (``runs/r21_stopped_stage.rst``) and changes no stage script but the
ECO's reading of its own earlier steps. While the run was in its detailed
route, its clone was fast-forwarded to cc993fc, which changes the hand-off
(corrected models, the forwarded clock's arcs), the read-back and the
Makefile's hand-off and sign-off steps, and no input of a stage before the
hand-off. The outer ``make signoff`` had read its step list at the start, so
its last two steps, ``make integration-figures`` and ``make readback``, were
run by hand in the same clone once its loop had ended. It carries release 1.1.

The stages took 4,782 s to the global route, 3,602 s for the detailed route
and 5,038 s for the ECO, longer than r18's because DRC runs, hand-off trials
and CI ran beside them.

Repeat of r18
-------------

Every output of r19 was compared with r18's (``cmp``; the GDS record by
record):

.. list-table::
   :header-rows: 1

   * - output
     - against r18
   * - synthesis netlist, floorplan, power grid, placement, scan, clock
       tree, global route, detailed route (routed and filled databases)
     - byte-equal
   * - detailed-route SPEF, ECO route SPEF, final SPEF
     - equal but for the date line
   * - ECO steps' databases (clock, setup, hold, shift hold at FF and SS,
       route, SLVT swap) and the ECO's result
     - byte-equal
   * - final database, DEF, netlist, netlist with supplies
     - byte-equal
   * - GDS
     - same length; 185 of 15,959,749 records differ, the library header
       and 184 structure headers, every one by its time stamps
   * - abstract, pin table, three written SDCs
     - byte-equal to r18's and to the committed views
   * - six timing models
     - byte-equal to the committed views, which the hand-off of cc993fc
       wrote from r18's layout; they differ from r18's, which were written
       without the correction

The whole-stage rule of f596096 moves each stage's folder into place when the
stage ends; the databases show that it changes nothing in them.

The sign-off
------------

``make signoff`` runs the sign-off with ``--record``. Its runs/signoff.csv
equals the committed one (r18's), and every figure on its figures line
equals r18's.

.. code-block:: text

   signoff run signoff/brora_dpd.toml --record --out build/signoff/brora_dpd
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  crossings    10 of 10 items passed, 280 s
   PASS  slack        63 of 63 items passed, 947 s
   PASS  ir           2 of 2 items passed, 1740 s
   PASS  drc          3 of 3 items passed, 1825 s
   PASS  clocks       33 of 33 items passed, 2171 s
   SIGNOFF PASS brora_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   setup/func_f1/SS 0.002299 ns (at least 0), u_corr/u_rank/operand_b[9]_reg/QN to u_corr/u_rank/u_mul/rank_rows[52]_reg/D
   hold/func_f1/FF 0.009213 ns (at least 0), u_ls/xbar_rd_base[7]_reg/QN to u_ls/xbar_rd_base[5]_reg/SI
   drop/VDD 2.4209 % (at most 3), 16.9 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
   drop/VSS 1.6341 % (at most 3), 11.4 mV at u_obs/u_obs_ram_2/u_macro (36.364, 23.04)

The release run was started at 15:56, when the hand-off folder was in
place, beside the ``--record`` run, in the same clone and build folder with
its own output folder. It took 4,015 s at six cores.

.. code-block:: text

   signoff run signoff/brora_dpd.toml --release -j 6 --out build/signoff_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  slack        63 of 63 items passed, 2177 s
   PASS  drc          3 of 3 items passed, 3700 s
   PASS  mutants      2 of 2 items passed, 3831 s
   PASS  clocks       33 of 33 items passed, 3990 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS brora_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - setup, func_f1 SS
     - +2.3 ps
     - +2.3 ps
   * - hold, FF (every mode)
     - +9.2 ps
     - +9.2 ps
   * - cells, cell area
     - 106,533, 14,735.3 um2
     - 106,533, 14,735.3 um2
   * - power at TT
     - 120.9 mW
     - 120.9 mW
   * - static drop, VDD and VSS
     - 2.42% and 1.63%
     - 2.42% and 1.63%
   * - timing models read back, worst port against the flat design
     - up to 59.1 ps better (groups only)
     - within 0.01 ps at every port and edge
   * - sign-off
     - PASS, 29 pass; PASS under ``--release``, 30 pass
     - PASS, 29 pass; PASS under ``--release``, 30 pass

Project checks, figures and read-back
-------------------------------------

Every step of ``make signoff`` passed, and so did the two steps run by hand
after it in the same clone:

.. code-block:: text

   == signoff results
     final pass
     bumps pass
     handoff pass
     signoff-run pass
     check-clocks-final pass
     check-scan-final pass
     check-four-state pass
     check-slvt pass
     check-switch-clock pass

.. code-block:: text

   pin order check: pass, 310 south pins in the converter wrapper's order, 439 pins on their planned edges
   pass func_f2 ss core_clk_max_ps          327.1 ps  limit  350 ps
   pass func_f2 ss aclk_max_ps              408.4 ps  limit  420 ps
   pass func_f2 ss core_clk_skew_ps          74.7 ps  limit   80 ps
   pass both    ss mode_difference            3.3 ps  limit   20 ps
   pass both    ff mode_difference            2.5 ps  limit   20 ps
   SCAN SHIFT PASS
   four-state: pass with the divider starting at 0 and at 1
   pass SLVT 8699 of 106533 cells, 8.17%, limit 35%

.. code-block:: text

   make integration-figures     771 s, exit 0
   integration-figures: tables in build/brora_dpd/integration
   make readback                 49 s, exit 0
   readback: every timed port within the bounds

The first ``make integration-figures`` was started by hand while
``check-scan-final`` was still running, to save time, and its table step
stopped on the scan log that was not yet written
(``integration-figures: check_scan/scan_shift.log has no cycle count or
verdict``). It was run again whole once the scan check had passed, with the
result above. Every table it wrote equals r18's (insertion, macro clock pins,
port margins, reference arrivals, shift skew, scan chains, power, static
drop, bumps, sign-off), and the read-back's ``comparison.rst`` equals the
one that the hand-off trial on r18's layout gave
(``runs/handoff_readback.rst``, section Corrected models).

Release 1.1
-----------

Release 1.1 is commit cc993fc, the commit at which r19's hand-off, sign-off
and read-back ran; the stages before the hand-off ran at f596096, and no
stage input differs between the two. Later commits add records and
documents only. Release 1.0 stays at fbc4b8c, and its views are the ones in
that commit.

Not run or not checked
----------------------

``make integration-figures`` and ``make readback`` were not run by the
outer ``make signoff``, whose step list was read from f596096's Makefile at
the start; they were run by hand with cc993fc's rules in the same clone.
The GDS was compared with r18's record by record, not by a layout tool. The
sign-off's DRC checked the 100 windows of its default seed; ten more seeds
on the same layout are in ``runs/r22_drc_seeds.rst``. The two surviving
mutants of the sign-off's sample are those of ``runs/r20_mutant_survivors.rst``.
