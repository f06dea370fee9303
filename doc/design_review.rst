Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below gives the
failing case they worked through, its severity, the fix now in the plan, and
the test or run that covers it. A second reading of the plan and the
requirements added cases S1 to S4, the review of the first release added
case S5, and a reading of release 1.2 added case S6 and, on its repair,
cases S7 to S9. Bench runs are named by their plusargs (Verilator testbench
``brora_dpd_tb``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``D`` reaches 18 x 32,768, so ``SDD`` over 384 samples needs 48 bits
       against the 40-bit sums; a -6 dBFS tone at 1.5 GHz already overflows
     - serious
     - the regressor is ``D' = (D + 8) >> 4``; every sum then fits 40 bits at
       full scale, and the solver's delay term is in ``D'`` units
     - model tests of the full-scale tone; bench run ``test=tone``
   * - R2
     - three register files upright in a column are 101 um tall, but only
       52 um lie under the 84 um banks
     - serious
     - the three stand side by side in the south-west corner, each with its
       pin edge facing its own channel
     - floorplan check in CI (macro legality, orientation, keep-outs)
   * - R3
     - two updates without a swap applied the same correction twice, and an
       AXI shadow write or swap during capture did the same
     - serious
     - the active set is copied to the shadow set at capture start, the solver
       writes shadow = active + step x correction, swaps and shadow writes are
       refused while an update runs
     - bench runs ``test=swap`` (two updates without a swap) and
       ``test=collide``
   * - R4
     - the observation capture started 1 to 3 ``orx_clk`` cycles after the
       reference, so the lag is negative for any loop delay above about 3 ns
     - serious
     - a programmable start delay of 0 to 255 core cycles puts the lag in 0
       to 1,023
     - bench runs ``test=collide`` (lag 0), ``test=swap`` (lag 1,020) and
       ``test=tone`` (lag outside the range)
   * - R5
     - ``rst_core_n`` left the observation write side running, so a restarted
       update could finish on the old capture; a clock switch mid-capture
       changed ``K``
     - serious
     - ``rst_core_n`` also clears the write side through an ``orx_clk``
       synchronizer; start and done are a four-phase handshake; a feedback
       reset, a clock-select change or ``obs_valid`` low aborts the update
     - bench runs ``test=reset_core`` and ``test=reset_orx_axi`` (reset
       mid-capture, then an immediate restart)
   * - R6
     - the kit has no scan flip-flop with an asynchronous reset
     - serious
     - every flip-flop but the reset synchronizers' first two stages has a
       synchronous reset
     - scan shift simulation through every chain (after stitching); flop
       count of the chain report against the netlist
   * - R7
     - asynchronous reset assertion cut running clocks and writes: a runt
       ``aclk`` pulse, a skipped mux interlock, a torn register write
     - serious
     - synchronous reset in running domains, with two plain stages after each
       reset synchronizer (see S1); the divider keeps running; the mux returns
       to F1 through its interlock
     - bench runs ``test=reset_core`` and ``test=reset_all`` with the
       pulse-width monitor on ``axi_aclk``; unit clock-switch test of the
       clock controller
   * - R8
     - only the ``clk_f1`` branch had a test mux, which costs more than the
       20 ps allowed between the two pins
     - serious
     - no test mux ahead of the core tree; both branches are pin, gate and OR,
       mirrored; clock cells LVT or SLVT
     - the project's insertion-delay script at SS and FF after the tree
       (clock tree stage)
   * - R9
     - a swap mixed two coefficient sets, since the offset enters three ranks
       after the products
     - minor
     - a set select travels with each word and selects gain and delay at rank
       3 and offset at rank 6
     - bench run ``test=swap`` (a swap of offsets only, checked on every
       word)
   * - R10
     - the rank table and the adder rule disagreed
     - minor
     - ``D`` is formed from ranks 1 and 2 into rank 3; the 24-bit rule applies
       to accumulator loops, and feed-forward adds are split across ranks
     - latency figure of every bench run; placed timing at SS
   * - R11
     - paths between ``clk_f1`` and ``clk_f2`` would be timed as synchronous
       9:7 clocks, with edges 129 ps apart
     - minor
     - both directions are listed crossings with ``set_max_delay`` and
       ``set_false_path -hold``
     - sign-off ``crossings`` and ``constrained`` in both functional modes
   * - R12
     - clock slew was budgeted only at TT
     - minor
     - the tree is built for slew at SS
     - sign-off ``clocks``; clock-path slew script if the SDC sets a limit
   * - R13
     - ``irq`` and ``aclk``-side events came from ``core_clk`` and one-cycle
       pulses could be missed
     - minor
     - ``irq`` comes from an ``aclk`` flop and events are held until cleared
     - sign-off port budgets on ``irq``; every update of every bench run is
       waited for on ``irq`` and read back in ``EVENTS``
   * - R14
     - the pulse-width check had no resolution, and F1's own phases are
       exactly half the F1 period
     - minor
     - phases are measured at 1 ps resolution against 452 ps
     - bench run ``test=switch``
   * - S1
     - a reset synchronizer output that asserts at once is sampled as data by
       synchronous resets: near the divider's edge it can give a runt
       ``aclk``; near a bus write it can tear the address from the strobe
     - serious
     - two plain flip-flops follow the asynchronous stages, so the reset
       asserts and releases on the domain's edge
     - bench run ``test=reset_all`` (resets swept over 12 cycles of a write);
       unit clock-switch test
   * - S2
     - ``rst_core_n`` alone stopped ``aclk``, so the bus slave never cleared
       and an old command ran again after reset
     - serious
     - the divider keeps running through reset; under ``rst_core_n`` the
       slave accepts nothing new and answers every accepted transfer with
       SLVERR; only ``rst_axi_n`` drops transfers
     - bench run ``test=reset_core`` (``rst_core_n`` during a pending write
       of ``CONFIG``, swept over 7 cycles)
   * - S3
     - the unnormalised lag search picks a lag of another DAC phase when the
       envelope rises through the window (a carrier at a quarter of the DAC
       rate)
     - serious
     - lags are scored by the logarithm of ``C(d)^2 / E(d)``, each DAC
       phase class keeps its best lag, and the update fails when the best
       lag of another class explains the ORX within four times the
       winner's shortfall from a perfect fit, or the winner explains less
       than half of it. The score alone does not remove the envelope's
       weight: lags half a period apart score alike to about one part in a
       million, so noise and the tie rule chose between them
     - bench runs ``test=envelope`` and ``test=carrier``; model tests of
       the score, the rival and both tests
   * - S4
     - an update started while ``obs_valid`` is already low had no defined end
     - serious
     - the update aborts when ``obs_valid`` is low in any of the 384 capture
       cycles, the first included
     - bench run ``test=abort``
   * - S5
     - a change after tape-out needed new base layers, since the layout had
       no spare cells, and software could not tell one metal revision of the
       block from another; a metal bit taken from synthesis's constants
       would share one tie cell with every constant of the block
     - minor
     - spare clusters within 25 um of every register; a ``REVISION``
       register whose metal field comes from one kit tie cell a bit, each
       with a tie of the other value placed beside it
     - bench reads of ``REVISION`` after reset and under traffic; the
       project's spare check on the placed and final layouts
   * - S6
     - a steady carrier at a tenth of the DAC rate repeats every 10 samples,
       so lags 10 apart pair the ORX samples with DAC phases two apart and
       score alike; updates were written at such lags and raised the
       residual gain spread from 0.049 to 0.085
     - serious
     - the rival test of S3 fails the update instead of writing it
     - bench run ``test=carrier``; model test of the rival
   * - S7
     - the 24-bit pairwise compare let a lag with almost no reference energy
       win: with a burst ending in the window (lag 841 with E = 36 against
       the loop lag 260 with E = 6.4e9) E(841) was cut to 0 and the update
       was written at another DAC phase
     - serious
     - each lag's score is its own logarithm, independent of the lag it is
       compared with
     - model test of a burst end
   * - S8
     - with no detection floor, noise chose the lag: with the feedback
       receiver seeing only noise, 220 of 300 modelled searches gave a lag,
       156 of them of another DAC phase
     - serious
     - the update fails when the winner explains less than half of the ORX
       energy of the window
     - model test of uncorrelated feedback
   * - S9
     - a fixed relative margin failed clean narrowband references: low-pass
       noise to 0.05 of the DAC rate failed every capture although the
       winner led by 300 times the noise
     - minor
     - the rival is measured against the winner's shortfall from a perfect
       fit, not against a fixed fraction of its score
     - model tests of a narrowband and a broadband reference
