Hand-off views read back
========================

``make readback`` reads a run's hand-off views as the transceiver top reads
them. ``scripts/readback_abstract.tcl`` places the abstract as a macro in a
400 x 260 um top with the kit's technology and cell LEFs and routes a net from
a top pin to the first, middle and last pin of each edge of the pin table.
``scripts/readback_model.tcl`` reads each mode's timing model at SS and FF in
plain OpenSTA (``sta``), on a netlist that holds only the block, with that
mode's written constraints as a top uses them (``scripts/model_top.tcl``),
and once more under a second set of top conditions (section Second set of
top conditions). ``scripts/readback_table.tcl`` compares the model's setup
and hold slack at every timed port, the reset pins included, for each edge
at the port, with the flat design's figures under the same conditions,
which ``make integration-figures`` must already have written for the run,
and the forwarded clock's arrival at the ``axi_aclk`` pin with the flat
design's. It fails where a model reads a port more than 1 ps better than the
flat design, a group's worst port more than 10 ps worse, or either edge of
the forwarded clock more than 2 ps off, under either set. It also compares each FF model's
clock-to-output arcs with the SS model's. The results go to
``comparison.rst`` and ``abstract.txt`` in ``READBACK_DIR``, by default
``$(BUILD_DIR)/readback``. ``HANDOFF_DIR``, ``BUILD_DIR``,
``INTEGRATION_DIR`` and ``READBACK_DIR`` can name another run's folders on
make's command line. ``make signoff`` runs ``make integration-figures`` and
``make readback`` after the sign-off run.

The written constraints name objects inside the block, so the top session
reads a copy of them changed as the integration notes tell a top to do (section
Timing models). A clock that the block defines inside (``core_clk``, and in
scan_shift also ``aclk`` and ``orx_clk``) is replaced by the clock of its
source pin. A budget counted from a reference register gets that register's
arrival from the flat figures of the same mode and corner, added to an input
delay and subtracted from an output delay. ``axi_aclk`` is generated at the
block's pin from the mode's source pin, divided by two in the functional modes
and combinational in scan_shift, and propagated through the model's arcs to
that pin. The top's derates stop at the block's instance (1.0 early and
late), since the models carry the block's own. Lines that name pins, cells or
library cells inside the block are left out, and so are exceptions between the
block's inner clocks. A line of the written constraints that none of these
rules covers stops the session.

Corrected models
----------------

The models of release 1.1 were written by ``make handoff`` from run r18's
final layout (``BUILD_DIR`` naming run r18's build folder,
``HANDOFF_DIR=build/h4/handoff``, three sessions at a time) and copied to
``views/``. The abstract, pin table and written constraints it wrote are
byte-equal to release 1.0's. ``make readback`` read them against the flat
figures that the hand-off itself wrote from r18's layout, which count from the
reference registers that the constraints chose at each corner; at SS and FF
these are the registers that r18's sign-off named.

.. code-block:: text

   make readback HANDOFF_DIR=build/h4/handoff INTEGRATION_DIR=build/h4/handoff/work \
     READBACK_DIR=build/h4/readback
   readback: every timed port within the bounds

Run r19 (``runs/r19_release.rst``) wrote the same views from its own layout
and ran ``make integration-figures`` and ``make readback`` in its clone, with
flat figures that count from the reference registers that its sign-off
named. Its ``comparison.rst`` is byte-equal to the one described here, and
the target passed in 49 s.

Every port and edge agrees with the flat design within 0.01 ps, 1,592 port
edges in each functional model and 1,624 in each scan_shift model, for setup
and hold. The worst slack of each group therefore equals the flat design's,
for example in func_f1 at SS:

