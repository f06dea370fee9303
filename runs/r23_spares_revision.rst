Spare cells and the revision register, development build r23
==============================================================

Run r23 is the first build of the layout with the ``REVISION`` register and
the spare clusters: ``make`` of every stage, then the hand-off, in a build
folder of its own (``BUILD_DIR=build/dev/brora_dpd``) of the working copy,
started at 18:01. Its stage inputs are those of commit 3f923a5. It is a
development build, not a release run: the folder name differs from the
release build's, and stages were run again as the scripts below were fixed.

Floorplan
---------

.. image:: r23_floorplan.png

The picture (``make floorplan-image`` on r23's final layout) draws each
spare cluster enlarged in magenta over the units' cells.

The revision register adds 69 cells and 6.1 um2 to the netlist (95,964
cells, 12,605.6 um2), so the outline stays as it was and the floorplan
reads 53.02%. The first versions of the spare placement failed:

.. code-block:: text

   [ERROR FLW-0030] no room for a spare cluster near (30.122, 19.575)
   [INFO FLW-0031] 111 spare clusters, 45 on the lattice
   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_0_invx1_0
   [ERROR FLW-0033] spare share 2.04% outside 1% to 2%

The first point lies in the 4.5 um channel between two register files,
where no cluster fits, so the search for a place now reaches 27 um. A cluster
put on the first uncovered point covered little new ground (111 clusters),
so the added clusters now go to the place within reach of that point that
covers most uncovered points (83 clusters). The cells are marked
do-not-touch only after their connections and supplies, since OpenROAD
refuses a new connection to a marked cell, and a cluster lost two gates of
each kind but the inverter, NAND and NOR, and one scan flop, for the share:

.. code-block:: text

   [INFO FLW-0031] 83 spare clusters, 45 on the lattice
   [INFO FLW-0032] spare cells 179.1 um2, 1.42% of 12605.6 um2

Placement
---------

The placement stage first stopped on 249 unclocked register pins: with
their clocks tied, the spare flops are registers without a clock to the
timer, and ``check_setup`` (which the sign-off's constrained check also
runs) is not clean. A case analysis on the clock pins does not change that.
The spare flops' clock pins now join the core clock's root net at the
floorplan, so that the tree reaches and balances them, and they are marked
do-not-touch once the tree is built. The metal revision's partner ties were
first placed after global placement and moved by legalization up to 7.9 um
from their bits, and the first check paired them by object handle rather
than by name. They are now placed on their bits after legalization, with
the bits' ties held, and legalized once more.

CTS and routing
---------------

The ECO stage's clock step stopped on a spare flop:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_53_sdfhx1_0/CLK' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clknet_leaf_17_core_clk_regs

The step was then changed to leave the four spare clock pins over 45 ps at
SS (75.6 to 78.3 ps) as the tree built them, which the sign-off below did
not accept.

Results
-------

The stages took 169 s (synthesis), 60 s (floorplan), 165 s (power grid),
529 s (placement), 180 s (scan), 1,323 s (clock tree), 880 s (global route),
3,263 s (detailed route) and 4,515 s (ECO, 3,204 s of it the route), with the machine
shared with the development of the metal ECO. Against release 1.1's layout
(run r19):

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.1)
     - r23
   * - synthesized cells
     - 95,895
     - 95,964
   * - utilization at the floorplan
     - 53.01%
     - 53.02%, and 179.1 um2 of spares
   * - placed setup at SS (main mode)
     - +21.3 ps
     - +22.9 ps
   * - setup at SS after the global route
     - +5.8 ps
     - +8.5 ps
   * - setup at SS after the ECO (flow's view)
     - +2.3 ps
     - +11.7 ps
   * - global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0
   * - core_clk insertion at SS, skew
     - 327.1 ps, 74.7 ps
     - 328.1 ps, 60.3 ps
   * - aclk insertion at SS
     - 408.4 ps
     - 373.2 ps
   * - difference between the pins' insertions
     - 3.3 ps at SS, 2.5 ps at FF
     - 4.8 ps at SS, 3.3 ps at FF
   * - SLVT share on the final layout
     - 8.17%
     - 7.48% (8,079 of 108,009 cells)
   * - spare reach and share on the final layout
     -
     - farthest register 22.79 um from an inverter spare, 1.20% of 14,917.2 um2

``make check-clocks-final``, ``check-scan-final`` (1,758 shift cycles),
``check-four-state``, ``check-slvt`` and ``check-spares`` passed on r23's
final layout. The hand-off wrote new timing models and constraints; the
abstract and the pin table equal release 1.1's. The new views are not
committed, since this layout is not signed off; ``views/`` keeps release
1.1's.

The sign-off
------------

``signoff run`` on r23's build, with a copy of the configuration that names
the development folder (no ``--record``):

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 1002 s
         fail slew/func_f1/SS: 15 pins over; worst u_clock/u_aclk_mux/u_ao22/A2 0.6211 ns (at most 0.32), u_rst_orx_core/_7_/B 0.6079 ns (at most 0.32)
   FAIL  slack        60 of 63 items passed, 1008 s
         fail hold/func_f1/FF: -0.01037 ns (at least 0), u_obs/write_word[8]_reg/QN to u_obs/u_obs_ram_1/u_macro/wen_in; 2 of 25450 endpoints miss, by 0.01526 ns in all
   FAIL  clocks       30 of 33 items passed, 2418 s
         fail slew/func_f1/TT: 75.416 ps (at most 60), spare_58_sdfhx1_1/CLK; 4 of 12410 pins over
   SIGNOFF FAIL brora_dpd (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

The record check fails only because the hold figure differs from release
1.1's recorded one. Every other check passed: lock, rebuilt (against views
written from this build), size, placement, structure, design, grid, equiv,
lvs, bench, crossings, coverage, parasitics, macros, power (121.6 mW), corners,
ir, gatesim, routing, sdc, constrained, exceptions, drc, rtl, mutants and
goals. Setup reads +11.7 ps at SS in func_f1.

The clock-pin slew misses are the four spare flops that the ECO's clock
step had left alone. The step now moves them to its new buffers as it does
the other slow pins, lifting the spare's do-not-touch mark for the
connection only; the cell and its place stay. A run of the step alone on
r23's routed database buffered all four (``eco_clkbuf_3`` and
``eco_clkbuf_4``).

The 15 pins are the loads of ``test_mode``: the test muxes, the clock
gate's test input and the reset synchronizers' bypass. Every mode holds
``test_mode`` constant, so no repair step sees the net's slew, and in this
placement its one port buffer drives the whole net. The ECO's setup step
lifted the case analysis of ``scan_en`` for its electrical repair, and now
lifts that of ``test_mode`` as well. On r23's final layout, with fill taken
out and wires estimated from placement, ``repair_design`` with both lifted
put 45 buffers into 23 nets and brought ``u_clock/u_aclk_mux/u_ao22/A2``
from 657 ps to 86 ps. The ECO stage has not been run with the change.

The hold miss is a short path into a register file's write enable. On the
detailed route's parasitics, where the ECO's hold step measures it, it reads
+15.1 ps, just over the step's 15 ps margin, so no buffer went in. The ECO
then routes every signal net again, and on the new wires the data arrives
22 ps earlier and the path reads -10.4 ps. A repair of the last hold misses
after that route, with only the new nets routed again, is the fix; in this
session it was not written.

Both are listed in ``signoff/pending`` until a rebuild shows them closed.
