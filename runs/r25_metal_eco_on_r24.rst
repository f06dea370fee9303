Metal-only changes on r24's layout, run r25
===========================================

Run r25 applies the metal ECO stage (``make metal-eco-final``,
``flow/metal_eco.mk``) as of commit a9dec81 to the final layout of
run r24 (``runs/r24_release_candidate.rst``), the release 1.2 candidate,
read in place from r24's build folder (``METAL_ECO_BASE``), in development
folders of the working copy. Two changes were run: the revision change that
release 1.3 is to carry (``eco/metal_revision.patch``: the metal field to 1)
and the stage's own test (``tests/cases/eco_logic.patch``: the interrupt
pending flag held low while ``busy``), which needs spare gates. Neither is a
release run.

The stage maps each changed cone onto spare cells, changes connections only,
and routes the changed nets in a session of its own in which every other
signal net is held as a special net with its own shapes
(plan, section Spare cells).

.. list-table::
   :header-rows: 1

   * - figure
     - revision change
     - logic test
   * - spares used
     - ``metal_revision_spare_0`` (TIEHI), one round
     - ``spare_37_nor2x1_0``, ``spare_30_invx1_0``, ``spare_30_nor2x1_0``
       (26.0, 33.5 and 18.6 um from the places the mapping wanted), one round
   * - cells freed and tied
     - the bit's TIELO (``u_regs/gen_metal[0].u_tie/gen_low.u_cell``)
     - ``u_regs/_4578_`` (NOR2)
   * - nets changed and routed again
     - 1 (``u_regs/metal_revision[0]``)
     - 9: ``busy``, ``rst_calib``, ``u_regs/_0566_``, ``u_regs/_2368_``,
       ``u_regs/_2369_``, ``metal_eco_net_0`` and ``_1`` (new),
       ``spare_30_tie_low``, ``spare_37_tie_low``
   * - other nets with new or lost wires, cells added, removed, moved or
       resized (the stage's own check and its DEF comparison)
     - 0
     - 0
   * - router violations (iteration 0, end)
     - 5, 0
     - 1, 0
   * - stage time (routing session)
     - 457 s (187 s)
     - 1,013 s (708 s)
   * - sign-off frozen (7 items) and equiv (6 items)
     - PASS, PASS (in the full run below)
     - PASS, PASS (``--only frozen,equiv``); nets_rerouted 9, cells added,
       removed, moved and resized 0

The logic test's equivalence check proved 172 of 172 outputs, 12,158
registers' next states and 1,550 macro inputs equal to the patched RTL's
synthesized netlist; frozen kept ports, pins, pin order, outline,
placement, clock tree and base layers.

The revision change's hand-off (``make metal-handoff``) wrote every view
byte-equal to r24's (abstract, pin table, three written constraints, six
timing models), so release 1.3 keeps release 1.2's views. Its full sign-off
run (``make metal-signoff-run``, ``-j 3`` at low priority, beside r24's
project checks and then beside run r26's flow; the first attempt was ended
with its session in DRC and mutants, and the second ran whole from 07:36 to
09:53, 8,202 s) gave SIGNOFF PASS:

.. code-block:: text

   signoff run signoff/brora_dpd_metal.toml --record -D base=$(METAL_ECO_BASE) -D eco=build/metal_r24/eco --out build/metal_r24/signoff -j3
   PASS  rebuilt      11 of 11 items passed, 5 s
   PASS  frozen       7 of 7 items passed, 656 s
   PASS  lvs          7 of 7 items passed, 999 s
   PASS  equiv        6 of 6 items passed, 1674 s
   PASS  electrical   19 of 19 items passed, 3052 s
   PASS  slack        63 of 63 items passed, 3066 s
   PASS  ir           2 of 2 items passed, 3584 s
   PASS  routing      5 of 5 items passed, 4821 s
   PASS  clocks       33 of 33 items passed, 7380 s
   PASS  drc          3 of 3 items passed, 7880 s
   PASS  mutants      2 of 2 items passed, 8169 s
   SIGNOFF PASS brora_dpd_metal: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal r24's (setup +10.6 ps at SS, hold +4.9 ps at FF, 121.6 mW,
14,916.6 um2 of cells, 95,953 synthesized cells) and are the
``brora_dpd_metal`` rows of ``runs/signoff.csv``. ``METAL_ECO_BASE`` named
r24's ``build/brora_dpd`` folder.

The spare check on the metal change's layout first failed on the freed tie
(``fault: u_regs/gen_metal\[0\].u_tie/gen_low.u_cell drives no net``),
since it had taken the original tie as the bit's driver. It now takes the
bit from whichever of the pair drives the loaded net and measures the other
(commit 956a843), passes on the revision change (bit 0 from
``metal_revision_spare_0``, the freed TIELO 0.16 um away), and fails on
``tests/cases/metal_tie_broken.tcl``'s layout (a tie moved 30 um, a bit with
two drivers), where it reported three faults.

The project's steps of ``make signoff SIGNOFF_RELEASE=metal`` after the
sign-off run were then run one by one on the revision change's layout, as
``make signoff`` runs them, each passing:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``metal-check-clocks``
     - pass; core_clk 324.2 ps at SS in F2, F1 against F2 4.4 ps at SS and
       3.3 ps at FF
     - 1,276 s
   * - ``metal-check-scan``
     - SCAN SHIFT PASS, 1,758 cycles, on the change's final netlist with the
       base's chains
     - 949 s
   * - ``metal-check-four-state``
     - pass, divider starting at 0 and at 1
     - 120 s
   * - ``metal-check-slvt``
     - 8,079 of 107,997 cells, 7.48%
     - 8 s
   * - ``metal-check-spares``
     - pass; metal bit 0 from ``metal_revision_spare_0`` (TIEHI), the freed
       TIELO 0.16 um from it
     - 57 s
   * - ``metal-check-switch-clock``
     - pass, on the patched RTL
     - 150 s
   * - ``metal-integration-figures``
     - tables of insertion, port margins, reference arrivals, power and
       static drop equal to r24's
     - 1,113 s
   * - ``metal-readback``
     - every timed port within the bounds at both sets of top conditions
     - 93 s

Not run: timing, routing, DRC and the project checks on the logic test's
layout (it is not released), and ``--release`` on the revision change's
sign-off (its record rows were written by the run above).