============  =====  ===========  ==========  ===========
ports         check  ports timed  worst flat  worst model
============  =====  ===========  ==========  ===========
sample input  setup  129          152.7       152.7
sample input  hold   129          70.0        70.0
DAC output    setup  129          333.8       333.8
DAC output    hold   129          74.4        74.4
observation   setup  49           1943.0      1943.0
observation   hold   49           55.4        55.4
bus inputs    setup  43           500.6       500.6
bus inputs    hold   43           102.8       102.8
bus outputs   setup  40           312.6       312.6
bus outputs   hold   40           43.4        43.4
scan in       setup  8            236.1       236.1
scan in       hold   8            51.5        51.5
============  =====  ===========  ==========  ===========

The forwarded clock arrives at the block's pin, in ps from its own edge:

==========  ======  ====  =============  ==============  ===========  ============
mode        corner  edge  flat earliest  model earliest  flat latest  model latest
==========  ======  ====  =============  ==============  ===========  ============
func_f1     SS      rise  389.1          389.1           454.8        454.8
func_f1     SS      fall  391.6          391.6           465.3        465.3
func_f1     FF      rise  231.3          231.3           269.2        269.2
func_f1     FF      fall  236.7          236.7           281.1        281.1
func_f2     SS      rise  391.7          391.7           458.9        458.9
func_f2     SS      fall  394.1          394.1           469.5        469.5
func_f2     FF      rise  233.3          233.3           272.2        272.2
func_f2     FF      fall  238.7          238.7           284.1        284.1
scan_shift  SS      rise  322.2          322.2           373.3        373.3
scan_shift  SS      fall  336.3          336.3           394.6        394.6
scan_shift  FF      rise  205.9          205.9           237.9        237.9
scan_shift  FF      fall  209.9          209.9           246.7        246.7
==========  ======  ====  =============  ==============  ===========  ============

The hand-off moved the raw forwarded arcs by -1.5 to +0.7 ps in the
functional modes and by +2.3 to +5.4 ps in scan_shift at SS. The raw arcs are
measured without a driver at the source pin, and the flat design's BUFx8
driver slows the first clock stage most in scan_shift, where ``clk_f2``
carries the larger load.

The agreement is by construction at the written constraints' drivers, loads
and port delays: the hand-off corrects each arc with the same top and the same
flat figures. What the read-back shows is that the corrected models as
written (rounded to 10 fs, with the earliest clock-to-output arcs beside the
latest) give those figures back in plain OpenSTA, and that the forwarded
clock's latency reaches the register bus's arcs through the generated clock.
The flat figures of the release run's own ``make integration-figures`` count
from the reference registers that its sign-off named, which the figures check.

Other drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~

A trial on the same layout, func_f1 at SS only, set BUFx2 drivers at the
stream and observation inputs and 15 fF at the DAC outputs and 20 fF at the
register bus outputs, in both a flat session with the mode's constraints
and the model top above, and compared every port and edge. Both sessions
read the constraints as before and then ran these commands and
``port_slack_lines`` of ``scripts/port_slacks.tcl``:

.. code-block:: tcl

   set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_data* in_valid obs_data* obs_valid}]
   set_load -pin_load 15 [get_ports {out_data* out_valid}]
   set_load -pin_load 20 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]


============  =====  ==========  ===========  ====================
ports         check  worst flat  worst model  single ports, model
                                              less flat
============  =====  ==========  ===========  ====================
sample input  setup  152.5       151.6        -1.6 to +3.8
sample input  hold   70.0        71.3         -3.1 to +1.7
DAC output    setup  310.3       310.9        -15.5 to +0.8
DAC output    hold   93.0        94.4         +1.4 to +16.5
observation   setup  1943.7      1942.1       -1.6 to +2.5
observation   hold   58.4        58.5         -2.0 to +1.7
bus outputs   setup  286.7       287.0        0.0 to +0.7
bus outputs   hold   61.4        63.0         +1.5 to +2.2
============  =====  ==========  ===========  ====================

The bus and scan inputs, whose drivers did not change, agree within 0.01 ps.
The largest differences sit at DAC outputs with long output wires
(``out_data[78]``, ``[94]``, ``[76]``): the model's table, taken from the last
buffer's Liberty table against a lumped load, rises about 2.6 ps per fF, more
than the routed net does. The sample inputs move because the models' input
constraints are scalar and do not follow the input slew.

