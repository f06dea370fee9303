Frozen RTL through the clock tree
=================================

Run r07 was the first run of the frozen RTL (the clock mux handshake change,
commit 449e228) with the clock-tree changes that r06 called for. It reached
the clock tree and was stopped at global route, once r06's detailed route had
shown the banks' pins off the M4 tracks; r08 repeats it on the mended
floorplan.

The four-state simulation (``make check-four-state``) of the synthesized
netlist passed with the aclk divider starting at 0 and at 1. On the netlist
of the earlier RTL (the stitched netlist of r02's placement) it failed, every
control output unknown from the release of reset to the end of the run:

.. code-block:: text

   out_valid      FAIL  unknown first at 145.127 ns, at 319 of 319 samples
   ...
   axi_aclk edges FAIL  no clean rise in the window
   FOUR STATE FAIL

because the clock mux's handshake flip-flops form a loop without a reset, and
the gate-level loop keeps its unknown state. The F1 side now drops its release
once it sees the F2 side's reset. The unit clock-switch test (eight seeds,
reset in mid-switch among them) and the eleven bench runs pass with it.

Clock tree at SS, placement parasitics, against r06:

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - ``aclk`` insertion
     - 451.3 to 488.4 ps
     - 388.6 to 425.1 ps (limit 420)
   * - banks' clock pins
     - 357.7 to 366.6 ps
     - 359.3 to 479.0 ps
   * - setup WNS after the tree's repair
     - -11.8 ps
     - +10.1 ps
   * - hold WNS at FF after the tree's repair
     - -214.3 ps (the divided clocks' pessimism)
     - +5.8 ps, with ``aclk`` and ``axi_aclk`` captures left to the ECO stage
   * - hold cells
     - 3,418
     - 3,685

Moving the test mux and its inverter beside the divider took 63 ps off
``aclk``. Putting each bank's clock buffer by the driver of its tree net,
four buffers on one spot each driving up to 150 um to its bank, made the
banks later, not earlier; r08 puts the buffers back at the banks' pins.
