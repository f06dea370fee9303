Hand-off views read back
========================

``make readback`` reads a run's hand-off views as the transceiver top reads
them. ``scripts/readback_abstract.tcl`` places the abstract as a macro in a
400 x 260 um top with the kit's technology and cell LEFs and routes a net from
a top pin to the first, middle and last pin of each edge of the pin table.
``scripts/readback_model.tcl`` reads each mode's timing model at SS and FF in
plain OpenSTA (``sta``), on a netlist that holds only the block, with that
mode's written constraints. ``scripts/readback_table.tcl`` compares the worst
setup and hold slack of each port group with the flat design's figures, which
``make integration-figures`` must already have written for the run. It also
compares each FF model's clock-to-output arcs with the SS model's. The results
go to ``comparison.rst`` and ``abstract.txt`` in ``READBACK_DIR``, by default
``$(BUILD_DIR)/readback``. ``HANDOFF_DIR``, ``BUILD_DIR``, ``INTEGRATION_DIR``
and ``READBACK_DIR`` can name another run's folders on make's command line.

The written constraints name objects inside the block, so the top session
reads a copy of them changed in three ways. A clock that the block defines
inside (``core_clk``, and in scan_shift also ``aclk`` and ``orx_clk``) is
replaced by the clock of its source pin. A budget counted from a reference
register gets that register's arrival from the flat figures of the same mode
and corner, added to an input delay and subtracted from an output delay.
``axi_aclk`` is defined on the block's pin with the ``aclk`` period, because
the functional models have no arc to that pin. Lines that name pins, cells or
library cells inside the block are left out, and so are exceptions between
the block's inner clocks. That is 23 of 1,419 commands in the functional
modes and 19 of 1,407 in scan_shift. Loads, driving cells, uncertainties and
the 5% derate are kept, so the derate also acts on the model's
clock-to-output arcs. At FF the flat figures count from the reference
registers that the sign-off named at FF, which are not the ones in the written
file (chosen at SS), and the model uses the same FF arrivals. A line of the
written constraints that none of these rules covers stops the session.

Run r09
-------

The first read-back was done by hand on r09's views and found three faults,
all fixed since in ``flow/handoff.tcl``. The stock abstract blocked M9 over
the whole block, and a top could not reach the supply pins. The abstract now
blocks M1 to M8 and leaves M9 to the supply pins. The functional models had
setup and hold arcs only for the observation input, because
``write_timing_model`` relates a check only to a clock that is defined on a
port. The model sessions now remove the generated clocks, which took the
``clk_f1`` arcs of func_f1 at SS from 1 to 405 and the ``axi_aclk`` arcs from
2 to 128. The scan_shift models had no arcs for the stream and scan ports,
because OpenSTA passes no rising edge through a clock gate whose test input is
held at 1. Their sessions now hold that input at 0 with the enable free. The
written func_f1 constraints, read in plain OpenSTA with the final netlist and
SPEF, gave the same port slacks at SS as the committed ones and up to 2.25 ps
different ones at FF, where the sign-off chooses another reference register.

That read-back gave the models port constraints taken from the flat design's
own arrival and required times, not from the written constraints. The stream
and observation inputs then agreed with the flat design within 17 ps. Outputs
read better in the model, up to 335 ps of hold on the ready outputs, because
each clock-to-output arc keeps only its latest path. The bus inputs read 71 to
83 ps better for setup and 42 to 46 ps worse for hold.

Run r15
-------

The views are those that ``make handoff`` wrote from r15's final layout, in
r15's build folder, and the flat figures are those that ``make
integration-figures`` wrote from the same layout and r15's sign-off folder.

.. code-block:: text

   make readback HANDOFF_DIR=/var/cache/r15_build/brora_dpd/handoff \
     BUILD_DIR=/var/cache/r15_build/brora_dpd \
     INTEGRATION_DIR=/var/cache/integ_probe/r15_final \
     READBACK_DIR=/var/cache/readback_probe/r15

The target took 39 to 42 s in four runs, with two sessions at a time and two
threads each. Most of that time is the abstract's route. Two bad inputs were
tried, and both made the target fail. In the first, a ``set_multicycle_path``
line was added to a copy of the func_f1 constraints. In the second, the ``hold
bus_outputs`` line was deleted from a copy of the func_f2 FF figures.

.. code-block:: text

   readback: func_f1.ss failed, Error: readback_model.tcl, 155 .../brora_dpd_func_f1.sdc: unread line 'set_multicycle_path 2 -setup -from [get_clocks {clk_f1}] -to [get_clocks {clk_f1}]' (.../func_f1.ss.log)
   make: *** [Makefile:301: readback] Error 123

   .../bad_integration/func_f2.ff.txt has no hold bus_outputs
   make: *** [Makefile:302: readback] Error 1

Abstract
~~~~~~~~

