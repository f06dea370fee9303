Release run r18
===============

Run r18 is ``make signoff`` on a fresh clone of commit 32dd7c6 with an empty
build folder and an empty home folder. Its stage inputs equal r17's, and the
views committed before it are r17's, so it is the run that had to show the
flow rebuilding its own committed views from a clean checkout. It carries
release 1.0.

The run started at 01:16 and built synthesis, floorplan, power grid,
placement, scan, clock tree, global route and detailed route without a stop.
The session ended at about 03:35, while the detailed-route stage was
extracting its parasitics, after it had written its routed database. make
takes a stage as done when its database is there, so ``make signoff``,
started again in the same clone at 03:46, went on to the ECO stage, which
stopped at once:

.. code-block:: text

   Error: eco.tcl, 347 cannot read file build/brora_dpd/droute/brora_dpd.spef.

The fix is in the Makefile (commit fbc4b8c). The ECO stage now depends on the
detailed route's SPEF, and a rule of its own (``flow/droute_extract.tcl``)
extracts it from the routed database where it is missing, writing under
another name and renaming at the end. The clone had been fast-forwarded
from 32dd7c6 to 9efd3cd during the detailed route and was now
fast-forwarded to fbc4b8c. None of these commits changes a stage input (they
bring the hand-off stage's derate sort, documents, views that were already
r17's, and this rule), and ``make signoff`` was started again at 03:53. The
stages up to the detailed route were kept, the rule extracted the SPEF in
75 s, and the ECO, final stage, views, sign-off run and project checks ran
to the end without a stop.

Repeat of r17
-------------

Every database and view of r18 was compared with r17's (``cmp``):

.. list-table::
   :header-rows: 1

   * - output
     - against r17
   * - synthesis netlist, floorplan, power grid, placement, scan, clock
       tree, global route, detailed route (routed and filled databases)
     - byte-equal
   * - detailed-route SPEF (extracted by the new rule in a session of its
       own)
     - equal but for the date line
   * - every ECO step's database (clock, setup, hold, shift hold at FF and
       SS, route, SLVT swap) and the ECO's result
     - byte-equal
   * - final database, netlist, netlist with supplies
     - byte-equal
   * - final SPEF
     - equal but for the date line
   * - GDS
     - same length; 185 records differ, every one a library or structure
       header's time stamp (read record by record)
   * - abstract, pin table, six timing models, three written SDCs
     - byte-equal to r17's, and so to the committed views

The sign-off
------------

``make signoff`` runs the sign-off with ``--record``. Its runs/signoff.csv
equals the one committed from r17.

.. code-block:: text

   signoff run signoff/brora_dpd.toml --record --out build/signoff/brora_dpd
   signoff 1.6d: brora_dpd (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  crossings    10 of 10 items passed, 216 s
   PASS  electrical   19 of 19 items passed, 618 s
   PASS  slack        63 of 63 items passed, 633 s
   PASS  drc          3 of 3 items passed, 1508 s
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  routing      5 of 5 items passed, 1654 s
   PASS  clocks       33 of 33 items passed, 1833 s
   SIGNOFF PASS brora_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   setup/func_f1/SS 0.002299 ns (at least 0), u_corr/u_rank/operand_b[9]_reg/QN to u_corr/u_rank/u_mul/rank_rows[52]_reg/D
   hold/func_f1/FF 0.009213 ns (at least 0), u_ls/xbar_rd_base[7]_reg/QN to u_ls/xbar_rd_base[5]_reg/SI
   drop/VDD 2.4209 % (at most 3), 16.9 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
   drop/VSS 1.6341 % (at most 3), 11.4 mV at u_obs/u_obs_ram_2/u_macro (36.364, 23.04)

The release run
---------------

With every check of ``make signoff`` passing, the release run was
``signoff run signoff/brora_dpd.toml --release`` in r18's clone at fbc4b8c,
on the same build folder, with its own output folder. It ran beside the
project checks of ``make signoff`` and took 3,179 s at six cores.

.. code-block:: text

   signoff run signoff/brora_dpd.toml --release -j 6 --out build/signoff_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  crossings    10 of 10 items passed, 638 s
   PASS  slack        63 of 63 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 2982 s
   PASS  clocks       33 of 33 items passed, 3071 s
   PASS  mutants      2 of 2 items passed, 3179 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS brora_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures line equals that of the ``--record`` run. Before r18 reached its
sign-off, the same ``--release`` run was tried on r17's build folder, in
r17's clone fast-forwarded to b376b00 with the views written again there by
``make handoff`` (byte-equal to the committed ones). It gave the same result,
``SIGNOFF PASS brora_dpd: 30 passed``, in 3,032 s, so the release bars were
known to hold for this layout before r18 reached them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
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
   * - sign-off
     - OPEN, 27 pass, open rebuilt only (older views)
     - PASS, 29 pass; PASS under ``--release``, 30 pass

Project checks
--------------

Every step of ``make signoff`` passed:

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
   switch-clock: pass, no core_clk phase under 452 ps and the output checked through both switches

Every figure of the clock check equals r17's. ``make integration-figures``
and ``make readback`` were run on r18's folders afterwards and gave r17's
tables (``runs/handoff_readback.rst``, section Run r18).

Not run or not checked
----------------------

The run was stopped once, by the end of a session, and resumed in the same
clone and build folder. No stage that had finished was built again.

The detailed-route stage writes its database first and its SPEF after it,
and no stage writes its database under a temporary name. A stop during a
database write can leave a partial database that make takes as done. The
new rule covers only a missing SPEF.

The GDS was compared with r17's record by record, not by a layout tool.

The sign-off's mutant sample leaves two survivors, the same two changes that
runs r03 and r05 recorded (``rtl/brora_sync.sv:19``, the observation acknowledge one
synchronizer stage short, and ``rtl/brora_calib_ctrl.sv:127``, a unit clock
that keeps running after its tail). The first changes only the acknowledge's
arrival by one core cycle, which the interface leaves free, and the second
only power. No test at the block's ports sees either, and none was written.
