DRC over more windows
=====================

Each sign-off run checks the GDS with the kit's deck in 100 of the die's 496
windows, drawn by its seed (31 columns by 16 rows, 9.98 x 9.67 um each). The
sign-off's drc check was run again on release 1.0's GDS (in run r18's clone;
run r19 rebuilt the same layout) with ten further
seeds, each with its own output folder, three or four side by side at low
priority, seeds 1 to 3 at three cores each and the rest at two, 2,932 to
6,198 s a run:

.. code-block:: text

   signoff run signoff/brora_dpd.toml --only drc --seed N -j 2 --out build/drc_seeds/seedN

``scripts/drc_windows.py`` placed each run's windows in the grid from the
window GDS files in its drc folder (the median centre of the layers that stay
within one window's size; every window of every run fell on a place of its
own) and counted the windows that no earlier run had checked, starting with r18's
own sign-off run ("release"):

.. code-block:: text

   release: 100 windows, 100 not checked before, 100 of 496 checked
   seed1: 100 windows, 63 not checked before, 163 of 496 checked
   seed2: 100 windows, 48 not checked before, 211 of 496 checked
   seed3: 100 windows, 32 not checked before, 243 of 496 checked
   seed4: 100 windows, 25 not checked before, 268 of 496 checked
   seed5: 100 windows, 15 not checked before, 283 of 496 checked
   seed6: 100 windows, 10 not checked before, 293 of 496 checked
   seed7: 100 windows, 12 not checked before, 305 of 496 checked
   seed8: 100 windows, 9 not checked before, 314 of 496 checked
   seed9: 100 windows, 5 not checked before, 319 of 496 checked
   seed10: 100 windows, 2 not checked before, 321 of 496 checked
   not checked: 175 windows

Every run passed, with 0 violations: the deck ran 258 rules, and the 94,287
to 97,407 markers of each run lie in the 17 to 19 rules that stock blocks
break too, which the check does not judge. No marker needed a fix in the
flow.

Ten seeds did not reach every window. The draws came back to the same windows
more and more (two new windows in the tenth), and 175 windows were never
drawn. 139 of them lie half or more over the eleven SRAM macros, which the
GDS holds as empty cells (the kit has no layout for them), 28 of those wholly
inside a macro. The other 36 hold no macro: six in the column between the
first bank pair's pins and the second pair (x 20 to 30 um, y 97 to 155 um),
19 along the east edge south of the banks (x 250 to 309 um, y 0 to 77 um),
and eleven others between and under the banks and along the south edge. The draw seems to
favour windows with more standard-cell area, which was inferred from where the
windows fell and not read in the command's source.

Not checked
-----------

175 of the 496 windows, listed in ``build/drc_cover/seeds.json`` of the run
(not kept), of them 36 without any macro. The GDS of release 1.1 (run r19) is
the same layout; its own sign-off runs draw their windows with the default
seed.