The block was placed at (45.36, 54) um in R0. The west edge holds one signal
pin (``rst_orx_n``), and 10 nets were routed: ``obs_valid``,
``out_data[84]`` and ``out_data[127]`` on the south edge,
``s_axi_awaddr[0]``, ``s_axi_bvalid`` and ``rst_axi_n`` on the north edge,
``rst_orx_n`` on the west edge, and ``test_mode``, ``scan_out[3]`` and
``scan_out[7]`` on the east edge. ``place_pins`` put every top pin on the die
edge that faces its block pin. Each of the 439 pins in the pin table lies on
the same edge and layer in the abstract, and the abstract has no other
signal pin.

.. code-block:: text

   master brora_dpd class BLOCK size 309.480 x 154.740 um
   pin shapes by use and layer: {GROUND M9} 55 {POWER M9} 54 {SIGNAL M4} 19 {SIGNAL M5} 420
   obstruction layers: M1 M2 M3 M4 M5 M6 M7 M8
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 497 um.
   routed nets: 10 of 10
   detailed route violations: 0

The first of the router's iterations left 8 violations, and the fourth left
none. The count is the router's own, and no separate DRC or connectivity check
was run on the top.

Timing models against the flat design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps, func_f1. The difference is the model's slack less the flat
design's. A positive difference means that the model is optimistic.

======  ============  ==========  ===========  ==========  =========  ==========  ==========  ===========
corner  ports         setup flat  setup model  difference  hold flat  hold model  difference  ports timed
======  ============  ==========  ===========  ==========  =========  ==========  ==========  ===========
SS      sample input  151.6       195.7        +44.1       71.5       93.3        +21.8       129 of 129
SS      DAC output    338.2       315.8        -22.4       72.6       69.8        -2.8        129 of 129
SS      observation   1943.8      1967.1       +23.3       57.0       71.7        +14.7       49 of 49
SS      bus inputs    502.0       561.2        +59.2       116.4      90.3        -26.1       43 of 65
SS      bus outputs   319.1       297.3        -21.8       43.4       86.1        +42.7       40 of 42
SS      scan in       263.8       298.2        +34.4       44.1       67.6        +23.5       8 of 8
FF      sample input  301.5       330.1        +28.6       19.6       35.9        +16.3       129 of 129
FF      DAC output    413.9       398.3        -15.6       29.8       28.2        -1.6        129 of 129
FF      observation   2032.6      2045.9       +13.3       17.0       26.9        +9.9        49 of 49
FF      bus inputs    674.3       703.5        +29.2       45.7       35.1        -10.6       43 of 65
FF      bus outputs   583.4       574.4        -9.0        15.5       39.2        +23.7       40 of 42
FF      scan in       341.9       365.3        +23.4       22.9       38.7        +15.8       8 of 8
======  ============  ==========  ===========  ==========  =========  ==========  ==========  ===========

In func_f2 every difference equals func_f1's within 1.6 ps. Worst slack in
ps, scan_shift:

======  ============  ==========  ===========  ==========  =========  ==========  ==========
corner  ports         setup flat  setup model  difference  hold flat  hold model  difference
======  ============  ==========  ===========  ==========  =========  ==========  ==========
SS      sample input  5336.2      5380.5       +44.3       71.5       91.9        +20.4
SS      DAC output    5522.8      5499.2       -23.6       72.6       71.1        -1.5
SS      observation   5531.6      5546.4       +14.8       61.7       68.7        +7.0
SS      bus inputs    5393.4      5422.2       +28.8       66.6       69.7        +3.1
SS      bus outputs   5507.6      5488.1       -19.5       95.9       89.9        -6.0
SS      scan in       5448.4      5483.1       +34.7       44.1       66.2        +22.1
SS      scan out      5357.4      5333.7       -23.7       154.5      155.3       +0.8
FF      sample input  5485.4      5514.8       +29.4       18.9       35.0        +16.1
FF      DAC output    5599.2      5582.0       -17.2       30.5       28.9        -1.6
FF      observation   5618.3      5628.7       +10.4       19.7       22.3        +2.6
FF      bus inputs    5545.7      5562.9       +17.2       19.3       19.6        +0.3
FF      bus outputs   5601.6      5585.8       -15.8       45.9       43.6        -2.3
FF      scan in       5525.7      5550.1       +24.4       22.2       37.7        +15.5
FF      scan out      5504.5      5487.3       -17.2       79.5       79.9        +0.4
======  ============  ==========  ===========  ==========  =========  ==========  ==========

Every model input reads better than the flat design for setup, by 10 to 59
ps, and the stream, observation and scan inputs read better for hold as well,
by 2.6 to 23.5 ps. At FF the model gives the sample input 35.9 ps of hold
where the flat design has 19.6 ps. A top that times against the FF model
therefore sees 16 ps more hold margin at ``in_data`` than the block has. The
likely cause is that the model carries no on-chip variation inside, while the
flat design derates the block's clock tree by 5% both ways, at the reference
register and at the capturing register. The reference arrival is 293.8 ps at
SS, and 5% of it is 14.7 ps. Taken once at each of the two registers, that
accounts for about 29 ps of the 44 ps setup difference. Without the top's
derate (see below) the sample input setup moved by only 0.7 ps, so that
derate does not reach a model's setup and hold arcs.