Models written the old way
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same read-back on release 1.0's models (r18's hand-off folder, with
``<r18 build>`` standing for r18's build folder), against the same flat
figures, fails:

.. code-block:: text

   make readback BUILD_DIR=<r18 build> HANDOFF_DIR='$(BUILD_DIR)/handoff' \
     INTEGRATION_DIR=build/h4/handoff/work READBACK_DIR=build/h4/readback_old
   readback: 7252 ports outside the bounds
     func_f1 ss: setup in_data[127] rise reads 37.66 ps better through the model
     ...
   make: *** [Makefile:339: readback] Error 1

The forwarded clock has no arrival at the pin in the functional models, and
in every mode the old models read up to 59.1 ps better for setup (bus inputs)
and, port by port, up to 442.5 ps better for hold at the bus outputs
(``s_axi_arready``, whose only arc was the latest path) in func_f1 at SS. The
group comparison of the earlier read-back had given that group 42.2 ps, since
it compared worst slacks only. The margins that the old read-back derived are
in the sections below.

Second set of top conditions
----------------------------

The corrected models of release 1.1 agree with the flat design at the written
constraints' drivers and loads, and only there, since each arc moves by one
amount. Their input constraints are scalar, so they do not follow the slew
at the pin, and their clock-to-output tables rise with the load as the last
driver's Liberty table does against a lumped load, while the flat design's
long output wires shield much of the load (``out_data[78]``: the raw model
less the flat design, for setup, goes from +11.3 ps at no load to -1.6 ps at
5 fF, -14.4 ps at 10 fF and -15.8 ps at 25 fF in func_f1 at SS). Their reset
arcs were not corrected at all.

``make readback`` now also times every model under a second set of top
conditions and compares it with the flat design under the same conditions,
which ``make integration-figures`` writes beside its usual figures
(``MODE.CORNER.other.txt``): ``BUFx2`` drivers at every data input, 15 fF
at the DAC and scan outputs, 20 fF at the register bus outputs, and every
input and output delay 20 ps later than written. Both sets now include the
reset pins, under the written bound. Since run r29 the second set also
carries a top-wide ``-cell_check`` derate of 1.10, which the block's
instance stops (``runs/r29_top_check_derate.rst``). The hand-off corrects the models over
eight input drivers and twelve output loads (Hand-off views, section Timing
models), none of which is in the second set.

All of the following ran on release 1.1's layout: the final database, SPEF
and netlist and the hand-off folder of run r19 (whose models are byte-equal
to those in ``views/``), copied to
``build/rb2/brora_dpd`` (the hand-off folder as ``handoff_r19``, and its
raw models, abstract, pin table and written constraints once more as
``handoff``, and the clock check, scan and drop logs that the integration
tables read), with ``SIGNOFF_DIR`` naming run r19's sign-off folder.

.. code-block:: text

   make handoff-correct BUILD_DIR=build/rb2/brora_dpd HANDOFF_WORK=build/rb2/brora_dpd/handoff \
     HANDOFF_CORRECT_JOBS=2
   make integration-figures BUILD_DIR=build/rb2/brora_dpd SIGNOFF_DIR=<r19 sign-off> \
     INTEGRATION_DIR=build/rb2/integration
   make readback BUILD_DIR=build/rb2/brora_dpd HANDOFF_DIR=build/rb2/brora_dpd/handoff_r19 \
     INTEGRATION_DIR=build/rb2/integration READBACK_DIR=build/rb2/readback_r19
   make readback BUILD_DIR=build/rb2/brora_dpd HANDOFF_DIR=build/rb2/brora_dpd/handoff \
     INTEGRATION_DIR=build/rb2/integration READBACK_DIR=build/rb2/readback

Release 1.1's models fail. At the written constraints only the reset pins
fail (18 port edges, up to 148.8 ps better in the functional modes and
303.6 ps in scan_shift at SS), and under the second set 3,207 port edges
fail, 3,189 of them at other ports than the resets:

