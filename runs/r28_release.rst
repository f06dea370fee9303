Release run r28
===============

Run r28 is ``make signoff`` on a fresh clone of commit c813c8d with an empty
build folder and an empty home folder (the clone's ``build`` a link to a
folder of its own outside the checkout), started at 01:44 and left to run
unchanged: no fast-forward, no step run by hand. c813c8d carries the stage
inputs of run r27 (``runs/r27_lag_search_repair.rst``) and r27's hand-off
views and drop feed points. It carries release 1.4.

Repeat of r27
-------------

Each stage's output was compared with r27's (``cmp``) as it appeared:

.. list-table::
   :header-rows: 1

   * - output
     - against r27
   * - synthesis netlist, floorplan, power grid, placement, scan, clock
       tree, global route, detailed route, ECO result
     - byte-equal
   * - final database, DEF, netlist, netlist with supplies
     - byte-equal
   * - detailed-route SPEF, final SPEF, GDS
     - equal but for the SPEF date lines and the GDS date words
       (``flow/base_digest.py check`` against r27's digests, 16 of 16 files)
   * - drop feed points (``make bumps``)
     - equal to the committed file
   * - abstract, pin table, three written SDCs, six timing models
     - byte-equal to r27's and so to the committed views

Stage times: synthesis 101 s, floorplan 37 s, power grid 106 s, placement
319 s, scan 98 s, clock tree 647 s, global route 717 s, detailed route
2,600 s, ECO 5,627 s, final 84 s. Until 02:40 CI and the integration figures
of r27 shared the machine with it.

The sign-off
------------

``make signoff`` runs the sign-off with ``--record``; it took 1,534 s,
beside the six project checks of the final layout:

.. code-block:: text

   signoff run signoff/brora_dpd.toml --record --out build/signoff/brora_dpd
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  slack        63 of 63 items passed, 546 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  drc          3 of 3 items passed, 952 s
   PASS  routing      5 of 5 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1041 s
   PASS  clocks       33 of 33 items passed, 1110 s
   PASS  rtl          7 of 7 items passed, 1534 s
   SIGNOFF PASS brora_dpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable in the clone, which lies outside the
folder that holds the locked limits; run r27 in the development checkout
compared the lock and passed it. Every timing, drop, slew, routing and DRC
figure equals r27's (setup +4.8 ps in func_f1 at SS, hold +10.3 ps at FF,
drop 2.44% on VDD). Power is 121.2 mW, against r27's 121.0 mW, and the
mutant share 90.0% of all and 90% of control, because c813c8d's bench
predates the checks of commit e9d97ee, which read more reference words and
catch the log unit's mutant at bit 8. The six project checks beside the
sign-off passed: clocks, scan shift, four-state, SLVT, spares and the clock
switch.

After the sign-off, ``integration-figures`` wrote tables equal to r27's but
for power and static drop, which follow the bench's activity, and
``readback`` found every timed port within the bounds, with the same
comparison as r27's. ``make signoff`` ended at 05:17 with exit 0 after
12,788 s, every step passing:

.. code-block:: text

   final pass, bumps pass, handoff pass, signoff-run pass,
   integration-figures pass, readback pass, check-clocks-final pass,
   check-scan-final pass, check-four-state pass, check-slvt pass,
   check-spares pass, check-switch-clock pass

Not run
-------

``signoff run signoff/brora_dpd.toml --release`` was not run on this build.
