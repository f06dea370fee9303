First clock tree on the stitched database, global and detailed route
======================================================================

Run r06 took the placement of r05 (the same RTL, commit 14a7e5f) through the
scan stage, which now stands between placement and the clock tree, the clock
tree with timing repair, global route with repair at its own parasitics, and
detailed route. It ran stage by stage at commit 449e228's flow scripts, on
four threads and eight for detailed routing.

Scan hops in the functional modes
---------------------------------

With the chains stitched ahead of the tree, the functional timing showed the
hops through the lockup latches as paths between unrelated roots:

.. code-block:: text

   Startpoint: scan_lockup_1 (negative level-sensitive latch clocked by aclk)
   Endpoint: u_obs/obs_data_q[0]_reg (rising edge-triggered flip-flop clocked by orx_clk)
          -398.9   slack (VIOLATED)

The kit's setup and hold arcs on a scan flip-flop's SI carry ``when``
conditions on SE, but OpenSTA times them whatever the case analysis on
``scan_en``. The functional constraints now declare the paths through the
latches' outputs false, with the reason, and the scan stage checks that each
latch drives one SI pin and nothing else. Hops inside one root are still
timed. Each ``scan_out`` now passes an AND gate with ``scan_en``, so that it
is 0 in operation as the interface says.

Clock tree
----------

``make check-clocks`` on the tree stage's database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - ``core_clk`` insertion, registers
     - 279.1 to 337.0 ps
     - 177.0 to 257.6 ps
     - 350 ps
   * - ``core_clk`` insertion, with the banks' clock pins
     - 282.7 to 370.2 ps
     - 179.5 to 260.1 ps
     - 350 ps
   * - ``core_clk`` skew, with the banks
     - 87.4 ps
     - 80.6 ps
     - 80 ps
   * - ``aclk`` insertion
     - 451.3 to 488.4 ps
     - 250.7 to 292.9 ps
     - 420 ps
   * - mean insertion, F1 against F2
     - 3.6 ps apart
     - 2.5 ps apart
     - 20 ps

The registers' tree met its limits; the banks' clock pins came 30 to 60 ps
after the registers, because each bank's buffer stood at the bank and the
long wire to it hung unbuffered on a tree net. The check script now counts
the macros' clock pins in insertion and skew, and the tree stage puts each
macro's buffer by the driver of the net it hangs from.

``aclk`` was late because placement had put its test mux beside the bus
slave, 70 um from the divider, with the synthesized INVx1 between them driving
that wire (216 ps of slew at SS):

.. code-block:: text

   u_clock/aclk_div_reg/QN (SDFHx1_ASAP7_75t_L)      75.4
   u_clock/_16_/Y (INVx1_ASAP7_75t_R)               103.4   slew 216.3
   u_clock/u_aclk_mux/u_ao22/Y (AO22x2_ASAP7_75t_SL) 81.6

The tree stage now moves the test mux and that inverter beside the divider
and gives the inverter a clock-strength SLVT cell.

Hold on the divided clocks
--------------------------

At FF the flow reported hold misses of up to -214 ps on paths into ``aclk``
registers and on the bus outputs against ``axi_aclk``. The capture side of
those paths carried slow-corner delays (``clk_f1`` input 27.6 ps at 44 ps of
slew, where the launch side at FF shows 15.5 ps at 17 ps): with both corners
in one session OpenSTA gives the clocks behind the divider the slow corner's
latency at the fast corner too. Repair then padded those paths with about
200 ps of hold buffers, and they became the worst setup paths at global
route (``u_regs/reg_rdata[28]_reg`` to ``u_axi/s_axi_rdata[28]_reg``,
-65.3 ps). The tree and global-route stages now leave hold checks captured by
``aclk`` and ``axi_aclk`` out of their repair, and the ECO stage repairs hold
in a session of the fast corner alone, as the sign-off times it.

Global and detailed route
-------------------------

Global route, M2 to M7 with a layer adjustment of 0.2, had no overflow at
21.7% usage (M2 39.7%, M5 6.0%, M7 0.7%), 917,310 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, after repair
   * - setup WNS, SS
     - -11.8 ps
     - -118.6 ps
     - -65.3 ps (aclk paths, above)
   * - setup TNS, SS
     - -96.5 ps
     - -2,319.1 ps
     - -1,619.4 ps
   * - hold WNS, FF (flow's view)
     - -214.3 ps
     - -214.5 ps
     - -117.9 ps
   * - hold buffers
     - 3,418
     -
     -
   * - design area
     - 26,588 um2, 57%
     -
     - 26,666 um2, 57%

140 slew misses remained at global route, 78 of them on the scan enable tree
(``scan_enable_0_332_buffer/A`` at 477 ps against 320 ps), which the flow's
repair leaves alone because ``scan_en`` is a constant in the functional
constraints.

Detailed route stopped after 16 minutes on eight threads, at 20% of its
first pass and 16.4 GB, with a net that it could not connect beside a bank's
pin edge:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_xbar/u_bank_3/u_macro/wd_in[9]
   ...
   [ERROR DRT-0255] Maze Route cannot find path of net u_xbar/net1045 in worker of routeBox ( 271320 135660 ) ( 275310 139650 ).

The banks' pins lie on M4 every 48 nm, and the M4 tracks start 12 nm above
the die's edge. The floorplan put the banks on a row of the row grid (69.66 um),
where the pins fall halfway between tracks. The row grid meets the M4 track
grid only every eighth row, so the floorplan now moves each macro by whole
rows to the nearest row that puts its pins on the tracks: the banks to
69.12 um (two rows down, under the north edge), the register files stay at
6.48 um. The outline and utilization are unchanged.
