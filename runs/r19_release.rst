Release run r19
===============

Run r19 is ``make signoff`` on a fresh clone of commit f596096 with an empty
build folder and an empty home folder (``/var/cache/r19_clone``, build folder
``/var/cache/r19_build``, started at 12:01). f596096 brings the whole-stage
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

The sign-off run of ``make signoff`` (``--record``) and the release run
(``signoff run signoff/brora_dpd.toml --release -j 6 --out
build/signoff_release``, started when the hand-off folder was in place)
were running side by side at 16:09, with lock, rebuilt, grid, bench and
equivalence passed in both.