The register bus inputs read better for setup and worse for hold in the
functional modes, as in r09, by 59.2 and 26.1 ps at SS. The bus arcs are
moved to the ``axi_aclk`` pin by a forwarding delay that the model session
measured without the 10 fF load on ``axi_aclk`` and without derate (117.60 ps
at SS and 79.01 ps at FF in the hand-off logs). In scan_shift the bus budgets
count from an ``aclk`` register, no delay is moved, and the bus inputs agree
within 29 ps for setup and 3.1 ps for hold.

The outputs read worse than the flat design for setup, by 9.0 to 23.7 ps,
because the top's 5% derate acts on the whole clock-to-output arc, which
includes the block's clock insertion. A session by hand on func_f1 with the
derate lines removed gave the DAC outputs 339.3 ps of setup at SS against
338.2 ps flat, and 89.5 ps of hold at SS against 72.6 ps and 40.2 ps at FF
against 29.8 ps. With the derate the DAC output hold agrees within 2.8 ps.
Without it the model reads 10 to 17 ps better, because each arc keeps only
its latest path. In the functional modes the bus outputs' hold is 42.7 ps
better in the model at SS and 23.7 ps at FF. That is less than r09's 335 ps,
but still optimistic.

The model has no arc for 22 register bus inputs (``s_axi_wstrb[3:0]``,
``s_axi_wdata[31:18]``, ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``) or for
two outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]``). The final netlist does
not use the inputs that were looked up by name (``s_axi_wstrb[0]``,
``s_axi_wdata[20]``, ``s_axi_araddr[0]``). The flat figures give one worst
slack per group and cannot show whether the flat design times any of these
ports.

Fast models
~~~~~~~~~~~

``make handoff`` writes each model in a session of its own, with one corner
loaded. With both corners loaded, the fast view would take the slow corner's
latencies on the generated clocks. That would put slow clock-to-output delays
into the FF model and hide hold misses at the top. This was not reproduced
here. What was checked is that every clock-to-output value above 0 ps in each
FF model is below the SS model's value for the same arc and load.

==========  ===============  ====  ================  ================  ==============  =============  =============
mode        ports            pins  SS, least load    FF, least load    FF / SS         FF not faster  at or below 0
==========  ===============  ====  ================  ================  ==============  =============  =============
func_f1     bus outputs      40    82.3 to 503.0     41.0 to 251.7     0.460 to 0.530  0 of 560       0
func_f1     DAC output       129   370.8 to 447.4    230.6 to 282.9    0.555 to 0.644  0 of 1806      0
func_f2     bus outputs      40    82.3 to 503.0     41.0 to 251.7     0.460 to 0.530  0 of 560       0
func_f2     DAC output       129   366.4 to 443.0    229.8 to 282.1    0.557 to 0.649  0 of 1806      0
scan_shift  forwarded clock  1     -4996.3 to 335.7  -4998.2 to 216.4  0.337 to 0.668  0 of 15        13
scan_shift  bus outputs      40    386.0 to 452.4    244.9 to 278.3    0.559 to 0.637  0 of 560       0
scan_shift  DAC output       129   366.4 to 443.0    229.8 to 282.1    0.557 to 0.649  0 of 1806      0
scan_shift  scan out         8     453.3 to 600.4    283.2 to 372.2    0.558 to 0.625  0 of 112       0
==========  ===============  ====  ================  ================  ==============  =============  =============

The FF arcs are 0.46 to 0.67 of the SS ones. The ``clk_f1`` clock tree path
of the func_f1 model rises from 68.0 to 220.3 ps at FF, against 97.3 to
323.5 ps at SS, and the flat design's latest ``core_clk`` sink at FF is
218.6 ps. At FF, the model's DAC output hold agrees with the flat design
within 1.6 ps.

The scan_shift models give ``axi_aclk`` a rising-edge arc with a fall delay
of -94.6 ps and a falling-edge arc with a rise delay of -4,996.3 ps at SS,
both at the least load. The second holds the shift clock's half period
(5,000 ps). The read-back does not use these arcs, because in scan_shift the
bus budgets count from an ``aclk`` register. A top that times the shift clock
through ``axi_aclk`` would take them as delays.

Not read back
~~~~~~~~~~~~~

The GDS, the two netlists and the SPEF were not read. The top's supply
connection to the M9 pins was not routed. The written constraints were not
read back on the flat netlist in this run (r09 did that for func_f1 only).
The resets, which have only setup arcs in the models, are not compared, and
TT has no model. The functional models have no arc from ``clk_f1`` or
``clk_f2`` to ``axi_aclk``. The top learns the forwarded clock's delay only
from the integration notes (427.4 ps at SS in F1). The views kept in
``views/`` are r11's and were not read back.
