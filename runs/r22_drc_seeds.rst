DRC over more windows
=====================

Each sign-off run checks the GDS with the kit's deck in 100 of the die's 496
windows, drawn by its seed (31 columns by 16 rows, 9.98 x 9.67 um each). The
sign-off's drc check was run again on release 1.0's GDS (run r18's build,
``/var/cache/r18_clone``) with ten further seeds, each with its own output
folder, three or four side by side at two cores each and low priority:

.. code-block:: text

   signoff run signoff/brora_dpd.toml --only drc --seed N -j 2 --out /var/cache/drc_seeds/seedN

``scripts/drc_windows.py`` places each run's windows in the grid from the
window GDS files in its drc folder (the median centre of the layers that stay
within one window's size; every window of every run fell on a place of its
own) and counts the windows that no earlier run had checked:

.. code-block:: text

   SEED_TABLE

Every run passed: no marker outside the rules that stock blocks break too
(the deck ran 258 rules, and 94,287 to 96,507 markers per run lie in those
17 to 19 rules, which the check does not judge).

WINDOW_TEXT
