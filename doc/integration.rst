Brora-DPD integration notes
===========================

Brora-DPD is one flat ASAP7 block, ``brora_dpd``, placed eight times in the
radio-unit transceiver, each copy ahead of one four-way time-interleaved DAC.
Its south edge abuts the converter wrapper, which is already laid out, so the
south pin order below is fixed by the wrapper and must not change.

The figures in these notes are measured on the routed database of run |run|.
Release 1.4 repairs the lag search and the copy of the active set when an
update is aborted before its capture, applies the macros' derate to their
setup and hold checks as well (section Written constraints), and is placed
and routed anew with a smaller outline (section Edges and pins). Its
``REVISION`` register reads 0x00000200. The sign-off of run r27 gave SIGNOFF
PASS with 29 checks in every mode and corner. Each table names its run.
``make integration-figures`` collected the figures from the run's build and
sign-off folders into text tables in ``build/brora_dpd/integration/``.
``BUILD_DIR`` and ``SIGNOFF_DIR`` on its command line name the folders of
another run.

.. |run| replace:: r27 (the layout of release 1.4, commit c813c8d's stage inputs, in the development checkout)

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east (south, north) or south to north (east, west)
     - layer
   * - south
     - ``obs_valid``, ``obs_data[0..47]``, ``orx_clk``; phase group 0, phase
       group 1; ``in_valid``, ``clk_f1``, ``clk_f2``, ``out_valid``; phase
       group 2, phase group 3
     - M5, uniform pitch
   * - north
     - AXI4-Lite channels, ``irq``, ``axi_aclk``, ``rst_core_n``,
       ``rst_axi_n``
     - M5
   * - west
     - ``rst_orx_n``
     - M4
   * - east
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M4

Phase group ``p`` holds lanes ``p`` and ``p+4``. For each lane the sixteen
bits alternate ``in_data`` and ``out_data``, bit 0 first (``in_data[16*l]``,
``out_data[16*l]``, ``in_data[16*l+1]``, and so on). The south edge carries 310
pins at a pitch of 0.864 um. The floorplan check (``make check-floorplan``)
holds the placed database to this order.

The die of release 1.4 is 306.780 by 153.390 um, smaller than release 1.2's
309.480 by 154.740 um. Every pin keeps its edge, layer, order and pitch. The
south and north pins lie 1.344 um further west and the east pins 1.056 um
further south than in release 1.2, and ``rst_orx_n`` keeps its place on the
west edge. The pin table of the hand-off views gives every position as
built, from the die's lower left corner.

Clocks
------

``clk_f1`` and ``clk_f2`` come from one PLL and enter on the south edge beside
each other. The block selects one of them by ``CONFIG.clk_sel`` through its own
glitch-free mux, so the transceiver keeps both running in operation.
``orx_clk`` is asynchronous to both. ``axi_aclk`` is an output: the register
bus master must run on it, because ``aclk`` is derived inside the block from
the selected core clock.

.. list-table:: Clocks at the block's pins
   :header-rows: 1

   * - pin
     - clock
     - period
     - needed
   * - ``clk_f1``
     - F1 source, 1105.92 MHz
     - 904.22 ps
     - in operation, in both rate modes
   * - ``clk_f2``
     - F2 source, 860.16 MHz, and the shift clock in test mode
     - 1162.57 ps, 10 ns in scan shift
     - in operation, in both rate modes, and in test mode
   * - ``orx_clk``
     - feedback receiver, asynchronous
     - 4069.01 ps
     - in operation
   * - ``axi_aclk`` (output)
     - ``aclk``, half the selected core clock
     - 1808.44 ps (F1), 2325.14 ps (F2)
     - runs through every reset and pauses for a few cycles at a clock
       switch

Insertion delay
~~~~~~~~~~~~~~~

One tree below the mux clocks every ``core_clk`` register, the banks and the
register files' read ports, so the launch time at the DAC retimers is the same
in both rate modes. The mean insertion delay from the selected pin differs
between F1 and F2 by 3.1 ps at SS and 3.3 ps at FF (run |run|), so one
balancing of the transceiver's tree serves both modes. The figures below come
from ``make check-clocks-final``, which reads the final layout with its
extracted parasitics, one corner a session, and measures the clock arrival
from the pin at every register and macro clock pin. The ``core_clk`` sinks
include the clock pins of the 237 spare flip-flops, which the tree reaches
and balances with the rest.

.. list-table:: Insertion delay from the clock pins in ps, run |run|
   :header-rows: 1

   * - mode, corner
     - from pin
     - clock
     - sinks
     - minimum
     - mean
     - maximum
     - skew
   * - func_f1, SS
     - ``clk_f1``
     - ``core_clk``
     - 12,196
     - 266.2
     - 282.0
     - 319.9
     - 53.7
   * - func_f1, SS
     - ``clk_f1``
     - ``aclk``
     - 120
     - 368.0
     - 369.6
     - 375.0
     - 6.9
   * - func_f1, SS
     - ``orx_clk``
     - ``orx_clk``
     - 74
     - 95.6
     - 100.4
     - 114.8
     - 19.2
   * - func_f1, FF
     - ``clk_f1``
     - ``core_clk``
     - 12,196
     - 173.9
     - 188.0
     - 221.7
     - 47.8
   * - func_f1, FF
     - ``clk_f1``
     - ``aclk``
     - 120
     - 225.6
     - 227.2
     - 229.2
     - 3.6
   * - func_f1, FF
     - ``orx_clk``
     - ``orx_clk``
     - 74
     - 63.4
     - 67.6
     - 78.3
     - 14.9
   * - func_f2, SS
     - ``clk_f2``
     - ``core_clk``
     - 12,196
     - 269.3
     - 285.2
     - 326.9
     - 57.6
   * - func_f2, SS
     - ``clk_f2``
     - ``aclk``
     - 120
     - 371.2
     - 372.8
     - 378.1
     - 6.9
   * - func_f2, SS
     - ``orx_clk``
     - ``orx_clk``
     - 74
     - 95.6
     - 100.4
     - 114.8
     - 19.2
   * - func_f2, FF
     - ``clk_f2``
     - ``core_clk``
     - 12,196
     - 177.2
     - 191.3
     - 227.8
     - 50.6
   * - func_f2, FF
     - ``clk_f2``
     - ``aclk``
     - 120
     - 228.9
     - 230.4
     - 232.4
     - 3.6
   * - func_f2, FF
     - ``orx_clk``
     - ``orx_clk``
     - 74
     - 63.4
     - 67.6
     - 78.3
     - 14.9

Each channel of facing bank pins has a clock branch of its own, so the banks'
clock pins arrive within the spread of the registers. The earliest
``core_clk`` sink is the clock pin of the bank ``u_xbar/u_bank_7`` at SS and
the register ``u_solver/cov[5][7]_reg`` at FF, and the latest is the lockup
latch ``scan_lockup_6`` in every mode and corner. ``core_clk`` meets the
specification's 350 ps insertion and 80 ps skew in every mode and corner.

The ``aclk`` maximum at SS is 375.0 ps in F1 and 378.1 ps in F2, within the
specification's 420 ps. The latest ``aclk`` sink in both functional modes is
the lockup latch ``scan_lockup_1``, and the latest ``orx_clk`` sink is the
write clock pin of the register file ``u_obs/u_obs_ram_0``. The port
registers lie within 23.6 ps of their own mean in every mode and corner (the
sign-off's port skew check).

.. list-table:: Macro clock pins in ps, run |run|
   :header-rows: 1

   * - mode, corner
     - banks, ``clk``
     - register files, ``rclk`` (``core_clk``)
     - register files, ``wclk`` (``orx_clk``)
   * - func_f1, SS
     - 266.2 to 283.9
     - 290.3 to 297.3
     - 112.5 to 114.8
   * - func_f1, FF
     - 182.6 to 193.8
     - 194.8 to 202.6
     - 75.9 to 78.3
   * - func_f2, SS
     - 269.3 to 287.1
     - 293.4 to 300.5
     - 112.5 to 114.8
   * - func_f2, FF
     - 185.9 to 197.1
     - 198.1 to 205.9
     - 75.9 to 78.3

In scan_shift every root takes ``clk_f2`` through its test mux, and the clock
check times the clock gates open, with their test input held low and the
enable free. The shift skew is 57.6 ps on ``core_clk``, 23.3 ps on ``aclk``
and 29.7 ps on ``orx_clk`` at SS, and 50.6, 6.7 and 14.9 ps at FF, within the
specification's 80 ps. At SS the latest ``aclk`` and ``orx_clk`` sinks in
shift are lockup latches (``scan_lockup_1``, ``scan_lockup_2``). The
reference arrivals below cover scan_shift as well.

Reference arrivals
~~~~~~~~~~~~~~~~~~

Every port budget is counted from one register clock pin of the interface's
domain, the one whose arrival is nearest the mean arrival of the domain's
registers. The transceiver balances its own launch and capture clocks for an
interface to that reference arrival, not to the clock pin. ``axi_aclk`` leaves
the block later than the ``aclk`` registers' mean, and the register bus budgets
count from ``axi_aclk`` at the block's pin. The table gives the arrival at the
reference registers that the sign-off's timing named, midway between early
and late, from the selected pin (``clk_f1`` in func_f1, ``clk_f2`` in func_f2
and scan_shift) and from ``orx_clk`` in the functional modes. Each mode and
corner is read in a session of its own on the final layout with its extracted
parasitics.

.. list-table:: Reference arrivals in ps, run |run|
   :header-rows: 1

   * - mode, corner
     - ``core_clk`` reference
     - ``aclk`` mean
     - ``axi_aclk`` at its pin
     - ``orx_clk`` reference
   * - func_f1, SS
     - 282.0
     - 369.6
     - 413.3
     - 99.9
   * - func_f1, TT
     - 219.5
     - 276.5
     - 306.2
     - 78.0
   * - func_f1, FF
     - 188.0
     - 227.2
     - 249.1
     - 66.9
   * - func_f2, SS
     - 285.2
     - 372.8
     - 416.4
     - 99.9
   * - func_f2, TT
     - 222.6
     - 279.6
     - 309.3
     - 78.0
   * - func_f2, FF
     - 191.3
     - 230.4
     - 252.4
     - 66.9
   * - scan_shift, SS
     - 285.2
     - 306.4
     - 349.9
     - 294.8
   * - scan_shift, TT
     - 222.6
     - 237.6
     - 267.3
     - 231.3
   * - scan_shift, FF
     - 191.3
     - 202.7
     - 224.7
     - 199.9

In scan_shift every root takes ``clk_f2``, so the ``orx_clk`` column there is
counted from ``clk_f2`` as well.

Port budgets
------------

The constraints give each interface a share of its clock period outside the
block. The transceiver must meet the outside share in the table, counted from
the reference edge of the interface. An input may change from 0 ps after that
edge, and an output may change from 0 ps after it, so the transceiver provides
its own hold margin at the capturing register. In F1 at SS, for example,
``in_data`` must reach the block's pin within 282.0 + 361.7 = 643.7 ps after
the ``clk_f1`` edge at the pin.

.. list-table:: Budgets outside the block in functional operation
   :header-rows: 1

   * - interface
     - ports
     - reference edge
     - outside share, F1
     - outside share, F2
   * - sample input
     - ``in_data[127:0]``, ``in_valid``
     - ``core_clk`` reference register
     - latest arrival 361.7 ps (40%)
     - latest arrival 465.0 ps (40%)
   * - DAC output
     - ``out_data[127:0]``, ``out_valid``
     - ``core_clk`` reference register
     - 361.7 ps (40%) before the next edge
     - 465.0 ps (40%) before the next edge
   * - observation
     - ``obs_data[47:0]``, ``obs_valid``
     - ``orx_clk`` reference register
     - latest arrival 1,830 ps
     - latest arrival 1,830 ps
   * - register bus inputs
     - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_wdata``, ``s_axi_wstrb``,
       ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_araddr``,
       ``s_axi_arvalid``, ``s_axi_rready``
     - ``axi_aclk`` at the block's pin
     - latest arrival 904.2 ps (50% of ``aclk``)
     - latest arrival 1,162.6 ps (50% of ``aclk``)
   * - register bus outputs
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bresp``,
       ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rdata``,
       ``s_axi_rresp``, ``s_axi_rvalid``, ``irq``
     - ``axi_aclk`` at the block's pin
     - 904.2 ps (50% of ``aclk``) before the next edge
     - 1,162.6 ps (50% of ``aclk``) before the next edge
   * - resets
     - ``rst_core_n``, ``rst_axi_n``, ``rst_orx_n``
     - none, asynchronous
     - none (section Resets)
     - none (section Resets)
   * - scan data
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk`` reference register
     - 361.7 ps (40%), ``scan_in`` held at 0 in operation
     - 465.0 ps (40%), ``scan_in`` held at 0 in operation

The bus master's clock is ``axi_aclk`` after the transceiver's own wire and
buffers. That delay counts inside the master's 50% for the bus inputs, and it
must be covered by the master's hold margin on the bus outputs. In scan_shift
every port has 40% of the 10 ns shift period (4,000 ps) outside the block,
counted from the registers that it meets: the bus ports from the ``aclk``
registers, the observation ports from the ``orx_clk`` registers and the rest
from ``core_clk``.

The block's own side of each budget holds with the margins below. Each is the
worst slack of the paths that start or end at the interface's ports, timed on
the final layout with its extracted parasitics, the mode's constraints, 5%
OCV and the reference registers that the sign-off named. They come from the
kit's Liberty and the flow's own extraction, not from the sign-off's reports.
The functional hold column is the worse of func_f1 and func_f2.

Inside the block, setup and hold pass in every mode and corner of run |run|,
with setup +4.8 ps in func_f1 at SS and hold +10.3 ps at FF. The worst hold
path ends at a data pin of the bank ``u_xbar/u_bank_4``, so that figure rests
on the macros' typical views and is an estimate. The sign-off's crossings,
electrical, slack and clocks checks pass. Every synchronizer first stage
feeds only its second stage, and no pin exceeds a slew or capacitance limit
in any mode or corner.

.. list-table:: Block margins at the ports in ps, run |run|
   :header-rows: 1

   * - interface
     - setup, func_f1 at SS
     - setup, func_f2 at SS
     - hold, functional at FF
     - setup, scan_shift at SS
     - hold, scan_shift at FF
   * - sample input
     - 128.3
     - 275.6
     - 14.9
     - 5,312.9
     - 14.9
   * - DAC output
     - 338.0
     - 485.3
     - 32.3
     - 5,522.6
     - 32.3
   * - observation
     - 1,958.1
     - 1,958.1
     - 13.3
     - 5,546.0
     - 16.7
   * - register bus inputs
     - 507.8
     - 750.7
     - 41.3
     - 5,396.0
     - 16.2
   * - register bus outputs
     - 564.7
     - 807.5
     - 21.1
     - 5,503.6
     - 46.1
   * - reset pins, recovery at the first synchronizer stage
     - 29.1
     - 180.2
     -
     - 5,482.6
     -
   * - ``scan_in``
     - 285.4
     - 432.7
     - 19.8
     - 5,470.0
     - 19.8
   * - ``scan_out``
     -
     -
     -
     - 5,272.9
     - 60.5

The budgets assume the drivers and loads below. A weaker driver or a larger
load at the transceiver's side takes time from the outside share.

.. list-table:: Drivers and loads assumed at the ports
   :header-rows: 1

   * - ports
     - driver or load
   * - ``clk_f1``, ``clk_f2``, ``orx_clk``
     - driven by ``BUFx8_ASAP7_75t_R``
   * - every other input
     - driven by ``BUFx4_ASAP7_75t_R``
   * - ``out_data``, ``out_valid``, ``scan_out``
     - 5 fF
   * - ``s_axi_*`` outputs, ``irq``, ``axi_aclk``
     - 10 fF

Resets
------

The three reset pins are asynchronous and may be driven from any domain.
Inside the block each pin enters a synchronizer in every domain that it
clears, and both assertion and release take effect on that domain's clock.
The path from each pin to the first synchronizer stage is bounded by one core
period inside the block, so a reset pin needs no timing to any clock at the
transceiver, only its minimum length. The block keeps ``axi_aclk`` running
through every reset. Effects and minimum lengths are specified in the
Brora-DPD interface, section Resets.

.. list-table:: Reset pins
   :header-rows: 1

   * - pin
     - synchronized into
     - minimum length
     - first access after release
   * - ``rst_core_n``
     - ``core_clk``, ``aclk``, both pin domains of the clock mux, ``orx_clk``
     - 100 ns
     - bus transfers accepted at most 8 ``axi_aclk`` cycles after release,
       input words corrected from the 8th core cycle after release
   * - ``rst_axi_n``
     - ``aclk``
     - 50 ns
     - bus transfers accepted at most 8 ``axi_aclk`` cycles after release
   * - ``rst_orx_n``
     - ``orx_clk``, and ``core_clk`` for the abort
     - 50 ns
     - no port waits on it

At power-up the transceiver applies the resets in this order:

1. Start ``clk_f1``, ``clk_f2`` and ``orx_clk``. All three must run while
   the resets are asserted, because the clock mux returns to F1 through an
   interlock clocked by both source pins, and each reset is synchronized in
   the domains that it clears.
2. Assert ``rst_core_n``, ``rst_axi_n`` and ``rst_orx_n`` in any order.
3. Hold each for at least its minimum length with the clocks running. The
   length of ``rst_core_n`` covers the mux's return to F1, so ``axi_aclk``
   runs at half the ``clk_f1`` rate before the release. The bus master stays
   in its own reset until ``axi_aclk`` runs.
4. Release the three pins in any order. The block is then in F1 with the
   identity coefficients, and a bus transfer may start in the first
   ``axi_aclk`` cycle after release.

A reset of one pin alone in operation follows the same minimum length.
``rst_core_n`` alone also returns the core clock to F1, through a normal
switch, if F2 was selected.

Test
----

``test_mode`` and ``scan_en`` are static pins, held low in operation together
with ``scan_in``. In test mode every register runs from ``clk_f2`` at up to
100 MHz, and eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains, run |run|
   :header-rows: 1

   * - chain
     - flip-flops
     - lockup latches
     - inverts
     - clock roots crossed
   * - 0
     - 1,517
     - 0
     - yes
     - ``core_clk``
   * - 1
     - 1,518
     - 0
     - no
     - ``core_clk``
   * - 2
     - 1,518
     - 0
     - no
     - ``core_clk``
   * - 3
     - 1,518
     - 5
     - no
     - ``core_clk``, ``aclk``, ``orx_clk``, the ``clk_f1``-side leaf,
       ``clk_f2``, correlator clock gate
   * - 4
     - 1,518
     - 0
     - no
     - correlator clock gate
   * - 5
     - 1,518
     - 1
     - no
     - correlator and least-squares clock gates
   * - 6
     - 1,518
     - 1
     - no
     - least-squares and solver clock gates
   * - 7
     - 1,518
     - 0
     - no
     - solver clock gate

The chains hold 12,143 scan flip-flops, every flip-flop of the block except
the reset synchronizers' two asynchronous stages and the 237 spare
flip-flops. The spare flip-flops stay off the chains with their data inputs
tied low, so they add no shift cycle. The kit's scan flip-flop has only an
inverted output, so a chain of odd length inverts its data between
``scan_in`` and ``scan_out``. Each ``scan_out`` is the last flip-flop of its
chain gated with ``scan_en``, so it is 0 whenever ``scan_en`` is low.

A shift runs in four steps:

1. Hold ``rst_core_n``, ``rst_axi_n`` and ``rst_orx_n`` high (released).
2. Set ``test_mode`` to 1. Every clock root then takes ``clk_f2`` through its
   test mux, the ``clk_f2`` gate of the mux is held open and the ``clk_f1``
   gate closed.
3. Set ``scan_en`` to 1, which also opens the calibration units' clock gates.
4. Clock ``clk_f2`` at up to 100 MHz for 1,518 cycles to load or unload every
   chain, with ``scan_in`` and ``scan_out`` in the scan_shift budgets (section
   Port budgets).

``clk_f1`` and ``orx_clk`` are not used in test mode. The project's scan check
shifted 1,758 cycles at 10 ns through every chain of the final netlist of run
|run| with no wrong bit. Shift is the only test mode that is constrained and
signed off. Capture cycles (``test_mode`` high, ``scan_en`` low) are not
timed, and the project generates no test patterns.

Power
-----

The block's supply pins are its M9 straps, 1.8 um wide, with VDD and VSS
alternating every 2.8 um. The transceiver feeds them from its bump array, with
each rail's bumps 50 um apart, the two rails offset by 25 um in each direction
and the array centred on the block.

The power below is the sign-off's figure at TT (0.70 V, 25 C) in func_f1, with
the switching activity of the testbench's workload run (``test=workload``),
which carries sustained F1 traffic at eight samples per cycle through one full
calibration update and a swap in 24,168 ns. Every one of the 353,302 pins is
annotated. The activity comes from a simulation without cell delays, so glitch
power is not included.

.. list-table:: Power at TT in func_f1, workload run, run |run|
   :header-rows: 1

   * - group
     - power (mW)
   * - clock network
     - 10.5
   * - registers
     - 13.8
   * - combinational logic
     - 13.8
   * - macros (estimate)
     - 82.9
   * - total
     - 121.0
   * - leakage, included above
     - 1.6, of which 1.4 in the macros

The macro figure adds the macros' Liberty power (36.9 mW) to the power stated
for them in the drop analysis (5 mW for each 256x128 bank and 2 mW for each
128x64 register file, 46 mW in all). Both macros have typical views only, so
the macro figure and everything that rests on it are estimates. The energy of
the workload run is 2,925 nJ.

Static drop
~~~~~~~~~~~

The static drop inside the block is held to 3% of the supply on each rail, with
the transceiver's bump sites as sources. Each bump is a 16 um pad that lands on
the three M9 straps of its net beneath it, and each of those straps is fed at
points 4 um apart under the pad. ``make bumps`` derives the sites from
the power grid (``flow/bumps.tcl``) and writes them to
``signoff/brora_dpd.bumps.toml``. Coordinates are in the block's frame, from
the die's lower left corner.

.. list-table:: Bump sites assumed, run |run|
   :header-rows: 1

   * - rail
     - bumps
     - pad centres, x (um)
     - pad centres, y (um)
     - feed points
   * - VDD
     - 18
     - 40.89 to 290.89, every 50
     - 14.195, 64.195, 114.195
     - 216
   * - VSS
     - 18
     - 15.89 to 265.89, every 50
     - 39.195, 89.195, 139.195
     - 216

.. list-table:: Static drop at TT, workload power, run |run|
   :header-rows: 1

   * - rail
     - drop
     - worst at
   * - VDD
     - 2.44% (17.1 mV)
     - ``u_obs/u_obs_ram_0/u_macro`` at (6.34, 23.42) um
   * - VSS
     - 1.92% (13.5 mV)
     - ``delaybuf_0_clk_f2`` at (49.19, 65.88) um

The worst VDD drop lies at a register file in the south-west corner, and the
worst VSS drop at a clock tree buffer of ``core_clk`` in the west of the
block. The limit of 3% is the block's own share, and the drop from the bumps
upward belongs to the transceiver's budget, since the two add. Other bump
sites need a new drop analysis of the block.

Hand-off views
--------------

``make handoff`` writes the views from the final database of the run. The
views kept in ``views/`` are those that run |run| wrote, and the sign-off's
rebuilt check found every one of them equal to the run's own. Macros have
typical timing views only, so every view that times a path through a bank or
register file gives an estimate there.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - contents
     - modes and corners
   * - GDS
     - the routed and filled layout, with the kit's standard-cell layouts
       merged in. The two SRAM types are empty cells, because the kit has no
       layout for them.
     -
   * - netlists
     - the final gate-level Verilog, without and with supply connections
     -
   * - SPEF
     - parasitics extracted from the final layout, one set of RC rules for
       every corner
     -
   * - abstract
     - LEF with the outline, the signal pins, the M9 supply pins and
       obstructions on the layers below
     -
   * - timing models
     - Liberty, one for each mode at each corner, with arcs at the block's
       pins counted from the clock pins, so the block's own insertion and
       on-chip variation lie inside the arcs, and arcs from the source pin
       to ``axi_aclk``
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - written constraints
     - one SDC for each mode, readable without the sign-off's helpers
     - func_f1, func_f2, scan_shift
   * - pin table
     - every signal pin as built, with its edge, layer, position along the
       edge and order
     -

Written constraints
~~~~~~~~~~~~~~~~~~~

The mode constraints in ``constraints/`` count each port budget from the
clock arrival at one register, the one nearest the mean arrival of its
clock's registers, and compute every period and budget from the selected
clock when they are read. The written constraints (``brora_dpd_func_f1.sdc``,
``brora_dpd_func_f2.sdc``, ``brora_dpd_scan_shift.sdc``) are OpenSTA's
``write_sdc`` output after each mode was read on the final layout with its
extracted parasitics at SS. They name that register as the reference pin and
give every period, budget, uncertainty and derate as a number, so plain
OpenSTA reads them with the final netlist and SPEF. The derates are 5% on
cells and nets and 10% on the delays of the macros, whose views are typical
only. The macros' setup and hold checks take the same 10%
(``set_timing_derate -cell_check``, 1.10 early and late), since
``-cell_delay`` does not apply to timing checks. When r09's views were
read back, a fresh choice of reference register at FF moved port slacks by at
most 2.3 ps.

Timing models
~~~~~~~~~~~~~

The functional timing models are related to the block's clock pins, and to
the ``axi_aclk`` pin for the register bus, so a top that reads a model sets
its own port constraints. The scan_shift models are written with the clock
gates' test input held low and the enable free, so the shift clock reaches the
registers behind every gate, and every arc of these models is related to
``clk_f2``. Each model carries the block's on-chip variation (5% on cells
and nets, 10% on the macros' delays and checks): OpenSTA's
``write_timing_model`` measures the arcs with the derates set aside, and the
hand-off corrects every arc of a timed port from the flat design, timed at
eight input drivers and twelve output loads. Each setup and hold constraint
is a table over the data pin's slew and each clock-to-output delay a table
over the load, with a second, earlier clock-to-output arc for hold. The reset
pins' recovery arcs are corrected in the same way (Hand-off views, section
Timing models, gives the method and where it stops holding).

A top that times the block through the models does three things, and the
read-back does the same:

- it stops its own derates at the block, since the model's arcs already hold
  the block's, the macros' check derate included: ``set_timing_derate
  -cell_delay`` and ``set_timing_derate -cell_check``, each ``-early 1.0``
  and ``-late 1.0``, on the block's instance. In run r29 a top-wide
  ``-cell_check`` derate of 1.10 that was not stopped there took up to
  23.0 ps from the models' input slacks and made the reset pins' recovery
  slack in func_f1 at SS negative;
- it defines ``axi_aclk`` as a clock generated at the block's ``axi_aclk``
  pin from the mode's source pin, divided by two from ``clk_f1`` (func_f1)
  or ``clk_f2`` (func_f2) and combinational from ``clk_f2`` in scan_shift,
  and propagates it. The model's arcs from the source pin to ``axi_aclk``
  give its latency at the pin, with its load;
- it counts each port budget from the block's clock pin and the reference
  arrival in section Reference arrivals, as the written constraints do with
  a register inside the block.

The reset pins' arcs give the flat design's slack to a top that bounds each
reset pin as the written constraints do, with an input delay of 40% of the
core period and a maximum delay of one core period without clock latency. A
top that leaves the resets untimed, as section Resets allows, does not use
them.

Read back that way on the views that run |run| wrote, with the written
constraints, every timed port and edge in every mode at SS and FF, the reset
pins included, gives the flat design's slack within 0.01 ps, and both edges
of the forwarded clock arrive at the pin within 0.01 ps of the flat design.
The written constraints' drivers and loads are the specification's (BUFx4
drivers, 5 fF at the DAC and scan outputs, 10 fF at the register bus). The
models are corrected over input slew and output load, so under a second set
of top conditions (BUFx2 drivers at the data inputs, 15 fF at the DAC and
scan outputs, 20 fF at the register bus outputs, every port delay 20 ps
later and a top-wide ``-cell_check`` derate of 1.10, stopped at the block)
they read every port and edge at most 0.41 ps better and 0.44 ps
worse than the flat design, the reset pins included. The margin that a top
adds at the block's pins is the most that the models read better under
either set:

.. list-table:: Margin a top adds when it times the models, in ps, from the read-back of the corrected models on run |run|'s layout
   :header-rows: 1

   * - port group
     - setup
     - hold
   * - sample input, observation input, register bus inputs, scan inputs
     - 0.3
     - 0.4
   * - DAC outputs, register bus outputs, scan outputs
     - 0.0
     - 0.0
   * - reset pins, recovery
     - 0.3
     -

Release 1.1's models (run r19) were corrected by one amount per arc, with
the reset arcs as ``write_timing_model`` wrote them. Under the written bound
their reset arcs read up to 148.8 ps better than the flat design in the
functional modes and 303.6 ps in scan_shift at SS, and under the second set
single DAC outputs read up to 16.5 ps better for hold (Hand-off views read
back, section Second set of top conditions). A top that loads ``axi_aclk``
with other than 10 fF, or drives the clock pins with other than ``BUFx8``,
times the register bus or the block flat, since the models do not follow
either.

The models have no arcs at 22 register bus inputs (``s_axi_wstrb[3:0]``,
``s_axi_wdata[31:18]``, ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``) or at
the outputs ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``. In the final netlist
of run |run| those inputs connect to no cell, and both outputs are driven
from a tie-low cell through a buffer each, so there is nothing to time at
them.
