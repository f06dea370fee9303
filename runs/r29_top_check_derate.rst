Read-back r29: a top's own check derate
=======================================

The timing models carry the macros' 10% check derate inside their setup and
hold arcs (release 1.4). A top that also derates timing checks, for its own
macros, with ``set_timing_derate -cell_check`` and no object would apply
that derate a second time to the model's check arcs, since a timing model
is a cell like any other to OpenSTA. The integration notes told a top to
stop only its ``-cell_delay`` derates at the block's instance, and the
read-back set no check derate, so this had not been tried.

First trial
-----------

Run r27's hand-off views (equal to ``views/``), its integration figures and
``scripts/readback_model.tcl`` up to its reports, in a scratch copy, for
func_f1 at SS and FF with the written conditions. Worst input slack in ps at
the block's pins:

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - check
     - as written
     - top-wide ``-cell_check`` 1.10
     - and 1.0 on the block's instance
   * - SS
     - sample input
     - setup
     - 128.34
     - 116.53
     - 128.34
   * - SS
     - resets
     - recovery
     - 29.06
     - 6.06
     - 29.06
   * - SS
     - scan in
     - hold
     - 26.15
     - 3.03
     - 26.15
   * - FF
     - sample input
     - hold
     - 14.87
     - -0.74
     - 14.87
   * - FF
     - scan in
     - hold
     - 19.76
     - 4.63
     - 19.76

The top-wide derate reaches the model's arcs. The written constraints' own
derates (5% early and late, no type given) leave the check arcs alone, since
the model read as written equals the model read with the instance override.
``set_timing_derate -cell_check -early 1.0`` and ``-late 1.0`` on the
block's instance give back the figures as written, whether set before or
after the top-wide derate.

Change
------

``scripts/model_top.tcl`` now stops the top's ``-cell_check`` derates at the
block's instance beside its ``-cell_delay`` ones, and
``scripts/readback_model.tcl`` sets a top-wide ``-cell_check`` derate of
1.10 early and late in the second set of top conditions. The integration
notes (section Timing models) and the views note say the same.

``make readback READBACK_DIR=/tmp/rb_new`` on run r27's build (40 s): every
timed port within the bounds, and ``comparison.rst`` equal to r27's, at most
0.41 ps better and 0.44 ps worse than the flat design under the second set.

The same run with the two instance lines taken out of a copy of
``scripts/model_top.tcl`` (``READBACK_DIR=/tmp/rb_bad``) stopped with exit 2
and 46 failing rows of 188, all in the second set, for example:

.. code-block:: text

   other  func_f1  SS  resets        setup  3    8.4    -14.6  -2.8   -23.0  fail
   other  func_f1  SS  bus inputs    setup  43   466.0  433.4  -15.0  -32.7  fail
   other  func_f1  FF  sample input  hold   129  34.7   19.1   -12.4  -15.6  fail

Not checked
-----------

A top that derates checks only on its own cells or library cells by name
never reaches the model and needs no override. Derates by ``-data`` or
``-clock`` alone, and a top in another timer, were not tried.