.. code-block:: text

   readback: 3225 ports outside the bounds
     func_f1 ss: setup rst_core_n rise reads 80.92 ps better through the model
     ...
     func_f1 ss other: setup in_data[95] rise reads 3.80 ps better through the model
     ...
   make: *** [Makefile:355: readback] Error 1

The models that the changed hand-off wrote from the same layout pass both
sets:

.. code-block:: text

   readback: every timed port within the bounds

At the written constraints every port and edge of every mode at SS and FF,
the reset pins included, agrees with the flat design within 0.01 ps, and
both edges of the forwarded clock within 0.01 ps, as before. Under the second
set, in ps, model less flat, over the three modes at SS and FF:

.. list-table:: Second set of top conditions, release 1.1's models against the corrected ones
   :header-rows: 1

   * - ports
     - check
     - release 1.1, most better
     - release 1.1, most worse
     - corrected, most better
     - corrected, most worse
     - corrected, at each group's worst port
   * - sample input
     - setup
     - +3.81
     - -1.59
     - +0.53
     - -0.25
     - -0.1 to 0.0
   * - sample input
     - hold
     - +1.71
     - -3.12
     - +0.41
     - -0.50
     - -0.3 to +0.1
   * - DAC output
     - setup
     - +0.79
     - -15.54
     - +0.01
     - -0.01
     - 0.0
   * - DAC output
     - hold
     - +16.49
     - +0.79
     - +0.01
     - -0.01
     - 0.0
   * - observation
     - setup
     - +2.55
     - -1.59
     - +0.17
     - -0.24
     - -0.1 to 0.0
   * - observation
     - hold
     - +1.72
     - -1.95
     - +0.41
     - -0.46
     - +0.1 to +0.2
   * - bus inputs
     - setup
     - +9.73
     - +1.69
     - +0.07
     - -0.15
     - -0.1 to 0.0
   * - bus inputs
     - hold
     - -1.44
     - -8.54
     - +0.11
     - -0.07
     - 0.0
   * - bus outputs
     - setup
     - +0.65
     - -0.34
     - +0.04
     - -0.01
     - 0.0
   * - bus outputs
     - hold
     - +2.22
     - +0.92
     - +0.01
     - -0.01
     - 0.0
   * - scan in
     - setup
     - -0.29
     - -1.49
     - -0.01
     - -0.07
     - -0.1 to 0.0
   * - scan in
     - hold
     - +1.63
     - +0.40
     - +0.36
     - -0.20
     - +0.1 to +0.2
   * - scan out
     - setup
     - +0.39
     - -0.06
     - +0.01
     - -0.01
     - 0.0
   * - scan out
     - hold
     - +2.21
     - +0.95
     - +0.01
     - -0.01
     - 0.0
   * - resets
     - setup
     - +302.96
     - +2.36
     - +0.42
     - -0.05
     - +0.3 to +0.4

Each mode and corner of the corrected models under the second set, in ps:

==========  ======  ======================  ====================================  ====================================
mode        corner  groups' worst ports     most better                           most worse
==========  ======  ======================  ====================================  ====================================
func_f1     SS      -0.3 to +0.4            +0.42, ``rst_orx_n`` setup rise       -0.46, ``obs_data[23]`` hold rise
func_f1     FF      0.0 to +0.3             +0.53, ``in_data[95]`` setup rise     -0.50, ``in_data[95]`` hold rise
func_f2     SS      -0.3 to +0.4            +0.42, ``rst_orx_n`` setup rise       -0.46, ``obs_data[23]`` hold rise
func_f2     FF      0.0 to +0.3             +0.53, ``in_data[95]`` setup rise     -0.50, ``in_data[95]`` hold rise
scan_shift  SS      -0.3 to +0.4            +0.42, ``rst_orx_n`` setup rise       -0.46, ``obs_data[23]`` hold rise
scan_shift  FF      0.0 to +0.3             +0.53, ``in_data[95]`` setup rise     -0.50, ``in_data[95]`` hold rise
==========  ======  ======================  ====================================  ====================================

