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

At this commit r24's sign-off run (``--record``) had passed lock, size,
placement, structure, design, grid, bench, crossings, coverage, equiv, lvs,
electrical (the test_mode net within the slew limit), parasitics, slack
(63 of 63: the hold miss of r23 is gone), corners, power, macros and
gatesim, and had failed rebuilt on release 1.1's views; the rest and the
project's checks were still running.
