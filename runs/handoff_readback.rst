Hand-off views read back
========================

The hand-off views were written from the r09 final database
(``build/r09/final/brora_dpd.odb`` with its SPEF) by ``flow/handoff.tcl``, one
OpenROAD session for each mode's constraints and one for each mode and
corner's timing model, and then read back as the transceiver top would read
them. The release run repeats this on the release database.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocked every occupied layer
over the whole block: M1 to M9 and the six threshold implant layers. Its M9
obstruction covered all 109 shapes of the supply pins (54 VDD, 55 VSS), so a
top could not reach them. The abstract now blocks M1 to M8 and leaves M9 to
the supply pins. M8 stays blocked because it holds only the block's supply
straps, 1.8 um wide at the 1 um wide-metal spacing.

A dummy top of 400 x 260 um read the technology LEF, the RVT cell LEF and the
abstract, placed the block as a macro at (45.36, 54) in R0, and routed 12
nets from its own pins to block pins on all four edges (``clk_f1``,
``clk_f2``, ``orx_clk``, ``in_valid``, ``out_valid``, ``obs_valid`` on the
south edge, ``irq``, ``axi_aclk``, ``rst_core_n`` on the north edge,
``rst_orx_n`` on the west edge, ``test_mode`` and ``scan_en`` on the east
edge).

.. code-block:: text

   master brora_dpd class BLOCK size 309.480 x 154.740 um
   pin shapes by use and layer: {SIGNAL M5} 420 {SIGNAL M4} 19 {GROUND M9} 55 {POWER M9} 54
   obstruction layers: M1 M2 M3 M4 M5 M6 M7 M8
   [INFO GRT-0018] Total wirelength: 615 um
   [INFO DRT-0199]   Number of violations = 0.
   routed nets: 12 of 12

The top's supply connection to the M9 pins was not routed.

Constraints
-----------

Each mode's SDC was read on the final database at SS and written back by
``write_sdc``, which fixes the reference register that the sign-off helper
picks for each port budget and every computed value. The written
``brora_dpd_func_f1.sdc`` was then read in plain OpenSTA (``sta``) with the
final netlist and SPEF and without the helper, and each port's worst setup
and hold slack, arrival and required time were compared with the committed
SDC read in OpenROAD with the helper.

.. list-table::
   :header-rows: 1

   * - func_f1
     - ports that differ
     - largest difference (ps)
     - worst setup / hold (ps), both
   * - SS
     - 0 of 439
     - 0
     - 4.27 / 27.54
   * - FF
     - 318 of 439
     - 2.25 setup, 2.17 hold
     - 121.72 / -9.37

At FF the helper picks the register nearest the mean arrival at FF, while the
written file keeps the one chosen at SS (``u_stream/g_lane[3].u_lane/diff3[3]_reg``
for ``core_clk``, ``u_obs/obs_data_q[30]_reg`` for ``orx_clk``). The written
func_f2 and scan_shift files were not read back this way.

Timing models
-------------

The r09 hand-off's model for func_f1 at SS had setup and hold arcs for the
observation input only: ``write_timing_model`` relates a check to a clock
only where that clock is defined on a port, and ``core_clk`` and ``aclk`` are
defined on the clock mux and divider outputs. The stream, scan and register
bus ports had no arcs. The model sessions now remove the generated clocks, so
that the selected pin's clock reaches the core registers through the mux, and
define ``aclk`` on the divider output and the ``axi_aclk`` port. The bus
arcs are then moved from the divider output to the ``axi_aclk`` pin by the
forwarding delay measured in the session (119.43 ps in func_f1 at SS, without
the 10 fF load of the sign-off constraints).

.. list-table::
   :header-rows: 1

   * - arcs by related pin, func_f1 SS
     - r09 hand-off
     - now
   * - ``clk_f1``
     - 1
     - 405
   * - ``orx_clk``
     - 100
     - 100
   * - ``axi_aclk``
     - 2 (to itself)
     - 128

Each model was read in plain OpenSTA on a netlist that holds only the block,
with port constraints made from the written mode at that corner: clocks on
the pins, ideal and propagated, the same uncertainties, the register bus
budgets against ``axi_aclk`` at the block's pin, and for the budgets taken
from a register's clock arrival, the arrival and required times that the flat
design gives at each port at that corner. No port loads or derates were set.
The reset ports and the constant test inputs were left out. The table
compares the worst slack of each port group with the flat design (final
netlist, SPEF, committed SDC), func_f1, in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - SS setup, flat / model
     - SS hold, flat / model
     - FF hold, flat / model
   * - ``in_data``
     - 303.16 / 303.37
     - 41.25 / 40.78
     - 10.67 / 11.95
   * - ``in_valid``
     - 150.00 / 156.06
     - 54.61 / 67.60
     - 11.57 / 17.60
   * - ``out_data``
     - 342.41 / 391.16
     - 79.50 / 90.98
     - 34.30 / 44.72
   * - ``obs_data``
     - 1960.63 / 1969.34
     - 48.91 / 58.23
     - 10.98 / 17.66
   * - ``scan_in``
     - 287.73 / 287.01
     - 31.30 / 43.57
     - 17.87 / 23.99
   * - ``s_axi_wdata``
     - 679.66 / 750.72
     - 92.32 / 47.30
     - 33.16 / 14.23
   * - ``s_axi_rdata``
     - 743.07 / 758.07
     - 42.76 / 71.82
     - 16.50 / 30.60
   * - ``s_axi_awready``
     - 346.44 / 376.54
     - 104.04 / 421.50
     - 47.90 / 209.31

Per port, the stream and observation inputs agree within 17 ps. The model
reads better on every output, because ``write_timing_model`` sets the
derates aside (no 5% OCV inside the model) and writes each clock-to-output
arc with its latest path only, so an output's hold uses its slowest register.
That costs up to 51 ps of setup on ``out_data`` and 335 ps of hold on the
three ready outputs, whose fastest and slowest sources lie far apart. The bus
inputs read 71 to 83 ps better for setup and 42 to 46 ps worse for hold,
because the forwarding delay in the model session has no load on
``axi_aclk`` and no derate. OpenSTA reads the bus clock-to-output arcs with
one warning each (STA 1212, timing group from an output port).

The func_f2 model at SS gave the same pattern: ``in_data`` setup 449.97 flat
against 446.07 model and hold 40.80 against 42.11, ``out_data`` setup 490.12
against 542.52, ``s_axi_wdata`` setup 922.50 against 993.57 and hold 92.32
against 47.30, ``s_axi_awready`` hold 104.04 against 421.50.

The scan_shift models have no arcs for the stream ports, ``scan_in`` and
``scan_out``: without ``core_clk`` defined after the clock gate, the shift
clock must pass the ``clk_f2`` gate, whose test enable is held at 1, and
OpenSTA passes no rising edge through such a gate. The scan_shift models and
the func_f2 model at FF were not read back.
