Mutant survivors 25 and 104
===========================

The sign-off's mutant sample (``signoff run signoff/brora_dpd.toml --only
design,bench,mutants -j 4``, on a copy of commit ca510dc) catches 29 of 30
mutants over all modules and 19 of 20 in control logic, as in r18. The two
survivors are the ones that runs r03 and r05 recorded. Each was made by hand
in a scratch copy of the RTL and run through all eleven bench runs. Every run
passes, and every line that the bench prints is the same as on the design,
including the notes that carry each register value and cycle count that it
reads. No port shows either change, so no test was added.

Mutant 25, acknowledge one stage short
--------------------------------------

``rtl/brora_sync.sv:19`` in ``u_obs.u_ack_sync``: the observation acknowledge
reaches ``core_clk`` through one flip-flop instead of two. Both edges of the
acknowledge arrive one core cycle earlier, so the core side sees the
observation capture end one cycle earlier (step 2,700 instead of 2,701 in
``test=workload``, seen through a probe in a scratch build).

The sequencer leaves the capture stage only when both captures are in, and
the reference capture takes 2,052 core cycles from its start. The
observation side always ends first. Over nine starts at different
``orx_clk`` phases with ``START_DELAY`` at 255, its largest value, it ends
2,014 to 2,018 core cycles after that start in F1 and 1,625 to 1,627 in F2,
at least 34 and 425 cycles ahead of the reference capture.
``STATUS.stage``, ``UPDATE_CYCLES``, the done event and every later result
follow the reference capture, and the earlier acknowledge changes none of
them. Its other uses give the same outcome either way. The invalid flag
that it qualifies has been stable for one ``orx_clk`` cycle when it is
sampled, the next start finds the handshake idle, and an ``rst_orx_n`` that
meets the acknowledge aborts the update whichever of the two arrives first.

The interface leaves no room to close that margin. ``orx_clk`` is a fixed
fraction of the DAC rate, since the lag search takes every K-th capture
sample (Brora-DPD interface, section Calibration update), so only its phase
is free. In a scratch run with ``orx_clk`` 2.5% slow (239.8 MHz) the
observation side decides the end of the capture stage, and the first
update's lag search starts one cycle earlier on the mutant
(``UPDATE_CYCLES`` 22,845 against 22,846). At 2.0% slow the reference
capture still decides. A test at such a clock would also need a handshake
latency that the interface does not give. No figure can reach a port at the
stated clocks, so none is proposed for the interface. The two-stage
structure of the crossing is a property of the netlist, which the
sign-off's crossings check examines.

Mutant 104, unit clock after its tail
-------------------------------------

``rtl/brora_calib_ctrl.sv:127``: the condition of the ``unit_tail``
decrement is stuck at 0. After a unit's done its tail count stays at 2, and
its clock gate stays open until that unit's next start. In ``test=workload``
(26,275 core cycles, one update) the gates are open for these cycle counts:

.. list-table::
   :header-rows: 1

   * - unit clock enable
     - design
     - mutant
   * - ``corr_clk_en``
     - 16,486
     - 23,541
   * - ``ls_clk_en``
     - 1,612
     - 7,117
   * - ``solver_clk_en``
     - 2,870
     - 5,567

An idle unit's results hold while its clock runs. The correlator's and the
accumulator's input pipelines follow the crossbar's read valid of the other
unit, but ``LAG``, ``PEAK``, the found and done flags and the accumulator's
sums load only on flags of the unit's own request sequence, which runs only
after a start, and the next start reloads the sums from the first sample.
The solver's step sequence stays idle and writes no fit and no coefficient.
Every port carries the same value in every cycle, and only power changes.
The interface gives no figure for the clocks of idle units or for power,
and a bench at the ports sees no supply current. Only a power figure, such
as the sign-off's on the workload, would show it, and the limits set no bound
on that figure.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off design and bench
     - 14 of 14 and 16 of 16 passed, 154 s; the eleven runs take 0.50 to
       1.42 s each, 10.2 s together
   * - sign-off mutants
     - 29 of 30 (96.7%, bar 85%) and 19 of 20 (95%, bar 70%), 683 s;
       survivors 25 and 104, mutant 29 proved equivalent, 24 set aside
   * - mutant 25 by hand (``STAGES`` 1 on ``u_ack_sync``), eleven runs
     - all pass, printed lines equal to the design's
   * - mutant 104 by hand (the decrement condition at 0 for all three units),
       eleven runs
     - all pass, printed lines equal to the design's

The figures before and after are the same, since the bench did not change.
Both survivors stay open. The bars hold with them, and at the interface's
clocks no test at the block's ports can catch either one.
