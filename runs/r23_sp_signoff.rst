=====================================================
r23: Sign-off of feu_sp and release make run (1.4)
=====================================================

This record holds the whole sign-off of feu_sp's release layout (DEF
b6b65f5f, r22 trial T6), the run of ``make -j3 signoff`` over the five
configurations, and the breakdown against release 1.3. Both runs were on
clean clones of commit 244a613 with empty build folders.

1 Whole sign-off of feu_sp
==========================

On the first clone, ``make build/route/final.def sp`` rebuilt release 1.0's
layout and feu_sp to DEF b6b65f5f, and ``signoff run signoff/feu_sp.toml
--record`` ended in SIGNOFF PASS with both goals met. Commit 11d8f60
holds the 16 figures that it recorded:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed
    PASS  clocks       13 of 13 items passed, 3021 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... cell_area_um2=9312.2 ... power_mw=132.91 period_ns=1 setup_slack_ns=0.049367 hold_slack_ns=0.012358 ...
    SIGNOFF PASS feu_sp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--release`` run was not made.

2 Make run over five configurations
===================================

On the second clone, ``make -j3 signoff SIGNOFF_ARGS=--record`` rebuilt all
five configurations in its first step, with the final DEFs of releases 1.0
to 1.3 byte for byte (4d245547, 322b8e0e, a9c0ef9e, e6068e6b) and feu_sp's
as on the first clone (b6b65f5f). It ended after 2 hours 29 minutes with
these steps failed:

===================  ============================================================
Step                 Cause
===================  ============================================================
eco_signoff          Killed by the machine (exit -9) after 28 minutes: the
                     feu_sp sign-off of section 1 ran beside the run's two slots
sp_signoff           Killed the same way after 6 minutes; section 1 stands in
sp_views             No sign-off folder, since sp_signoff was killed
sp_layout_floorplan  The check counted the 76 spare flops as scan flops off the
                     chains; fixed in commit de63bbe, then passed on the same DEF
sp_bus_plan          The check took the spare flops and gates for registers of
                     another netlist; fixed in commit de63bbe, then passed
sp_clock_report      Skew between flops of clk at SS 45.0 and -59.6 ps (bound
                     40 ps), listed in ``signoff/pending``
grade_clock_report   Listed in ``signoff/pending`` since release 1.2
===================  ============================================================

Every other step passed, the sign-offs of feu, feu_1100 and feu_lp and the
own checks of feu_sp among them:

::

    spare_cells: PASS 855 spares and 76 tie cells in 76 groups, 1.48% of cells, farthest cell 25.9 um from a group and 25.5 um from a spare flop, 12 regions
    shift coverage: 13076 of 13076 driven scan inputs timed (setup 13076, hold 13076), 76 tied to a tie cell
    unit_figures: PASS 57743 placed standard cells ..., 236 hold buffers on SRAM inputs (limit 7300), 1737 in all (target 2300)
    scan_shift: PASS 8 chains shifted, each compared over its length plus 256 bits
    groute_overflow: PASS 0 tracks over capacity after repair, 0 after the first route, limit 0
    slvt_share: PASS 3.5% SLVT (2023 of 57743 standard cells, limit 28%)

3 Against release 1.3
=====================

The groups come from ``scripts/power_groups.py`` with the run's DEF on the
sign-off runs of feu_sp (section 1) and of feu_lp (DEF e6068e6b, a run
``--only parasitics,power`` that gave r20's 132.81 mW). The clock figures
are the project's clock report, the rest sign-off's.

==================================  ==================  ==================
Figure                              Release 1.3         Release 1.4
==================================  ==================  ==================
Standard-cell power (goal 24.2)     23.68 mW            23.78 mW
Cell area (goal 9,370 um2)          9,258.9 um2         9,312.2 um2
Registers                           12.263 mW           12.260 mW
Clock-tree leaves                   1,241, 3.773 mW,    1,214, 3.880 mW,
                                    93.0 um2            98.0 um2
Other tree buffers                  187, 3.094 mW       174, 3.002 mW
Clock gates                         0.752 mW            0.775 mW
Spare flops                         none                76, 0.092 mW,
                                                        27.7 um2
Spare gates and ties                none                855, 0.000 mW,
                                                        81.4 um2
Hold buffers                        1,914, 119.2 um2    1,737, 107.4 um2
Leaves on delay cells               575                 0
Leakage R, L, SL at TT              0.007, 0.005,       0.007, 0.005,
                                    0.016 mW            0.025 mW
SLVT share                          2.2%                3.5%
Setup at SS, func                   +48.7 ps, TNS 0     +49.4 ps, TNS 0
Hold at SS and FF, func             +30.7, +12.4 ps     +28.4, +12.4 ps
Shift setup SS, hold FF             +4.41 ns, +12.4 ps  +3.94 ns, +12.4 ps
Scan inputs timed in shift          7,512 of 13,076     13,076 of 13,076
(OpenSTA, kit's Liberty)
clk at SS: insertion, skew          268 ps, 36.7 and    281 ps, 45.0 and
                                    -35.9 ps            -59.6 ps
Static IR drop                      2.08%               2.08%
==================================  ==================  ==================

The spares cost 109.1 um2 and 0.09 mW, all of it the spare flops' clock
pins. The buffer-only leaves cost 0.11 mW and 5.0 um2 over release 1.3's,
and the rest of the tree saved 0.09 mW. The hold buffers fell by 177, so
the area rose by 53.3 um2 against 109.1 um2 of spares. The clock skew
between flops rose over the plan's bound. Its cause was not traced to
leaves or branches, and no correction was tried.
