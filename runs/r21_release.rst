=======================
r21: Release 1.3 runs
=======================

Release 1.3 is commit d87204b. A clean clone of it with an empty build
folder ran ``make -j3 signoff`` (without ``--record``, since every
configuration's record was already in ``runs/signoff.csv``, feu_lp's from
r20, so that the record check compares each run with it). The layouts of
the four configurations rebuilt from the committed files, byte for byte
for the three released ones and equal to r20's for feu_lp::

    4d245547bad491b4  build/route/final.def           (release 1.0, as r10)
    322b8e0ea2137827  build/eco/route/final.def       (release 1.1, as r12)
    a9c0ef9ef25baf31  build/feu_1100/route/final.def  (release 1.2, as r16)
    e6068e6b5a96b94c  build/feu_lp/route/final.def    (release 1.3, as r20)

The four whole sign-offs then ran in two memory slots, the grade's and
feu_lp's first, and the three views runs (releases 1.1, 1.2 and 1.3) after
them; the ``--release`` run below took one of the two slots in between.
The whole ``make -j3 signoff`` took 1 hour 51 minutes (6,632 s): sign-offs
of 29.8 to 36.6 minutes each (peaks 17.9 to 20.3 GB) and views runs of
11.8 to 14.7 minutes (4.1 to 4.2 GB). Its summary is below, with each step's line shortened.

::

    all                    PASS     exit status 0
    scan_shift             PASS     PASS 8 chains shifted, each compared over its length plus 25 ...
    xprop                  PASS     PASS 1200 samples known from edge 2 (core) and 6 (bus) to ed ...
    latency                PASS     BENCH PASS
    slvt                   PASS     PASS 4.2% SLVT (2585 of 61343 standard cells, limit 28%)
    clock_report           PASS     PASS axi_clk SS insertion 277.6 ps, skew 6.7 and -5.9 ps; cl ...
    bus_plan               PASS     PASS 16 buses, routed, 194 repeaters, 387 hold buffers, wors ...
    layout_floorplan       PASS     PASS 116 items in build/route/final.def
    unit_figures           PASS     PASS 61343 placed standard cells in 12 units and 8 groups, c ...
    groute_overflow        PASS     PASS 0 tracks over capacity after repair, 0 after the first ...
    signoff                PASS     SIGNOFF PASS feu: 28 passed; not applicable: lock, frozen, a ...
    eco                    PASS     exit status 0
    eco_scan_shift         PASS     PASS 8 chains shifted, each compared over its length plus 25 ...
    eco_xprop              PASS     PASS 1200 samples known from edge 2 (core) and 6 (bus) to ed ...
    eco_latency            PASS     BENCH PASS
    eco_slvt               PASS     PASS 4.2% SLVT (2586 of 61363 standard cells, limit 28%)
    eco_clock_report       PASS     PASS axi_clk SS insertion 277.6 ps, skew 6.7 and -6.0 ps; cl ...
    eco_bus_plan           PASS     PASS 16 buses, routed, 194 repeaters, 387 hold buffers, wors ...
    eco_layout_floorplan   PASS     PASS 116 items in build/eco/route/final.def
    eco_unit_figures       PASS     PASS 61363 placed standard cells in 12 units and 9 groups, c ...
    eco_groute_overflow    PASS     PASS 0 tracks over capacity after the incremental route, lim ...
    eco_mutants            PASS     PASS 11 of 11 mutants caught, unmutated copy passes
    eco_signoff            PASS     SIGNOFF PASS feu_eco: 29 passed; not applicable: lock, anten ...
    eco_views              PASS     PASS
    grade_scan_shift       PASS     PASS 8 chains shifted, each compared over its length plus 25 ...
    grade_xprop            PASS     PASS 1200 samples known from edge 2 (core) and 6 (bus) to ed ...
    grade_latency          PASS     BENCH PASS
    grade_slvt             PASS     PASS 5.3% SLVT (3234 of 61511 standard cells, limit 28%)
    grade_clock_report     LISTED   FAIL clk SS hold skew -40.4 ps over 40 ps; pending: hold ske ...
    grade_bus_plan         PASS     PASS 16 buses, routed, 205 repeaters, 572 hold buffers, wors ...
    grade_layout_floorplan PASS     PASS 116 items in build/feu_1100/route/final.def
    grade_unit_figures     PASS     PASS 61511 placed standard cells in 12 units and 8 groups, c ...
    grade_groute_overflow  PASS     PASS 0 tracks over capacity after repair, 0 after the first ...
    grade_signoff          PASS     SIGNOFF PASS feu_1100: 29 passed; not applicable: lock, ante ...
    grade_views            PASS     PASS 603 pins of build/views-1.2/feu.lef equal those of buil ...
    lp_scan_shift          PASS     PASS 8 chains shifted, each compared over its length plus 25 ...
    lp_xprop               PASS     PASS 1200 samples known from edge 2 (core) and 6 (bus) to ed ...
    lp_latency             PASS     BENCH PASS
    lp_slvt                PASS     PASS 2.2% SLVT (1246 of 57253 standard cells, limit 28%)
    lp_clock_report        PASS     PASS axi_clk SS insertion 259.5 ps, skew 5.5 and -7.5 ps; cl ...
    lp_bus_plan            PASS     PASS 16 buses, routed, 183 repeaters, 336 hold buffers, wors ...
    lp_layout_floorplan    PASS     PASS 116 items in build/feu_lp/route/final.def
    lp_unit_figures        PASS     PASS 57253 placed standard cells in 12 units and 8 groups, c ...
    lp_groute_overflow     PASS     PASS 0 tracks over capacity after repair, 0 after the first ...
    lp_equiv               PASS     exit status 0
    lp_signoff             PASS     SIGNOFF PASS feu_lp: 29 passed; not applicable: lock, antenn ...
    lp_views               PASS     PASS 603 pins of build/views-1.3/feu.lef equal those of buil ...
    make signoff: PASS every step passed or is listed in signoff/pending