A first sweep of four drivers (``BUFx12f``, ``BUFx4``, ``INVx1`` and
``HB1xp67``) and six loads (0, 5, 10, 25, 50 and 100 fF) left func_f1 at SS
with ``out_data[78]`` 2.04 ps better for hold and ``s_axi_araddr[5]`` 1.94 ps
better for setup under the second set, because the difference bends between
those points: at ``out_data[78]`` most of it changes between 5 and 10 fF,
and at the bus inputs it grows more slowly with slew above 50 ps than below.
With the denser sweep above they read 0.00 and -0.12 ps. The outputs
now agree within 0.01 ps, since 15 and 20 fF lie between sweep loads (13, 17
and 22 fF) where the flat design's delay is close to linear. The inputs
keep up to 0.53 ps, because the slew at a pin does not fix the whole
difference. Two drivers with nearly the same slew can give corrected
constraints about 1 ps apart (with the first sweep, ``in_data[5]`` hold fall
in func_f1 at SS: 165.9 ps at 7.7 ps of slew with ``INVx1``, 164.7 ps at
8.1 ps with ``BUFx12f``). The forwarded clock arrives as in the flat design
in both sets, since neither changes its load or the clock pins' drivers.

``make handoff-correct`` took 412 s with two flat sessions at a time
(``HANDOFF_CORRECT_JOBS=2``, 2.0 GB peak), of which the model sessions took
12 s together. The same six flat sessions with the first sweep, run by the
recipe's command line two at a time, took 6 min 46 s, so the sweep itself
adds only seconds to each session, which spends about two minutes loading
and timing the layout. ``make integration-figures`` took 625 s and each
``make readback`` 42 to 48 s. A second run of the flat session of func_f1
at SS and of the model correction gave byte-equal figures and models.

The second set was read back with all of its changes at once and with
``BUFx2`` as its only driver. The ``axi_aclk`` load and the clock pins'
drivers were not varied, TT has no model, and the full hand-off
(``make handoff``) was not run with the change.

Earlier read-backs
------------------

In the commands below, ``<r17 build>`` stands for run r17's build folder
and ``<probe>`` for a scratch folder outside the repository. The sections below used the earlier read-back,
which compared each port group's worst slack and defined ``axi_aclk`` as a clock at the block's pin
with no latency, on the models written without the correction.

Run r18
~~~~~~~

Run r18, the release run, wrote views byte-equal to r17's from a final
database byte-equal to r17's. ``make integration-figures`` on r18's build and
sign-off folders gave tables equal to r17's but for the sign-off verdict (PASS
against OPEN), and ``make readback`` on them gave a byte-equal
``comparison.rst``, ``abstract.txt`` and session tables:

.. code-block:: text

   make integration-figures INTEGRATION_DIR=<probe>/integ_probe/r18
   make readback INTEGRATION_DIR=<probe>/integ_probe/r18 \
     READBACK_DIR=<probe>/readback_probe/r18

Both ran in r18's clone with its build folder. The first stopped once with
``build/brora_dpd/check_scan/scan_shift.log is missing``, because the scan
check of ``make signoff`` had not yet run; its table step was run again once
that log was there. The figures of the r17 section below are therefore
r18's as well.

Run r17
~~~~~~~

The views are those that ``make handoff`` wrote from r17's final layout, in
r17's build folder, and they are byte-equal to the views now kept in
``views/``. The flat figures are those that ``make integration-figures``
wrote from the same layout and r17's sign-off folder.

.. code-block:: text

   make readback BUILD_DIR=<r17 build> HANDOFF_DIR='$(BUILD_DIR)/handoff' \
     INTEGRATION_DIR=<probe>/integ_probe/r17 \
     READBACK_DIR=<probe>/readback_probe/r17

The target ran once and passed in 46 s, with two sessions at a time and two
threads each. The model sessions kept 1,396 of 1,419 written commands in the
functional modes and 1,388 of 1,407 in scan_shift.

