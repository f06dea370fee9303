Brora-DPD integration notes
===========================

Brora-DPD is one flat ASAP7 block, ``brora_dpd``, placed eight times in the
radio-unit transceiver, each copy ahead of one four-way time-interleaved DAC.
Its south edge abuts the converter wrapper, which is already laid out, so the
south pin order below is fixed by the wrapper and must not change.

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
pins. The floorplan check (``make check-floorplan``) holds the placed
database to this order.

Clocks
------

``clk_f1`` and ``clk_f2`` come from one PLL and enter on the south edge beside
each other. The block selects one of them by ``CONFIG.clk_sel`` through its own
glitch-free mux, so the transceiver keeps both running in operation.
``orx_clk`` is asynchronous to both. ``axi_aclk`` is an output: the register
bus master must run on it, because ``aclk`` is derived inside the block from
the selected core clock. Its AXI4-Lite inputs are constrained to arrive within
50% of the ``aclk`` period after ``axi_aclk`` at the block's pin, and its
outputs are valid 50% of the period before the next edge.

Resets
------

The three reset pins are asynchronous and may be driven from any domain. Each
must be held for its minimum length (interface document, section Resets).
The block keeps ``axi_aclk`` running through every reset.

Test
----

``test_mode`` and ``scan_en`` are tied low in operation. In test mode every
register runs from ``clk_f2`` at up to 100 MHz, and eight scan chains run from
``scan_in`` to ``scan_out``.

Power
-----

The block's supply pins are its M9 straps, 1.8 um wide, with VDD and VSS
alternating every 2.8 um. The transceiver feeds them from its bump array, with
each rail's bumps 50 um apart, the two rails offset by 25 um in each direction
and the array centred on the block (the sites are listed in
``signoff/brora_dpd.bumps.toml``). The static drop inside the block is held to
3% of the supply on each rail with those sites as sources, each a 16 um pad on
the M9 straps of its net; the share of the drop above the block belongs to the
transceiver's own budget.

Hand-off views
--------------

The hand-off set is the GDS, the final netlist, the three mode SDCs
(``constraints/func_f1.sdc``, ``func_f2.sdc``, ``scan_shift.sdc``), a Liberty
timing model and a LEF abstract for each corner, and the pin order as built.
They are written by ``make`` from the routed database, which this revision
does not yet produce (see the README for what is open).
