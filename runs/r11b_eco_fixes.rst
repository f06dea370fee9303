ECO fixes on r11's routed database (failed)
===========================================

Run r11b repeated r11's ECO stage on the same detailed-route database with
the three fixes that r11's sign-off called for (commits f6714e3 and
a2ab520): lockup latches beside their launching flop on that flop's clock
net, shift hold timed with the clock gates open, and a 10% slew and
capacitance margin in repair_design. Its steps were run by hand in their
own folder at 8 threads, beside the clean-checkout run r12.

The repair steps ran as intended:

.. code-block:: text

   scan_lockup_1     149.3 um from u_axi/irq_reg, clock clknet_4_8__leaf_net225_regs -> clknet_4_6__leaf_net225_regs
   7 lockup latches beside their launching flops
   3 buffers for pins over 45 ps at the slow corner
   94 cells new or changed by setup repair, 149 nets to route again
   4114 cells new or changed by hold repair, 8153 nets to route again
   51 cells new or changed by shift_hold_ff repair, 93 nets to route again
   [INFO FLW-0053] clock gate u_clock/u_gate_f2/u_icg timed open in shift

The shift step at FF began from the sign-off's view of the path that r11
missed (worst shift hold -90.4 ps before repair, against +56.1 ps in r11's
shift step) and repaired it; the first attempt of this step opened no gate,
because the gates' constants are known only once timing has been updated,
and the step now updates timing first and stops when it opens none.

The routing step then ran 116 minutes and ended with three M1 markers that
62 passes did not clear, and the placement check stopped it:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (10).
    u_rst_axi/_5_ (INVx1_ASAP7_75t_R) overlaps scan_lockup_1 (DLLx1_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The clock step had moved the seven latches, but the ECO's legalization
locked every cell whose master was unchanged, moved or not, so the latches
stayed on top of other cells. Legalization now locks only cells whose master
and location are both unchanged, and each repair step checks the placement
after it. A clock step on r11b's database with that change legalized the
latches (10 cells changed, largest move 1.1 um) and passed the check.

Run r11c repeated the ECO with the legalization fix (commit 59eafbe) on the
same database. Its repair steps gave the same counts as r11b's, with 10 cells
changed by the clock step and the placement check passing after it; its
routing step was stopped by hand after an hour in its second pass, so that
the clean-checkout run r12 could finish its sign-off within the session.

Not run or not checked
----------------------

Neither r11b nor r11c has a final layout, sign-off run or project checks, so
the three fixes are not yet judged by the sign-off. Its route ran at 8 threads instead
of the flow's 12.
