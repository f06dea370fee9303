ECO fixes judged on r12's routed database
==========================================

Run r13 took r12's detailed-route database and the stages before it
(synthesis to detailed route, whose input hashes were equal for commit
783d037) into a clone of that commit and ran ``make signoff`` there. It
rebuilt the ECO with the three fixes that r11 and r12 had called for, then
the final stage, the hand-off views, the sign-off run and the project's
checks. The ECO's setup margin was raised from 5 to 10 ps for this run,
because the whole route had moved r12's worst setup path by 5.6 ps.

The verdict was ``SIGNOFF OPEN`` with 25 checks passing and three open, each
on a pending row: slack, electrical and rebuilt. Every project check in
``make signoff`` passed: the clock check, scan shift through every chain,
four-state, SLVT (8.55%) and the clock switch (no core_clk phase under
452 ps).

.. code-block:: text

   slack setup/func_f1/SS fail -0.0045 ns (at least 0), u_corr/u_rank/operand_b[11]_reg/QN to u_corr/u_rank/u_mul/rank_rows[46]_reg/D; 1 of 25464 endpoints miss
   slack hold/func_f1/FF pass 0.005841 ns (at least 0), u_xbar/rd_samples[36]_reg/QN to u_ls/tap[2][4]_reg/D
   slack hold/scan_shift/FF pass 0.005841 ns (at least 0), u_xbar/rd_samples[36]_reg/QN to u_ls/tap[2][4]_reg/D
   electrical slew/scan_shift/SS fail 6 pins over; worst wire1663/A 0.4311 ns (at most 0.32), scan_lockup_1/Q 0.3959 ns (at most 0.32)
   SIGNOFF OPEN brora_dpd (not signed off): 25 passed; open: slack, electrical, rebuilt

What the fixes did
------------------

Shift hold with the clock gates timed open now passes. The ECO's shift step
at FF started from -90.6 ps, the sign-off's view of the paths behind the
gates, and repaired it with 52 cells; the sign-off reads +5.8 ps in every
mode at FF.

The lockup latches moved beside their launching flops took aclk insertion
from 447.5 ps (r12) to 394.3 ps at SS in F2 and the scan_shift aclk skew from
80.7 ps to 13.8 ps (``make check-clocks-final``, pass). core_clk insertion is
306.3 ps at most, with 45.9 ps of skew.

The 10% slew margin cleared the lane pins that r12 missed. Six pins remain,
all on the output nets of moved lockup latches:

.. code-block:: text

   wire1663/A                            320.00  431.09 -111.09 (VIOLATED)
   scan_lockup_1/Q                       320.00  395.86  -75.86 (VIOLATED)
   u_clock/u_sel_f1/stage_q[0][0]_reg/SI  320.00  371.87  -51.87 (VIOLATED)
   scan_lockup_2/Q                       320.00  358.81  -38.81 (VIOLATED)

A latch beside its launching flop drives the whole scan hop (scan_lockup_2
drives a flop 176 um away). The ECO's setup step did not buffer it, because
each repair step reads the detailed route's parasitics, in which these nets
still had the short wires of the old latch position. The latch is now placed
beside its launching flop by the scan stage itself (commit e8e6322), before
the clock tree is built, so that the tree clocks it from that flop's leaf and
the scan stage's repair, which estimates every wire from the placement,
buffers the long output net. The ECO's latch move is removed.

Setup missed by 4.5 ps on the same rank multiplier path as in r11 and r12,
although repair had left it 11.2 ps up before the route. The whole route
decides the last picoseconds of this path, so a larger margin before it is
not a fix. The ECO now ends with a step on the routed database (commit
ca0e5e7): with the extracted parasitics at SS, the slowest cell of the worst
path goes to its SLVT twin, which has the same footprint and pins, until
2 ps remain; the swapped cells' hold is then checked at FF in func_f1,
func_f2 and scan_shift, and the stage fails if one misses. Run on r13's
routed database by hand:

.. code-block:: text

   worst setup -4.5 ps before
   swap u_corr/u_rank/u_mul/g_level\[3\].g_first_rank.g_group\[0\].u_csa/_152_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_SL (60.7 ps), worst setup 0.4 ps
   swap u_corr/u_rank/u_mul/_4307_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_SL (65.1 ps), worst setup 2.4 ps
   u_corr/u_rank/u_mul/_4307_/Y                                 hold    189.8 ps

The hold check was seen failing once on a bad input: with the flop and
inverter of the worst FF hold path swapped to SLVT by hand, it stopped with
``[ERROR FLW-0057] 2 swapped cells miss hold at the fast corner`` (-0.7 ps).

Run-to-run differences
----------------------

A second clean build of the same commit, to global route, gave a scan
database that differed from r12's, although both DEF files were equal, and a
clock tree in which one input buffer (input139) was mirrored the other way.
Two runs of the scan stage on one placement also differed. The scan stage
removed the unloaded tie cells in the order of their object handles, which
follows memory addresses, so the freed net records were reused in another
order, and the detailed placer's mirroring pass then broke one tie the other
way. The tie cells are now removed in net-name order (commit 10d462b). After
it, two builds from one placement gave byte-equal scan, clock-tree and
global-route databases and guides (r14 and a second build of commit
e8e6322). Detailed routing was not run twice.

Synthesis also differed. The CI run on a clean clone of commit 1035219 and
two builds by hand at the same time, all with the fixed home folder and all
under the load of r14's detailed route, gave one netlist, and r12 and a build
at 12:23 at low load gave another; the 16 differing lines are again the
lane reset buffers:

.. code-block:: text

   <     .Y(\lane_rst[6] )
   ---
   >     .Y(\lane_rst[5] )

Yosys 0.69 runs parts of its clean-up passes on a thread pool, so synthesis
was set to one thread (commit 3d411ab). Two single-thread builds under load
then gave the CI run's netlist, but the first stage of run r15, single-thread
on a clean clone of that commit, gave r12's: the thread count was not the
cause. The differing buffers are the ones that ``insbuf`` puts between the
copies of merged registers (the lane resets and the register write data),
numbered in an order that changes from run to run. They now take the names of
the wires that they drive, and since the netlist writer orders cells by name,
that order no longer shows in the netlist. Two builds, one with the home
folder of the builds that had given the CI run's netlist and one with
r15's empty home folder, then gave byte-equal netlists; that this covers every
cause of the difference is not shown. Run r15 was restarted on that flow.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup, func_f1 SS
     - -0.6 ps
     - -4.5 ps (1 endpoint)
   * - hold, func_f1 FF
     - +10.9 ps
     - +5.8 ps
   * - hold, scan_shift FF
     - -6.8 ps
     - +5.8 ps
   * - pins over 320 ps at SS
     - 13 (327.2 ps)
     - 6 (431.1 ps, lockup latch outputs)
   * - aclk insertion, SS
     - 447.5 ps
     - 394.3 ps
   * - scan_shift aclk skew
     - 80.7 ps
     - 13.8 ps
   * - cells, cell area
     - 14,723 um2
     - 106,497 cells, 14,716.5 um2
   * - power at TT, IR drop
     - 120.7 mW, 2.42%
     - 120.7 mW, 2.42%

Not run or not checked
----------------------

The views of r13 are not committed, because the flow changed after it. The
rebuilt check compared r11's committed views and failed. The SLVT step and
the scan stage's latch placement are judged by the next full run, r14.
