=====================================================
r20: Hold repair with delay cells on feu_lp (H6)
=====================================================

r19's layout of feu_lp (DEF 6234eccf) missed the plan's target of 2,300
hold buffers by 17 after five trials of margins, bins and chain ends
(r19, section 3). This run looked at the cells that the hold repair
inserted instead, changed them, and signed the result off.

1 Cause
=======

In DEF 6234eccf the 2,317 hold buffers were 1,596 BUFx2 and 721 BUFx4,
all RVT, and 733 of them drove another hold buffer: ends that needed more
than one cell's delay got a chain of buffers. In the kit's FF Liberty, at
10 ps input slew and 1.44 fF, a BUFx2 gives about 14 ps for 0.073 um2,
while its RVT delay cells give about 18 (HB1xp67, 0.058 um2), 25 (HB2xp67,
0.073 um2), 33 (HB3xp67) and 42 ps (HB4xp67, 0.102 um2). The flow's list of
cells not to use keeps every xp67 cell out, so the hold repair could only
pad with buffers. The layout logs showed where the buffers came from: the
hold repairs of the tree stage, the global route and the routed ECO
inserted 1,066, 587 and 670.

2 Change
========

``hold_cells`` (``flow/route_settings.tcl``, empty by default) names cells
that only the hold repair may insert: each of the three hold repairs lifts
them from the list of cells not to use for its own call and puts them back
after it. feu_lp sets it to the four RVT delay cells
(``flow/feu_lp/route_settings.tcl``, plan section 14.6). The placement and
every other setting are r19's, so the layout was rebuilt from the tree
stage on. feu_lp's clock leaves have used HB1xp67 and HB2xp67 since r19.

3 Result
========

``make lp-finish`` rebuilt feu_lp from the tree stage in 3 minutes, and
``make -j3 all`` then rebuilt the three released layouts from their tree
stages (their stage scripts changed) byte for byte (4d245547, 322b8e0e,
a9c0ef9e), and feu_lp to DEF e6068e6b, with its routed netlist equivalent
to the patched RTL. The router left 0 violations.

==================================  ==================  ==================
Figure (flow's logs and DEF)        r19 (6234eccf)      r20 (e6068e6b)
==================================  ==================  ==================
Hold cells inserted: tree, global   1,066, 587, 670     700, 624, 590
route, routed ECO
Hold buffers in the final DEF       2,317               1,914
Cells                               1,596 BUFx2,        1,641 HB1xp67,
                                    721 BUFx4           109 HB2xp67,
                                                        63 HB3xp67,
                                                        91 HB4xp67,
                                                        10 BUFx2 and BUFx4
Hold buffers driving another        733                 320
==================================  ==================  ==================

``make signoff CONFIGS=feu_lp SIGNOFF_ARGS=--record`` on the files of
commit efd05c4 then ran every step of feu_lp on that build; commit d87204b
holds the figures that it recorded. The whole sign-off ended in ``SIGNOFF PASS feu_lp: 29
passed`` after 29.6 minutes (peak 18.3 GB), with the frozen check holding
ports, pins, pin order and outline against release 1.0's routed DEF and
both recovery goals met, and wrote its 16 figures to
``runs/signoff.csv``:

::

    PASS  frozen       4 of 4 items passed, 198 s
    PASS  slack        36 of 36 items passed, 564 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  clocks       13 of 13 items passed, 1399 s
    PASS  drc          3 of 3 items passed, 1758 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... cell_area_um2=9258.9 ... power_mw=132.81 ... setup_slack_ns=0.048706 hold_slack_ns=0.012445 ... logic_power_mw=23.683
    SIGNOFF PASS feu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, the unit figures with the hold-buffer target among
them:

::

    scan_shift: PASS 8 chains shifted, each compared over its length plus 256 bits
    slvt_share: PASS 2.2% SLVT (1246 of 57253 standard cells, limit 28%)
    clock_report: PASS axi_clk SS insertion 259.5 ps, skew 5.5 and -7.5 ps; clk SS insertion 268.0 ps, skew 36.7 and -35.9 ps (bounds 300 and 40 ps)
    bus_plan: PASS 16 buses, routed, 183 repeaters, 336 hold buffers, worst slack 251.3 ps
    unit_figures: PASS 57253 placed standard cells ..., 349 hold buffers on SRAM inputs (limit 7300), 1914 in all (target 2300)
    groute_overflow: PASS 0 tracks over capacity after repair, 0 after the first route, limit 0

The latency, four-state and floorplan checks and the equivalence check of
the routed netlist passed too.

4 Breakdown against r19 and release 1.1
=======================================

``make power-breakdown`` on this run (the run's TT parasitics) gives the
groups below; the sum less the SRAM macros equals sign-off's
``power_mw - macro_power_mw`` (23.683 mW).

==========================  ======  =======  ========  ======  =======  ========
Group                       r19     r19      r19       r20     r20      r20
                            cells   mW       um2       cells   mW       um2
==========================  ======  =======  ========  ======  =======  ========
Registers                   13,076  12.264   4,767.9   13,076  12.263   4,767.9
Clock-tree buffers          1,428   6.869    141.1     1,428   6.867    141.0
Clock gates                 929     0.752    243.8     929     0.752    243.8
Other logic                 32,272  2.102    3,308.9   32,327  2.104    3,309.8
Logic remapped by repair    2,785   0.269    298.1     2,712   0.254    288.9
Repair buffers              3,821   1.147    303.0     3,734   1.123    288.7
Hold buffers                2,317   0.293    189.9     1,914   0.140    119.2
Port buffers                593     0.196    44.7      593     0.181    41.4
Scan buffers                540     0.000    58.1      540     0.000    58.1
Standard cells                      23.892   9,355.6           23.683   9,258.9
==========================  ======  =======  ========  ======  =======  ========

The hold cells saved 0.15 mW and 70.7 um2, and the other groups 0.06 mW
and 26.0 um2 more, most of it in repair buffers and logic remapped by
repair. Leakage at TT is 0.028 mW (RVT 0.007, LVT
0.005, SLVT 0.016 mW), against 0.025 mW in r19: the SLVT share rose from
1.7 to 2.2% and the LVT share from 6.5 to 7.6%. Which repair made the
swaps was not traced. Against release 1.1 (r12: 26.85 mW,
9,759.4 um2) the logic power is 11.8% lower and the cell area 5.1%.

==================================  ===================  ===================
Figure                              r19 (6234eccf)       r20 (e6068e6b)
==================================  ===================  ===================
Hold buffers by load: functional,   1,589, 453, 267, 8   1,071, 489, 349, 5
scan input, SRAM input, both
Setup WNS and TNS at SS, func       +38.0 ps, 0          +48.7 ps, 0
Hold at SS and FF, func             +30.7 and +11.8 ps   +30.7 and +12.4 ps
Scan shift, setup SS and hold FF    +4.41 ns, +11.8 ps   +4.41 ns, +12.4 ps
Insertion and skew, clk at SS       268.4 ps, 37.5 ps    268.0 ps, 36.7 ps
Static IR drop                      2.08%                2.08%
==================================  ===================  ===================

The worst hold end at FF, in both modes, is a bank queue's scan link
(``g_bank[7].u_bank_queue.head_q[2]`` to ``head_q[1]/SI``, +12.4 ps).
