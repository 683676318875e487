================================================
r19: Layout and sign-off of feu_lp (release 1.3)
================================================

The power-recovered layout was built by make from committed files, judged
by its own checks and by two whole sign-offs, and corrected in between. The
trials that chose its settings are in r18, and plan section 14 gives the
method.

1 First build
=============

``make -j3 all`` at commit ce3f31d rebuilt releases 1.0, 1.1 and 1.2 with
the new stage steps switched off, and their final DEFs came out byte for
byte (4d245547, 322b8e0e, a9c0ef9e). feu_lp's final DEF (53bf3577) equalled
trial G12's, and its routed netlist passed the equivalence check against
the patched RTL. Eight own checks passed on it. The global-route overflow
check failed with one M6 gcell edge a track over its adjusted capacity at
(137.4, 163.6) um after the first route and after its repair ("1 gcell
edges exceed the adjusted capacity by 1 tracks; all have free tracks").
Neither more congestion iterations nor a smaller M6 reserve moved it (the
edge lies under the power straps), and a placement density of 50% removed
it but left 55.9 ps of skew and 2,551 hold buffers.

The chains had crossed their band twice in each arrival bin. With one
crossing a bin, east and west in turn (commit 76c691a), the global route
kept no edge over capacity, the skew read 37.7 and -35.7 ps and the hold
buffers came to 2,283 (DEF 9f69f35b).

2 First whole sign-off
======================

``signoff run signoff/feu_lp.toml --record`` on DEF 9f69f35b ended in
SIGNOFF FAIL with 28 checks passed and one failed:

::

    FAIL  clocks       11 of 13 items passed, 1254 s
            fail slew/func/TT: 66.691 ps (at most 60), u_seg_ingress.windows[9]$_DFFE_PP_/CLK; 39 of 13076 pins over

Its figures met both recovery goals (``logic_power_mw=23.874``,
``cell_area_um2=9316``). The 39 pins hang on leaves that were sized on
placement estimates to the slow HB1xp67 and HB2xp67 cells, and the ECO's
leaf balance could step a leaf slower after routing. The review of plan
section 14 found the same (design review, row L1), together with chain
ends up to 151 um from the west edge (L6). Its record was not kept.

3 Corrections
=============

The ECO's leaf balance now grows any leaf whose registers see an edge over
80 ps at SS on the extracted wires and never makes it slower again, and each
chain is opened and closed by its two westernmost clock nets (commit
d0b2712). The trials below were run on the same placement, and H1 became
the release settings.

========  =============================================  =========  ========  ========  ========
Trial     Change                                         Hold bufs  Skew SS   Overflow  Decision
========  =============================================  =========  ========  ========  ========
H1        slew guard, chain ends at the west edge        2,322      37.5      0         oscillated
H3        H1, a grown leaf is not made slower again      2,317      37.5      0         chosen
H2        H1 with 15 ps of hold margin before routing    2,365      37.8      0         rejected
H4        H3 with 2 ps arrival bins                      2,326      37.0      0         rejected
H5        H3 with 8 ps of hold margin before routing     2,321      36.4      0         rejected
========  =============================================  =========  ========  ========  ========

H1's leaf balance resized some 50 leaves back and forth in every round, and
H3 settled in three rounds. No trial met the hold-buffer target of 2,300,
which G12 had met with 2,283 before the slew guard and the chain ends.

4 Release build and sign-off
============================

``make lp lp-equiv`` rebuilt feu_lp at commit d0b2712 to DEF 6234eccf,
equal to trial H3, and the equivalence check passed. ``make lp-checks``
passed all nine own checks:

::

    scan_shift: PASS 8 chains shifted, each compared over its length plus 256 bits
    slvt_share: PASS 1.7% SLVT (955 of 57761 standard cells, limit 28%)
    clock_report: PASS ... clk SS insertion 268.4 ps, skew 37.5 and -36.4 ps (bounds 300 and 40 ps)
    unit_figures: PASS 57761 placed standard cells ..., channel A densest at 42.0% (limit 55%)
    groute_overflow: PASS 0 tracks over capacity after repair, 0 after the first route, limit 0

``signoff run signoff/feu_lp.toml --record`` on that build (DEF 6234eccf)
ended in ``SIGNOFF PASS feu_lp: 29 passed``, with antenna, rebuilt, levels,
faults and record not applicable, the frozen check holding ports, pins,
pin order and outline against release 1.0's routed DEF, and both recovery
goals met:

::

    PASS  frozen       4 of 4 items passed, 230 s
    PASS  clocks       13 of 13 items passed, 1460 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... cell_area_um2=9355.6 ... power_mw=133.02 ... setup_slack_ns=0.038014 hold_slack_ns=0.011836 ... logic_power_mw=23.892
    SIGNOFF PASS feu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote its 16 figures to ``runs/signoff.csv``.

5 Breakdown against release 1.1
===============================

``scripts/power_groups.py`` on the run's instance power gives the groups
below (mW and um2), against release 1.1's of r17. The sum less the SRAM
macros equals sign-off's ``power_mw - macro_power_mw`` in both.

==========================  ======  =======  ========  ======  =======  ========
Group                       1.1     1.1      1.1       1.3     1.3      1.3
                            cells   mW       um2       cells   mW       um2
==========================  ======  =======  ========  ======  =======  ========
Registers                   13,076  12.343   4,768.2   13,076  12.264   4,767.9
Clock-tree buffers          1,349   9.352    344.6     1,428   6.869    141.1
Clock gates                 929     1.040    243.8     929     0.752    243.8
Other logic                 34,082  2.192    3,399.6   32,272  2.102    3,308.9
Logic remapped by repair    2,374   0.231    256.8     2,785   0.269    298.1
Repair buffers              3,830   1.169    275.9     3,821   1.147    303.0
Hold buffers                4,596   0.328    368.7     2,317   0.293    189.9
Port buffers                588     0.195    44.0      593     0.196    44.7
Scan buffers                539     0.000    57.8      540     0.000    58.1
Standard cells                      26.850   9,759.4           23.892   9,355.6
==========================  ======  =======  ========  ======  =======  ========

``make power-breakdown`` split the registers' internal power into 11.10 mW
on the clock pins and 0.76 mW on the other pins (release 1.1: 11.20 and
0.77 mW), with the run's TT parasitics. The clock tree gave 2.48 mW and
203.5 um2, the gates' lighter load 0.29 mW,
the hold buffers 178.8 um2. Leakage at TT fell from 0.050 to 0.025 mW
(RVT 0.008, LVT 0.004, SLVT 0.013 mW). The logic power is 11.0% below
release 1.1 and the cell area 4.1%.

The other figures are compared below.

=================================  ====================  ====================
Figure                             Release 1.1 (r12)     Release 1.3 (r19)
=================================  ====================  ====================
Logic power                        26.85 mW              23.89 mW
Cell area                          9,759.4 um2           9,355.6 um2
Hold buffers                       4,596                 2,317
Hold buffers on scan inputs        2,530                 453
Clock-tree buffers, clk            1,349, 344.6 um2      1,428, 141.1 um2
Insertion, clk at SS               275 ps                268.4 ps
Skew between flops, clk at SS      33.9 and -35.1 ps     37.5 and -36.4 ps
Setup WNS and TNS at SS, func      +47.7 ps, 0           +38.0 ps, 0
Hold at SS and FF, func            +35.3 and +13.4 ps    +30.7 and +11.8 ps
Scan shift, setup SS               +4.38 ns              +4.41 ns
Scan shift, hold FF                +13.3 ps              +11.8 ps
SLVT and LVT share of cells        4.2% and 8.2%         1.7% and 6.5%
Static IR drop                     2.08%                 2.08%
=================================  ====================  ====================

A clean clone of commit 8514286 rebuilt feu_lp with ``make lp`` to the same
final DEF (6234eccf).

6 Not done
==========

The clean-clone ``make -j3 signoff`` of the four configurations and the
``--release`` run of feu_lp were not run on this layout.
The hold-buffer target of 2,300 is missed by 17 here; r20 meets it with
the hold repair's delay cells. The register clock-pin
split of release 1.3 used a copy of the run's TT SPEF, identical to the one
that the finished run kept. Release 1.1's split (r17's run keeps no TT
file) used the flow's own extraction of its final layout. The views (``make views-1.3``) were
started on this run and stopped unfinished, after the stand-alone
constraints of func mode at three corners and shift mode at SS. A later
``make views-1.3`` on the same run folder finished them in 19.7 minutes
(peak 1.3 GB): ``check_views: PASS``, and ``compare_pins: PASS 603 pins of
build/views-1.3/feu.lef equal those of build/route/final.def``. Its port
slack and bus plan are in the integration notes, section 13.1.
