====
Runs
====

Every run that decided something is listed below, newest last. Slack is in
picoseconds at the SS corner in func mode unless stated; hold is the worst of
SS and FF. Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01 trial synthesis, depths 4 to 12
     - synthesis
     - -41 to -137 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,197 to 10,081
     - r01_queue_depth.rst
   * - r02 trial placement, depth 8
     - global and detailed placement
     - -102.6
     - -33.9
     - not timed
     - n/a
     - n/a
     - 9,349 (floorplan, scan counted)
     - r02_trial_placement.rst
   * - r03 first route, depth 8
     - detailed route, ECO, GDS
     - -108
     - -38.9
     - +13 (FF, after ECO)
     - 2 edges after repair
     - 0
     - not recorded
     - r03_first_route.rst
   * - r04 decoder restructure, depth 6
     - global and detailed placement
     - +48.9
     - 0
     - not timed
     - n/a
     - n/a
     - 23,221 (placed design area)
     - r04_decoder_timing.rst
   * - r05 sizing after clock gating, depths 6 to 8
     - synthesis
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,224 to 7,981
     - r05_depth_after_gating.rst
   * - r06 first whole sign-off, depth 7
     - detailed route, GDS, whole sign-off
     - +48.2
     - 0
     - +2.2 (SS)
     - 31 tracks after global route, 0 after detailed route
     - 0
     - 9,619 (placed cells, fill excluded)
     - r06_first_signoff.rst
   * - r07 clock skew trials
     - clock tree (trials), detailed route
     - +49.3
     - 0
     - +4.7 (FF)
     - n/a
     - n/a
     - n/a
     - r07_clock_skew.rst
   * - r08 whole sign-off, SIGNOFF PASS
     - detailed route, GDS, whole sign-off
     - +60.0
     - 0
     - +2.1 (FF)
     - 26 tracks after global route, 0 after detailed route
     - 0
     - 9,618 (placed cells, fill excluded)
     - r08_final_signoff.rst
   * - r09 whole sign-off with the outline goals
     - detailed route, GDS, whole sign-off
     - +60.0
     - 0
     - +2.1 (FF)
     - 26 tracks after global route, 22 after its repair
     - 0
     - 9,618 (placed cells, fill excluded)
     - r09_outline_signoff.rst
   * - r10 overflow, clock skew and hold margin
     - detailed route, ECO, GDS, whole sign-off
     - +63.2
     - 0
     - +12.8 (FF, shift)
     - 0 after global route and its repair
     - 0
     - 9,757 (placed cells, fill excluded)
     - r10_closure.rst

   * - r11 release 1.0, commit 1349558
     - clean-checkout rebuild, own checks, whole sign-off, views, --release
     - +63.2
     - 0
     - +12.8 (FF, shift)
     - 0 after global route and its repair
     - 0
     - 9,757 (placed cells, fill excluded)
     - r11_release.rst
   * - r12 SWEEP_EMPTY ECO on the routed database of r10 (release 1.1)
     - functional ECO, incremental route, GDS, whole sign-off with --record
     - +47.7
     - 0
     - +13.3 (FF, shift)
     - 0 after the incremental global route
     - 0
     - 9,759 (20 cells added)
     - r12_eco.rst
   * - r13 release 1.1, commit cc89a7d
     - clean-checkout rebuild of both releases, own checks, both whole sign-offs, views, --release
     - +47.7
     - 0
     - +13.3 (FF, shift)
     - 0 after the incremental global route
     - 0
     - 9,759 (placed cells, fill excluded)
     - r13_release.rst
   * - r14 first layout of the 1.1 GHz grade at 909 ps, release 1.0's settings
     - whole flow, own checks, whole sign-off without --record
     - +57.6
     - 0
     - +15.2 (FF)
     - 2 tracks after the repair of the global route
     - 0
     - 9,798 (placed cells, fill excluded)
     - r14_grade_first_layout.rst
   * - r15 clock skew, overflow and placement trials of the grade
     - trial builds to GDS with the clock and overflow checks
     - +40.9 (flow, chosen build)
     - 0
     - +14.0 (FF, flow, chosen build)
     - 0 after global route and its repair (chosen build)
     - 0
     - 9,854 (chosen build)
     - r15_grade_closure.rst
   * - r16 release 1.2, commit e360c29
     - clean-checkout rebuild of the three configurations under -j3, own checks, three whole sign-offs with --record, views, --release
     - +43.7
     - 0
     - +8.7 (FF, shift)
     - 0 after global route and its repair
     - 0
     - 9,854 (placed cells, fill excluded)
     - r16_release.rst
   * - r17 breakdown of release 1.1's standard-cell power and area
     - rebuild of release 1.1 (DEF 322b8e0e), sign-off power and IR checks, one tree trial
     - +37.8 (flow, release 1.1)
     - 0
     - +14.9 (FF, flow, release 1.1)
     - not run
     - not run
     - 9,759.4 um2 cell area (release 1.1)
     - r17_lp_breakdown.rst
   * - r18 trial layouts of release 1.3 (tree, scan chains, Vt and leaf balance)
     - trial builds to the final DEF, sign-off power checks on four of them
     - +26.1 (flow, chosen trial G12)
     - 0
     - +12.7 (FF, flow, G12)
     - 0 after global route and its repair (G12)
     - 0
     - 9,327.7 um2 cell area (G11)
     - r18_lp_trials.rst
   * - r19 layout and sign-off of feu_lp (release 1.3)
     - make build of four configurations, own checks, two whole sign-offs of feu_lp with --record (the first failed its clock slew)
     - +38.0
     - 0
     - +11.8 (FF)
     - 0 after global route and its repair
     - 0
     - 9,355.6 um2 cell area
     - r19_lp_layout.rst
   * - r20 feu_lp, hold repair with delay cells
     - whole sign-off with --record, own checks, equivalence
     - +48.7
     - 0
     - +12.4 (FF)
     - 0 after global route and its repair
     - 0
     - 9,258.9 um2 cell area
     - r20_lp_hold_cells.rst
   * - r21 release 1.3, commit d87204b
     - clean-checkout rebuild of the four configurations under -j3, own checks, four whole sign-offs, views, --release of feu_lp, make ci
     - +48.7
     - 0
     - +12.4 (FF)
     - 0 after global route and its repair
     - 0
     - 9,258.9 um2 cell area
     - r21_release.rst
   * - r22 feu_sp trials and release layout (release 1.4)
     - six trials of the spare scheme, shift coverage by timer, sign-off probe of the first layout
     - +40.9 (flow)
     - 0
     - +12.5 (FF, flow)
     - 0 after global route and its repair
     - 0
     - 855 spares in 76 groups, farthest cell 25.9 um
     - r22_sp_layouts.rst
   * - r23 feu_sp sign-off, commit 244a613
     - whole sign-off with --record on a clean clone, make -j3 signoff over five configurations (two sign-offs lost to memory), own checks
     - +49.4
     - 0
     - +12.4 (FF)
     - 0 after global route and its repair
     - 0
     - 9,312.2 um2 cell area, 23.78 mW
     - r23_sp_signoff.rst
   * - r24 reset and drain mends, feu_sp laid out again, commits 761b11a and 7ffcb8f
     - eight layouts of three RTL versions, whole sign-off with --record and --release, make -j3 signoff over two configurations, own checks
     - +50.1
     - 0
     - +7.1 (FF)
     - 0 after global route and its repair
     - 0
     - 9,367.3 um2 cell area, 23.45 mW
     - r24_reset_drain.rst
   * - r25 hold-buffer trace of the tape-out base, commit 3cd9485
     - r23's and release 1.4's layouts rebuilt (final DEFs as recorded), hold buffers by stage, load and SRAM, and timing probes with one and two corners loaded
     - not timed
     - n/a
     - +9.6 (FF, flow's timer with FF alone)
     - n/a
     - n/a
     - 1,737 and 2,304 hold buffers
     - r25_hold_trace.rst
   * - r26 skew repair of the tape-out base, tried and off
     - three ECO-stage trials on release 1.4's routed database, three layouts from its placement with the repair in different stages, clock report of those layouts
     - +31.7 to +50.2 (flow, trials S, T, U)
     - 0
     - +5.3 to +12.3 (FF, flow, trials S, T, U)
     - 0 after global route and its repair (trial S)
     - 0
     - 9,350.9 um2 cell area (trial S), 2,416 to 2,470 hold buffers
     - r26_skew_repair.rst
