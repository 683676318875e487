===========================================================
r22: Spare scheme and trial layouts of feu_sp (release 1.4)
===========================================================

feu_sp is release 1.3's method laid out afresh with spare cells, buffer-only
clock leaves and new shift constraints (plan, section 15). This record holds
the trials that chose how the spares are sited and placed, the cause of the
shift-mode gap, and the release layout that the sign-off of r23 judged. Each
trial was built with ``make sp`` from committed or working files of the
session; the figures are the stages' own (``final:`` lines of the finish
stage, in ps) and those of ``check-spares``.

1 Shift mode
============

On feu_sp's clock-tree database (estimated parasitics) the scan inputs
with a setup and a hold check were counted at SS with release 1.3's shift
constraints and with ``constraints/feu_sp/shift.sdc``:

=====================================  =====================  ==================
Timer                                  constraints/shift.sdc  feu_sp/shift.sdc
=====================================  =====================  ==================
OpenSTA, kit's Liberty                 7,520 of 13,076        13,076 of 13,076
Router's timer                         13,076 of 13,076       13,076 of 13,076
=====================================  =====================  ==================

The 54 spare flops of that database have their scan input tied and are
not counted. The cause is the clock gate's conditional fall arc (plan,
section 15.9). The design review found that sign-off's copy of the Liberty
also times all 13,076 with release 1.3's constraints (row S7), so the gap
lay in the project's own OpenSTA runs and the views. ``make check-negative``
shows the new check failing with release 1.3's constraints on release
1.0's routed layout:

::

    shift_coverage: FAIL 5841 scan inputs lack a setup or hold check with constraints/shift.sdc, ...

2 Trials
========

The trials below chose the spare scheme. T4 and T5 stopped at placement.

===  ===================================  ========  ==========  =============================================
ID   Change                               DEF       Groups      Result
===  ===================================  ========  ==========  =============================================
T1   54 groups within 26 um of the        d2e8ee3c  54 (662     Spare check failed: 107 cells over 30 um
     placed cells                                   cells)      from a group (port buffers and their hold
                                                                buffers at the south-east pins, up to 49.3
                                                                um), 88 from a spare flop
T2   The block's signal pins covered too  c30d9303  54          Failed: 57 hold buffers at bank 5's SRAM
                                                                inputs up to 45.1 um from a group, 17 cells
                                                                over 30 um from a spare flop
T3   The macros' connected pins covered   77e9db2d  61 (748     Passed at 27.5 and 28.7 um, but groups sited
     too                                            cells)      on macro pins were torn apart by the
                                                                legalizer (g50 and g56 38 um, design review
                                                                S1); the spread rule added to the check
                                                                fails g32, g47, g50 and g56
T4   Each group in the nearest free span  none      61          Stopped: no free span of 6 um within 26 um
     of the legalized rows                                      of g56, since the legalizer leaves only
                                                                narrow gaps
T5   Each group in the nearest span free  none      61          Groups within 3.5 um of their centres, but
     of taps and macros, fixed before                           at placement a cell 31.5 um from a spare
     legalizing                                                 flop: the group's width and move take 3 to
                                                                4 um of the margin
T6   T5 with the flop in the middle and   b6b65f5f  76 (931     Passed: 855 spares (1.48%), farthest cell
     a reach of 24 um                               cells)      25.9 um from a group and 25.5 um from a
                                                                spare flop, no group over 3.1 um
===  ===================================  ========  ==========  =============================================

T6 is the release layout. Its stages' figures against T1 and T3:

=====================================  ==========  ==========  ==========
Figure (flow's logs and DEF)           T1          T3          T6
=====================================  ==========  ==========  ==========
Setup at SS, func (ps)                 +38.0       +39.8       +40.9
Hold at FF, func (ps)                  +12.2       +12.7       +12.5
Shift hold at FF before its stage      +5.6        +3.8        +12.5
Cells added by the shift hold stage    160         166         99
Router violations                      0           0           0
=====================================  ==========  ==========  ==========

T1 was timed by sign-off without the shift hold stage (``--only
parasitics,slack,power,placement,goals,structure``): every slack item
passed, with +10.7 ps of hold in shift at FF and +12.1 ps in functional
mode at FF, 9,283.4 um2 of cells and 23.94 mW of standard-cell power.
On T6 the router's timer found no end under the stage's 10 ps, and the 99
cells are its own padding of ends that meet hold narrowly (125 ends).

3 Clock leaves
==============

T6's 1,214 clock-tree leaves (buffers that drive registers alone) are 841
BUFx2_R, 187 BUFx3_L, 128 BUFx4f_L, 36 BUFx2_L, 10 BUFx6f_L and 12 other
buffers, with no delay cell; release 1.3 (DEF e6068e6b) had 547
HB1xp67_L and 28 HB2xp67_L among 1,241 leaves. The 1,737 hold buffers are
1,470 HB1xp67, 112 HB3xp67, 88 HB2xp67, 13 HB4xp67 and 54 buffers.

4 What was not run
==================

T2 to T5 were not timed by sign-off. On T6, ``signoff run --only
equiv,rtl,structure,frozen,lvs`` passed every item before the whole
sign-off of r23.