Abstract
^^^^^^^^

r17's abstract and pin table are byte-equal to r15's, and the session gave the
same result. The block was placed at (45.36, 54) um in R0, and 10 nets were
routed from top pins to the first, middle and last pin of each edge:
``obs_valid``, ``out_data[84]`` and ``out_data[127]`` on the south edge,
``s_axi_awaddr[0]``, ``s_axi_bvalid`` and ``rst_axi_n`` on the north edge,
``rst_orx_n`` on the west edge, and ``test_mode``, ``scan_out[3]`` and
``scan_out[7]`` on the east edge.

.. code-block:: text

   master brora_dpd class BLOCK size 309.480 x 154.740 um
   pin shapes by use and layer: {GROUND M9} 55 {POWER M9} 54 {SIGNAL M4} 19 {SIGNAL M5} 420
   obstruction layers: M1 M2 M3 M4 M5 M6 M7 M8
   pin table and abstract agree on 439 signal pins
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 497 um.
   routed nets: 10 of 10
   detailed route violations: 0

The router's first iteration left 8 violations, the next two 7, and the fourth
none. The count is the router's own, and no separate DRC or connectivity
check was run on the top.

Timing models against the flat design
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Worst slack in ps, func_f1. The difference is the model's slack less the flat
design's. A positive difference means that the model is optimistic.

======  ============  ==========  ===========  ==========  =========  ==========  ==========  ===========
corner  ports         setup flat  setup model  difference  hold flat  hold model  difference  ports timed
======  ============  ==========  ===========  ==========  =========  ==========  ==========  ===========
SS      sample input  152.7       197.3        +44.6       70.0       93.1        +23.1       129 of 129
SS      DAC output    333.8       310.9        -22.9       74.4       70.6        -3.8        129 of 129
SS      observation   1943.0      1966.9       +23.9       55.4       70.5        +15.1       49 of 49
SS      bus inputs    500.6       559.7        +59.1       102.8      76.2        -26.6       43 of 65
SS      bus outputs   312.6       290.9        -21.7       43.4       85.6        +42.2       40 of 42
SS      scan in       236.1       272.1        +36.0       51.4       76.9        +25.5       8 of 8
FF      sample input  304.7       332.4        +27.7       19.8       36.3        +16.5       129 of 129
FF      DAC output    413.1       397.7        -15.4       30.6       28.9        -1.7        129 of 129
FF      observation   2032.8      2046.5       +13.7       15.4       25.4        +10.0       49 of 49
FF      bus inputs    673.3       702.5        +29.2       41.6       31.6        -10.0       43 of 65
FF      bus outputs   576.7       567.7        -9.0        15.0       38.9        +23.9       40 of 42
FF      scan in       312.9       337.3        +24.4       21.7       38.0        +16.3       8 of 8
======  ============  ==========  ===========  ==========  =========  ==========  ==========  ===========

In func_f2 every difference equals func_f1's within 1.3 ps. Worst slack in
ps, scan_shift:

======  ============  ==========  ===========  ==========  =========  ==========  ==========
corner  ports         setup flat  setup model  difference  hold flat  hold model  difference
======  ============  ==========  ===========  ==========  =========  ==========  ==========
SS      sample input  5337.3      5381.9       +44.6       70.0       91.9        +21.9
SS      DAC output    5518.4      5494.3       -24.1       74.4       71.4        -3.0
SS      observation   5530.6      5545.7       +15.1       60.2       68.0        +7.8
SS      bus inputs    5392.5      5420.9       +28.4       52.5       55.3        +2.8
SS      bus outputs   5507.8      5488.7       -19.1       95.9       89.5        -6.4
SS      scan in       5420.7      5456.8       +36.1       51.4       75.7        +24.3
SS      scan out      5341.9      5317.7       -24.2       167.0      163.9       -3.1
FF      sample input  5489.3      5517.0       +27.7       19.8       35.5        +15.7
FF      DAC output    5597.7      5581.4       -16.3       30.6       29.4        -1.2
FF      observation   5618.5      5629.1       +10.6       18.1       21.1        +3.0
FF      bus inputs    5545.2      5562.0       +16.8       14.9       16.1        +1.2
FF      bus outputs   5601.7      5586.3       -15.4       45.9       43.3        -2.6
FF      scan in       5497.5      5521.9       +24.4       21.7       37.2        +15.5
FF      scan out      5492.6      5476.3       -16.3       84.4       84.3        -0.1
======  ============  ==========  ===========  ==========  =========  ==========  ==========

