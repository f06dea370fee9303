Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis, 8 then 4 lag lanes
     - b827c9a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,609 then 10,504 (cells)
   * - r02 first placement
     - 404146f
     - detailed placement
     - +1.2
     - 0
     - not run
     - 0.0998 (placement)
     - not run
     - 11,599 (cells), 56% utilization
   * - r04 placement with margin
     - see r04
     - detailed placement
     - +25.0
     - 0
     - not run
     - (placement converged)
     - not run
     - 11,563 (cells), 56% utilization
   * - r05 energy-normalised lag rank
     - see r05
     - detailed placement
     - +23.9
     - 0
     - not run
     - (placement converged)
     - not run
     - 97,643 placed cells
   * - r06 first tree and route (earlier RTL)
     - 449e228 (flow)
     - detailed route, stopped at 20%
     - -65.3 (global route)
     - -1,619.4
     - -117.9 at FF (flow's view)
     - 0 (global route)
     - stopped (DRT-0255)
     - 26,666 um2, 57%
   * - r07 frozen RTL, clock fixes
     - 449e228
     - clock tree
     - +10.1
     - 0
     - +5.8 at FF, aclk left to the ECO
     - not run
     - not run
     - 3,685 hold cells
   * - r08 first full pass
     - c44f71a
     - GDS, whole sign-off run (no ECO)
     - -19.3 (sign-off, func_f1 SS)
     - -213.7
     - met in func modes; -116.7 in scan_shift
     - 0 (global route)
     - 18 (M6.W.3, M7.W.3); router 0
     - 26,588 um2, 57% (global route)
   * - r09 second full pass, with the ECO
     - 2aa489d
     - GDS after the ECO, whole sign-off run
     - +4.3 (sign-off, func_f1 SS)
     - 0
     - -9.4 at FF (func), -11.3 (scan_shift)
     - 0 (global route)
     - 0 (deck); 17 M6 spacing (sign-off's router check)
     - 14,490 um2 cells, 103,429 placed cells
   * - r10a bank branches, first tree (failed)
     - 0d7baa8
     - global route, stopped; the tree had left the aclk divider unclocked
     - +10.0 (global route, SS)
     - 0
     - +8.2 at FF (global route)
     - 0
     - not run
     - not measured
   * - r10 bank branches, extracted ECO timing
     - 05f1a9f
     - ECO routing, stopped on DRT-1231; no final layout
     - +10.3 (global route, SS); -11.4 at the ECO's start
     - -39.7 at the ECO's start
     - -3.7 at FF before the ECO's hold step
     - 0 (global route)
     - 0 (detailed route)
     - 26,663 um2, 57% (global route)
   * - r11 ECO clock step and whole route after the ECO
     - fdcd9d6
     - GDS after the ECO, sign-off run and project checks
     - +1.8 (sign-off, func_f1 SS)
     - 0
     - +4.4 at FF (func), -3.5 at FF (scan_shift)
     - 0 (global route)
     - 0 (deck, router check); 15 pins over the slew limit at SS
     - 14,723 um2 cells, 106,586 placed cells
   * - r11b ECO fixes on r11's routed database (failed)
     - f6714e3, a2ab520
     - ECO routing, stopped on overlapping lockup latches (DPL-0033)
     - not measured
     - not measured
     - +35.1 at SS in shift before its last step
     - 0 (global route)
     - 3 M1 markers at the routing step's end
     - not measured
   * - r11c ECO fixes with the legalization fix (stopped)
     - 59eafbe
     - ECO routing, stopped by hand in its second pass
     - not measured
     - not measured
     - +35.1 at SS in shift before its last step
     - 0 (global route)
     - not measured
     - not measured
   * - r12 clean checkout of fdcd9d6, make signoff
     - fdcd9d6
     - GDS after the ECO, hand-off views, sign-off run with --record, project checks
     - -0.6 (sign-off, func_f1 SS, 1 endpoint)
     - -0.6
     - +10.9 at FF (func), -6.8 at FF (scan_shift)
     - 0 (global route)
     - 0 (deck, router check); 13 pins over the slew limit at SS
     - 14,723 um2 cells
   * - r13 ECO fixes on r12's routed database, make signoff
     - 783d037
     - GDS after the ECO, hand-off views, sign-off run with --record, project checks
     - -4.5 (sign-off, func_f1 SS, 1 endpoint)
     - -4.5
     - +5.8 at FF (every mode)
     - 0 (global route)
     - 0 (deck, router check); 6 pins over the slew limit at SS
     - 14,717 um2 cells
   * - r14 lockup latches placed by the scan stage, ECO with SLVT step, make signoff from scan (r12's netlist)
     - e8e6322, ECO dc11066
     - GDS after the ECO, hand-off views, sign-off run with --record, project checks
     - +3.1 (ECO route view, func_f1 SS); sign-off slack passes in every mode and corner
     - 0
     - passes at FF, TT and SS in every mode
     - 0 (global route)
     - 0 (deck); 7 pins over the slew limit at SS
     - see r14
   * - r14b r14's routed database through the SLVT step with slew swaps, make signoff from the final stage
     - 1f966a1 ECO step on r14 (37f82e6 with the synthesis script of e8e6322)
     - GDS, hand-off views, sign-off run with --record, project checks
     - +3.1 (sign-off, func_f1 SS)
     - 0
     - +0.5 at FF (every mode)
     - 0 (global route)
     - 0 (deck, router check); no slew or capacitance miss
     - 14,708 um2 cells
   * - r15 make signoff on a clean clone
     - 76d9b85, ECO 1f966a1
     - GDS, hand-off views, sign-off run with --record, project checks
     - +3.4 (sign-off, func_f1 SS)
     - 0
     - +10.2 at FF (every mode)
     - 0 (global route)
     - 0 (deck, router check); 2 pins over the slew limit at SS; crossings fail
     - 14,727 um2 cells
   * - r16 repeat of r15's inputs, make signoff on a clean clone
     - 8018ea3
     - detailed route (stopped)
     - 
     - 
     - 
     - 
     - 
     - clock-tree database differs from r15's in one cell's mirroring
   * - r17 make signoff on a clean clone, scan order, ECO slew margin and placement without mirroring fixed
     - f0da825
     - GDS, hand-off views, sign-off run with --record, project checks
     - +2.3 (sign-off, func_f1 SS)
     - 0
     - +9.2 at FF (every mode)
     - 0 (global route)
     - 0 (deck, router check); no slew or capacitance miss
     - 14,735 um2 cells
   * - r18 make signoff on a clean clone, release 1.0 (stage inputs equal r17's; resumed once after a stop)
     - 32dd7c6, resumed on fbc4b8c
     - GDS, hand-off views, sign-off run with --record, project checks, sign-off run with --release
     - +2.3 (sign-off, func_f1 SS)
     - 0
     - +9.2 at FF (every mode)
     - 0 (global route)
     - 0 (deck, router check); no slew or capacitance miss
     - 14,735 um2 cells; SIGNOFF PASS (29 checks, 30 under --release); databases and views byte-equal to r17's
   * - r17 ECO and views built again on r17's routed database
     - f0da825, then e814dae's hand-off stage
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - databases, netlists and models byte-equal to r17's; SDCs differed in the order of four derate lines
   * - r17 sign-off with --release, views built again in r17's build folder
     - b376b00
     - sign-off run with --release
     - +2.3 (sign-off, func_f1 SS)
     - 0
     - +9.2 at FF (every mode)
     - 
     - 0 (deck, router check)
     - SIGNOFF PASS, 30 checks; tried before r18 to see the release bars (runs/r18_release.rst)
   * - r20 mutant survivors 25 and 104 at the ports (copy of ca510dc)
     - ca510dc
     - function: bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 29 of 30 and 19 of 20 caught; both survivors change nothing at the ports at the interface's clocks (runs/r20_mutant_survivors.rst)
   * - r21 stages stopped while writing their layout (copies of r18's build)
     - f596096
     - floorplan, final
     - 
     - 
     - 
     - 
     - 
     - the next make ran each stopped stage again whole; floorplan database byte-equal to r18's (runs/r21_stopped_stage.rst)
   * - r22 DRC with ten more seeds on release 1.0's GDS
     - 5123f7e (r18's build)
     - sign-off drc check, seeds 1 to 10
     - 
     - 
     - 
     - 
     - 0 in every run
     - 321 of 496 windows checked at least once over eleven runs (runs/r22_drc_seeds.rst)
   * - r19 make signoff on a clean clone, release 1.1 (stage inputs equal r18's; hand-off with corrected models)
     - f596096, fast-forwarded to cc993fc before the hand-off
     - GDS, hand-off views, sign-off run with --record, project checks, integration figures, read-back, sign-off run with --release
     - +2.3 (sign-off, func_f1 SS)
     - 0
     - +9.2 at FF (every mode)
     - 0 (global route)
     - 0 (deck, router check); no slew or capacitance miss
     - 14,735 um2 cells; SIGNOFF PASS (29 checks, 30 under --release); databases byte-equal to r18's; every timed port of the models within 0.01 ps of flat
   * - r23 REVISION register and spare cells, development build of every stage
     - 3f923a5 (stage inputs)
     - GDS, hand-off, project checks, sign-off run
     - +11.7 (ECO's view, SS)
     - 0
     - -10.4 at FF (sign-off, two endpoints into a register file's write enable)
     - 0 (global route)
     - 0 (detailed route)
     - 14,917 um2 cells with 179 um2 of spares; sign-off fails on the test_mode net's slew and the hold miss (runs/r23_spares_revision.rst)
   * - r24 make signoff on a clean clone, release 1.2 candidate
     - 761f94e
     - GDS, hand-off, sign-off run, project checks
     - +10.6 (sign-off, SS)
     - 0
     - +4.9 at FF (sign-off)
     - 0 (global route)
     - 0 (sign-off DRC, 100 windows)
     - 14,916.6 um2 cells; sign-off fails only rebuilt against release 1.1's views (runs/r24_release_candidate.rst)
   * - r25 metal-only changes on r24's layout (revision change, logic test), development folders
     - a9dec81
     - metal ECO, final, hand-off (revision change), frozen and equiv
     - 
     - 
     - 
     - 
     - 0 router violations after the changed nets' route
     - no cell added, moved or removed; 1 and 9 nets routed again, 0 other nets changed; the revision change's sign-off SIGNOFF PASS (30 checks) and its project checks pass (runs/r25_metal_eco_on_r24.rst)
   * - r26 make signoff on a clean clone, release 1.2
     - 84767ca
     - GDS, hand-off, sign-off run, release run, project checks
     - +10.6 (sign-off, SS)
     - 0
     - +4.9 at FF (sign-off)
     - 0 (global route)
     - 0 (sign-off DRC, 100 windows)
     - 14,916.6 um2 cells; SIGNOFF PASS (29 checks), 30 under --release; every project step passed; databases, netlists and GDS byte-equal to r24's (runs/r26_release.rst)
   * - r27 release 1.4's layout in the development checkout
     - 8d3eab9 to c813c8d (stage inputs), e9d97ee (bench)
     - GDS, hand-off, sign-off run, project checks, integration figures, read-back
     - +4.8 (sign-off, SS)
     - 0
     - +10.3 at FF (sign-off, at a bank pin, estimate)
     - 0 (global route)
     - 0 (sign-off DRC, 100 windows)
     - 14,477.7 um2 cells; SIGNOFF PASS (29 checks); every project step passed (runs/r27_lag_search_repair.rst)
   * - r28 make signoff on a clean clone, release 1.4
     - c813c8d
     - GDS, hand-off, sign-off run, project checks, integration figures, read-back
     - +4.8 (sign-off, SS)
     - 0
     - +10.3 at FF (sign-off, at a bank pin, estimate)
     - 0 (global route)
     - 0 (sign-off DRC, 100 windows)
     - 14,477.7 um2 cells; SIGNOFF PASS (28 checks, lock not applicable in the clone); every project step passed; databases, netlists, GDS and views byte-equal to r27's (runs/r28_release.rst)
   * - r29 read-back of r27's views with a top's own check derate
     - 26fa28d (read-back scripts), views of c813c8d
     - read-back
     - 
     - 
     - 
     - 
     - 
     - a top-wide -cell_check 1.10 took up to 23.0 ps from the models' input slacks; stopped at the block's instance, every port as in r27 (runs/r29_top_check_derate.rst)
   * - r30 release bars and DRC draws on r28's build, release 1.4
     - c813c8d
     - sign-off run under --release, drc with seeds 1 to 12
     - +4.8 (sign-off, SS)
     - 0
     - +10.3 at FF (sign-off, at a bank pin, estimate)
     - 
     - 0 (sign-off DRC, 337 of 496 windows over 13 draws)
     - SIGNOFF PASS (29 checks, lock not applicable in the clone) under --release (runs/r30_release_bars_drc.rst)
