First full pass to GDS and the whole sign-off run
=================================================

Run r08 took the frozen RTL (commit 449e228) with the macros on the M4 track
grid through synthesis, floorplan, power grid, placement, scan, clock tree,
global route with repair, detailed route and fill to the GDS, at commit
c44f71a, on four threads and twelve for detailed routing. The final stage read
the detailed route's database (``make final FINAL_SOURCE=droute``): the ECO
stage did not run. ``signoff run signoff/brora_dpd.toml -j 12`` then ran every
group on that one database, in func_f1, func_f2 and scan_shift at SS, TT and
FF. The project's own checks ran on the same final layout.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 8.7214 % (at most 3), 61 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.424)
           fail drop/VSS: 11.019 % (at most 3), 77.1 mV at u_obs/u_obs_ram_0/u_macro (6.34, 23.04)
   OPEN  slack        59 of 66 items passed
           fail setup/func_f1/SS: -0.019256 ns (at least 0), rst_calib_reg/QN to u_ls/u_sum_dy/write[1]_reg/D
           fail hold/scan_shift/SS: -0.11671 ns (at least 0), u_clock/f2_ack_reg/QN to u_clock/u_ack_f1/stage_q[0][0]_reg/D
   OPEN  drc          3 of 5 items passed
           fail rule/M6.W.3: 14 of 'M6 vertical width may not be an even integer multiple of its minimum width'
   SIGNOFF FAIL brora_dpd (not signed off)

The checks listed as failed besides these failed only on rows of
``signoff/pending`` under which nothing failed any more; those rows are
removed. Equivalence, gate simulation, crossings, structure, placement,
macros, grid, routing (no router violations, 764,858 um of wire), antennas
(the kit has none), LVS (black-box macros, no device deck for the kit), power
(118.1 mW, of which 82.9 mW the macros' stated power), corners, parasitics,
sdc and exceptions passed.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack, SS: func_f1, func_f2, scan_shift
     - -19.3 ps, +229.0 ps, +4,359.6 ps
   * - hold slack, FF: func_f1, func_f2; scan_shift at SS
     - +0.03 ps, +0.03 ps; -117.6 ps
   * - detailed route
     - 0 violations, 59 minutes, 17.8 GB
   * - placed cells, utilization
     - 102,143, 57.1%
   * - SLVT (``make check-slvt``)
     - 8.39%
   * - scan shift through eight chains (``check-scan`` on the final netlist)
     - SCAN SHIFT PASS
   * - four-state simulation of the final netlist
     - pass, divider starting at 0 and at 1
   * - core_clk insertion with the banks, SS (``check-clocks`` with the final SPEF)
     - up to 358.1 ps (F1), 364.7 ps (F2); skew 96.8 ps
   * - aclk insertion, SS
     - 406.1 ps (F1), 412.7 ps (F2)

Diagnosis, not yet acted on: the drop peaks at the south-west register files,
the farthest point from the bump sites in that corner and fed only through the
M5 straps; the scan_shift hold and removal misses are paths that only operation
uses (the interlock synchronizer's D input, the reset pins), which the flow
never times in shift mode; the DRC markers are on M6 and M7, where only the
clock trunk's double-width rule draws wires of twice the minimum width; the
bounds missing in the functional modes are scan hops between roots that the
chain order joins without a lockup latch (small pin-clock roots inside a
chain). Not run: the ECO stage, the hand-off views, ``make signoff`` from a
clean checkout, and the recording of runs/signoff.csv.