Every model input reads better than the flat design for setup, by 10.6 to
59.1 ps, and the stream, observation and scan inputs read better for hold as
well, by 3.0 to 25.5 ps. At FF the model gives the sample input 36.3 ps of
hold where the flat design has 19.8 ps, so a top that times against the FF
model sees 16.5 ps more hold margin at ``in_data`` than the block has.
OpenSTA's ``write_timing_model`` moves every derate aside while it measures
(``MakeTimingModel::saveSdc`` in OpenSTA's source), so the
model carries no on-chip variation inside, while the flat design derates the block's clock tree by 5% both ways,
at the reference register and at the capturing register. The reference
arrival is 288.2 ps at SS, and 5% of it is 14.4 ps. Taken once at each of the
two registers, that accounts for about 29 ps of the 44.6 ps setup difference.

The register bus inputs read better for setup and worse for hold in the
functional modes, by 59.1 and 26.6 ps at SS. The bus arcs are moved to the
``axi_aclk`` pin by a forwarding delay that the model session measured
without the 10 fF load on ``axi_aclk`` and without derate (117.74 ps at SS and
78.98 ps at FF in r17's hand-off logs). In scan_shift the bus budgets count
from an ``aclk`` register, no delay is moved, and the bus inputs agree within
28.4 ps for setup and 2.8 ps for hold.

The outputs read worse than the flat design for setup, by 9.0 to 24.2 ps,
because the top's 5% derate acts on the whole clock-to-output arc, which
includes the block's clock insertion. The DAC output hold agrees within
3.8 ps. In the functional modes the bus outputs' hold is 42.2 ps better in
the model at SS and 23.9 ps at FF.

The model has no arc for the same 22 register bus inputs as in r15
(``s_axi_wstrb[3:0]``, ``s_axi_wdata[31:18]``, ``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``) or for the two outputs ``s_axi_bresp[0]`` and
``s_axi_rresp[0]``, as read from the func_f1 SS model. In r18's final
netlist, searched for every one of these 24 names, no cell pin connects to
any of the 22 inputs, and both outputs are driven by buffers from one
``TIELOx1_ASAP7_75t_L`` cell, so the model has nothing to time there.

Fast models
^^^^^^^^^^^

Every clock-to-output value above 0 ps in each FF model is below the SS
model's value for the same arc and load.

==========  ===============  ====  ================  ================  ==============  =============  =============
mode        ports            pins  SS, least load    FF, least load    FF / SS         FF not faster  at or below 0
==========  ===============  ====  ================  ================  ==============  =============  =============
func_f1     bus outputs      40    81.7 to 509.2     40.7 to 258.1     0.461 to 0.529  0 of 560       0
func_f1     DAC output       129   366.2 to 447.2    228.3 to 280.8    0.555 to 0.644  0 of 1806      0
func_f2     bus outputs      40    81.7 to 509.2     40.7 to 258.1     0.461 to 0.529  0 of 560       0
func_f2     DAC output       129   367.5 to 448.5    230.0 to 282.5    0.557 to 0.646  0 of 1806      0
scan_shift  forwarded clock  1     -4996.3 to 337.1  -4998.3 to 217.3  0.433 to 0.668  0 of 15        13
scan_shift  bus outputs      40    386.9 to 453.1    245.5 to 278.6    0.559 to 0.637  0 of 560       0
scan_shift  DAC output       129   367.5 to 448.5    230.0 to 282.5    0.557 to 0.646  0 of 1806      0
scan_shift  scan out         8     463.0 to 616.4    287.6 to 382.5    0.558 to 0.623  0 of 112       0
==========  ===============  ====  ================  ================  ==============  =============  =============

The FF arcs are 0.43 to 0.67 of the SS ones. The ``clk_f1`` clock tree path
of the func_f1 model rises from 67.2 to 220.3 ps at FF, against 96.1 to
318.2 ps at SS, and the flat design's latest ``core_clk`` sink at FF is
218.2 ps. At FF, the model's DAC output hold agrees with the flat design
within 1.7 ps.

The scan_shift models give ``axi_aclk`` a rising-edge arc with a fall delay
of -78.4 ps and a falling-edge arc with a rise delay of -4,996.3 ps at SS,
both at the least load. The second holds the shift clock's half period
(5,000 ps). The read-back does not use these arcs, because in scan_shift the
bus budgets count from an ``aclk`` register. A top that times the shift clock
through ``axi_aclk`` would take them as delays.

Not read back
^^^^^^^^^^^^^

The GDS, the two netlists and the SPEF were not read. The top's supply
connection to the M9 pins was not routed. The written constraints were not
read back on the flat netlist (r09 did that for func_f1 only). The resets,
which have only setup arcs in the models, are not compared, and TT has no
model. The functional models have no arc from ``clk_f1`` or ``clk_f2`` to
``axi_aclk``, so the top learns the forwarded clock's delay only from the
integration notes (421.9 ps at SS in F1). The bad-input runs and the session
without the top's derate were done on r15 only.

Run r15
~~~~~~~

r15's views were read with r15's flat figures, with the same command on r15's
folders (``READBACK_DIR=<probe>/readback_probe/r15``). The target took 39
to 42 s in four runs. Its abstract and pin table are byte-equal to r17's and
gave the same route. Every model difference agrees with r17's within 3.9 ps.
The figures below are the ones that moved most.

.. list-table:: Read-back, func_f1, r15 against r17, in ps
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - sample input hold at FF, flat and model
     - 19.6 and 35.9
     - 19.8 and 36.3
   * - bus inputs hold at SS, model less flat
     - -26.1
     - -26.6
   * - scan in hold at SS, model less flat
     - +23.5
     - +25.5
   * - DAC output hold at SS, model less flat
     - -2.8
     - -3.8
   * - forwarding delay to ``axi_aclk``, SS and FF
     - 117.60 and 79.01
     - 117.74 and 78.98
   * - scan out hold at SS, scan_shift, model less flat
     - +0.8
     - -3.1
   * - ``axi_aclk`` rising-edge arc at SS, scan_shift
     - -94.6
     - -78.4

Two bad inputs were tried on r15, and both made the target fail. In the first,
a ``set_multicycle_path`` line was added to a copy of the func_f1 constraints.
In the second, the ``hold bus_outputs`` line was deleted from a copy of the
func_f2 FF figures.

.. code-block:: text

   readback: func_f1.ss failed, Error: readback_model.tcl, 155 .../brora_dpd_func_f1.sdc: unread line 'set_multicycle_path 2 -setup -from [get_clocks {clk_f1}] -to [get_clocks {clk_f1}]' (.../func_f1.ss.log)
   make: *** [Makefile:301: readback] Error 123

   .../bad_integration/func_f2.ff.txt has no hold bus_outputs
   make: *** [Makefile:302: readback] Error 1

The top's derate was checked by hand on r15's func_f1, with the derate lines
removed. The sample input setup then moved by only 0.7 ps, so that derate does
not reach a model's setup and hold arcs. The DAC outputs had 339.3 ps of setup
at SS against 338.2 ps flat, and 89.5 ps of hold at SS against 72.6 ps and
40.2 ps at FF against 29.8 ps. Without the derate the model reads 10 to 17 ps
better for output hold, because each arc keeps only its latest path.

Run r09
~~~~~~~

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