feu_lp's whole sign-off in this run ended in ``SIGNOFF PASS feu_lp: 29
passed`` after 36.6 minutes (peak 20.3 GB), with the same figures as r20
(``logic_power_mw=23.683``, ``cell_area_um2=9258.9``,
``setup_slack_ns=0.048706``, ``hold_slack_ns=0.012445``) and the record
compared with r20's row (18 of 18 items). The lock was not applicable
there, since that clone did not stand beside the locked files. The excerpt
of its report is in ``excerpts/r21_signoff.txt``. Every own check of
feu_lp passed, the unit figures with 1,914 hold buffers against the plan's
target of 2,300. The grade's clock report stays listed as in r16.

The views of release 1.3 that this run wrote (13.1 minutes, 4.1 GB) hold
the abstract's 603 pins equal to release 1.0's, and their port-slack and
bus-plan tables are the committed ``doc/port_slack_lp.rst`` and
``doc/bus_plan_lp.rst`` (integration notes, section 13.1).

A second clean clone of commit d87204b, standing beside the locked files,
rebuilt the four layouts with ``make -j3 all`` (the same four DEFs as
above, in 5 minutes 2 seconds) and ran ``signoff run
signoff/feu_lp.toml --release -j 4`` in one of the first clone's memory
slots. It ended in ``SIGNOFF PASS feu_lp: 30 passed`` after 30.8 minutes
(peak 18.4 GB), with the lock compared (3 of 3 items), the frozen check
holding ports, pins, pin order and outline to release 1.0's rebuilt DEF,
the two recovery goals met (11 of 11 goal items) and the record compared
with r20's row (18 of 18 items). The excerpt of its report is in
``excerpts/r21_release_signoff.txt``.

``make ci`` (``.ci/run``) passed on a third clean clone, of commit
fd4870b (release 1.3's commit with the record r20 and the redrawn
picture after it), alone on the machine with an empty HOME, in 14 minutes
39 seconds, with the installation of pytest, which the machine did not
have.

1 Figures
=========

Release 1.3's figures are those of r20, which this run gave again on the
same DEF. Against release 1.1 (r12):

=================================  ====================  ====================
Figure                             Release 1.1 (r12)     Release 1.3 (r21)
=================================  ====================  ====================
Logic power (goal 24.2 mW)         26.85 mW              23.68 mW
Cell area (goal 9,370 um2)         9,759.4 um2           9,258.9 um2
Power at the workload              136.0 mW              132.8 mW
Hold buffers (plan: 2,300)         4,596                 1,914
Setup WNS and TNS at SS, func      +47.7 ps, 0           +48.7 ps, 0
Hold at SS and FF, func            +35.3 and +13.4 ps    +30.7 and +12.4 ps
Scan shift, setup SS and hold FF   +4.38 ns, +13.3 ps    +4.41 ns, +12.4 ps
Insertion and skew, clk at SS      275 ps, 33.9 ps       268.0 ps, 36.7 ps
SLVT share                         4.2%                  2.2%
Static IR drop                     2.08%                 2.08%
=================================  ====================  ====================

2 Open
======

The grade's hold skew stays 0.4 ps over its bound (``grade_clock_report``
in ``signoff/pending``).
