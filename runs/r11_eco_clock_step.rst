ECO clock step and a whole route after the ECO
==============================================

Run r11 took r10's detailed-route database (the stages up to detailed route
were unchanged, so make rebuilt none of them) through the ECO stage at
commit fdcd9d6, then the final stage, the hand-off views, a sign-off run
without ``--record`` and the project's checks. It is the first final layout
with the bank clock branches.

Clock step
----------

On r10's routed database 9 register clock pins read 71 to 111 ps of slew at
SS and FF, against the sign-off's 60 ps at TT. They sat at the far ends of
four long wires: u_ref/wr_en_reg hangs directly on a level-5 tree net whose
buffer stands below the banks, 80 um from the leaf buffers that it feeds in
the bank channel; four correlator registers lie 23 um from the rest of their
leaf cluster; three solver registers and one aclk lockup latch likewise.

The ECO now opens with a clock step at the slow corner alone. Each clock pin
whose routed slew is over ``ECO_CLOCK_SLEW_PS`` (45 ps, 15 ps under the
sign-off's limit because the routing step lays every wire again) gets a tree
buffer of its own, one per group of such pins within half a cluster's
diameter, placed at the group's centre (``cts/reports`` is unchanged;
``eco/reports/clock_pins.txt``):

.. code-block:: text

   u_corr/g_lane[3].u_lane/x_q[11]_reg/CLK        78.1 ps  clknet_leaf_0_corr_clk        eco_clkbuf_0
   u_ref/wr_en_reg/CLK                            108.3 ps  clknet_5_22_0_core_clk_regs   eco_clkbuf_1
   u_solver/u_mac/level5[25]_reg/CLK              79.3 ps  clknet_leaf_21_solver_clk     eco_clkbuf_2
   scan_lockup_1/CLK                              71.3 ps  clknet_4_8__leaf_net225_regs  eco_clkbuf_3
   4 buffers for pins over 45 ps at the slow corner

scan_lockup_1 is also the latest aclk sink (417.1 ps in F2 at SS on r10, 34
ps above the domain's mean), so the step bears on the aclk margin too.

Routing after the ECO
---------------------

Routing in place after the hold step stopped twice in r10 on DRT-1231 (a pin
without an access point, on a net that the repair had not touched). The hold
step changes about 4,100 cells across the die at its 15 ps margin, so the
routing step now takes up every signal wire and routes the whole design again
on the global route's guides. In r11 the router took 53 minutes at 12
threads (70 for the whole step with extraction and reports), against 64 for
the detailed route stage, and ended with no violation:

.. code-block:: text

   [INFO FLW-0047] wires of 96984 nets taken up
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 779832 um.

Results
-------

The sign-off run (``signoff run signoff/brora_dpd.toml``, without
``--record``, on the final layout of commit fdcd9d6's flow):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func_f1/SS: 15 pins over; worst u_solver/fetched[12]_reg/D 0.3371 ns (at most 0.32)
   FAIL  slack        62 of 63 items passed
         fail hold/scan_shift/FF: -0.003538 ns (at least 0), u_obs/ack_orx_reg/QN to u_obs/u_ack_sync/stage_q[0][0]_reg/D
   PASS  clocks       33 of 33 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF FAIL brora_dpd (not signed off): 27 passed; failed: slack, electrical, rebuilt

The rebuilt check ran before the hand-off views were written (the hand-off
was run again after a fault in the build folder, see below), so it found no
built LEF. The project's checks on the final layout:

.. code-block:: text

   FAIL func_f1 ss aclk_max_ps              447.4 ps  limit  420 ps
   FAIL func_f2 ss aclk_max_ps              452.2 ps  limit  420 ps
   FAIL scan_shift ss aclk_skew_ps           81.1 ps  limit   80 ps
   pass SLVT 9068 of 106586 cells, 8.51%, limit 35%

The four-state simulation passed every control output, and the scan shift
simulation through every chain of the final netlist gave ``SCAN SHIFT PASS``.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - r09 final
     - r11 final
   * - setup at SS, func_f1 (0)
     - +4.3 ps
     - +1.8 ps
   * - hold at FF, func_f1 and func_f2 (0)
     - -9.4 ps
     - +4.4 ps
   * - hold in scan_shift, TT / FF (0)
     - -5.3 / -11.3 ps
     - +4.2 / -3.5 ps
   * - clock-pin slew at TT (60 ps)
     - 263.3 ps
     - 39.5 ps
   * - pins over the 320 ps slew limit
     - 2 at FF (bank clock buffers)
     - 15 at SS (signal nets)
   * - M6 spacing markers in the router check
     - 17
     - 0
   * - core_clk insertion at SS (350 ps), skew (80 ps)
     - 380.8, 117.7 ps
     - 305.6, 44.6 ps
   * - aclk insertion at SS (420 ps)
     - 416.4 ps
     - 452.2 ps
   * - static drop, VDD / VSS (3%)
     - 2.42 / 1.64%
     - 2.42 / 1.64%
   * - power at TT, workload
     - 120.5 mW
     - 120.7 mW
   * - wire length
     - 778,249 um
     - 779,832 um
   * - cells on the final layout, cell area
     - 103,429, 14,490 um2
     - 106,586, 14,723 um2

Diagnosis
---------

The three misses have one cause each.

- The aclk maximum is scan_lockup_1, which the clock step buffered. The
  scan stage puts a lockup latch midway between the two flops that it joins,
  and this one stands 95 um from the nearest aclk leaf; its own buffer now
  sits at the end of that wire and adds its delay to the wire's (417.1 to
  452.2 ps). The ECO's clock step now first moves each lockup latch beside
  its launching flop and gives it that flop's clock net, so the latch is a
  leaf sink like the flop (commit f6714e3).
- The shift hold miss is the path that the ECO was meant to repair. In the
  ECO's shift sessions the clock gates' test input is held high, OpenSTA then
  drops the kit gate's rising arc, and core_clk's latency starts after the
  gates: the ECO read +56.1 ps on the path where the sign-off reads -3.5 ps.
  The ECO's shift sessions now hold the gates' test input low with the
  enable free, as the project's clock check does; a probe session with that
  setting read the sign-off's -3.5 ps exactly.
- The 15 slew misses are signal nets that the whole route after the ECO laid
  longer than the detailed route had. The setup step's repair_design now
  keeps a 10% slew and capacitance margin.

These fixes run in r11b on r11's detailed-route database.

Faults in the build folder
--------------------------

Three makes on one build folder (hand-off, the clock check and the scan
check) raced on the floorplan stage's hash file: one read it half written,
rebuilt the floorplan (to the same database) and another stopped. The hash
files are now written through a temporary file of each make's own. Later,
the scan check's make saw the ECO script edited for r11b and started the
ECO again in r11's folder; it stopped at its setup step, before any final
file was touched, and the scan check was then run by hand on r11's final
database.

Not run or not checked
----------------------

The hand-off views of r11 were written but not read back. No run from a
clean checkout has used this ECO yet.
