Run r30: release bars and DRC over more windows, release 1.4
============================================================

Run r28 built release 1.4 (commit c813c8d) from a fresh clone, but its
``make signoff`` runs the sign-off without ``--release``. Run r30 ran the
release bars on r28's clone and build, unchanged, and drew the kit's DRC
deck over more of the die's windows.

Release bars
------------

.. code-block:: text

   signoff run signoff/brora_dpd.toml --release -j 8 --out build/signoff/release

The run took 2,040 s (06:09 to 06:43) and ended with:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1666 s
   PASS  rtl          7 of 7 items passed, 2246 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS brora_dpd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its checks and figures are those of r28's own sign-off run, with the record
check added: r28 wrote ``runs/signoff.csv`` (``--record``), and r30's
figures lie within 2% of it. The lock is not applicable because the clone
has no lock folder beside it; run r27 compared the lock and passed.
``signoff/pending`` is empty, so the release bars found nothing open.

DRC windows
-----------

The sign-off's drc check runs the deck on 100 of the die's 496 windows
(31 columns by 16 rows of 9.90 x 9.59 um), drawn by its seed. Twelve further
draws ran on release 1.4's GDS in the same clone, seeds 1 to 3 side by side
with the release run, 4 to 9 six at a time and 10 to 12 three at a time,
two cores each at low priority, 2,396 to 3,237 s a run:

.. code-block:: text

   signoff run signoff/brora_dpd.toml --only drc --seed N -j 2 --out build/drc_seeds/seedN

Every run passed with no judged marker. The 93,527 to 97,294 markers of each
run lie in the 18 rules that stock blocks break too, which the check does
not judge.

``scripts/drc_windows.py`` now takes the die and its grid from the window
GDS (release 1.0's outline was written into it) and places each window where
its layers of window size overlap the grid most. The median centre of those
layers, used before, put two windows of seed 7 on one place: one window's
GDS carried the shapes of a bank's edge in the next column. Counted with
the release run's draw first:

.. code-block:: text

   release: 100 windows, 100 not checked before, 100 of 496 checked
   seed1: 100 windows, 64 not checked before, 164 of 496 checked
   seed2: 100 windows, 41 not checked before, 205 of 496 checked
   seed3: 100 windows, 35 not checked before, 240 of 496 checked
   seed4: 100 windows, 30 not checked before, 270 of 496 checked
   seed5: 100 windows, 18 not checked before, 288 of 496 checked
   seed6: 100 windows, 12 not checked before, 300 of 496 checked
   seed7: 100 windows, 15 not checked before, 315 of 496 checked
   seed8: 100 windows, 9 not checked before, 324 of 496 checked
   seed9: 100 windows, 3 not checked before, 327 of 496 checked
   seed10: 100 windows, 5 not checked before, 332 of 496 checked
   seed11: 100 windows, 3 not checked before, 335 of 496 checked
   seed12: 100 windows, 2 not checked before, 337 of 496 checked
   not checked: 159 windows

The default seed draws the same windows for r27, r28 and r30. The draws
came back to the same windows more and more, so the runs stopped at
seed 12.

Not checked
-----------

159 windows. 98 of them lie half or more over the eleven SRAM macros, which
the GDS holds as empty cells, 30 of those wholly. 32 hold no macro, given as
column and row from the south-west corner:

- the column between bank 0 and bank 1 (column 2, rows 10 to 15);
- the column between bank 6 and bank 7 (column 28, rows 6 to 9, 11, 13 and
  15);
- the south-east corner (columns 25 to 28 and 30 along row 0, column 28
  row 4, columns 29 and 30 rows 1 and 4, column 30 row 5);
- between bank 2 and bank 3 (column 7, rows 13 and 15), between bank 4 and
  bank 5 (column 23, rows 9, 11, 14 and 15), west of bank 4 on the north
  edge (column 19, row 15) and on the west edge (column 0, row 5).

The rest lie in part over a macro.
