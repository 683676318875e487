=======================
r16: Release 1.2 runs
=======================

Release 1.2 is commit e360c29. A clean clone of it with an empty build
folder ran ``make -j3 signoff SIGNOFF_ARGS=--record`` on the otherwise
idle machine, apart from ``make ci`` in a third clone during the first
half hour. The layouts rebuilt from the committed files, byte for byte
for both releases of the 1.0 GHz grade::

    4d245547bad491b4  build/route/final.def      (release 1.0, as r10)
    322b8e0ea2137827  build/eco/route/final.def  (release 1.1, as r12)
    a9c0ef9ef25baf31  build/feu_1100/route/final.def  (release 1.2)

The rebuild of all three under ``-j3`` took about 6 minutes. The three
whole sign-offs then ran in two memory slots: the grade's and release
1.0's side by side, and release 1.1's when a slot came free. The whole run
took 3 hours (2 h 59 min), most of it the three sign-offs of 70 to 75
minutes each and the two views runs of about 36 minutes. Its summary is
below, with each step's line shortened.

::

    all                    PASS     exit status 0
    scan_shift             PASS     PASS 8 chains shifted, each compared over its length plus 2 ...
    xprop                  PASS     PASS 1200 samples known from edge 2 (core) and 6 (bus) to e ...
    latency                PASS     BENCH PASS
    slvt                   PASS     PASS 4.2% SLVT (2585 of 61343 standard cells, limit 28%)
    clock_report           PASS     PASS axi_clk SS insertion 277.6 ps, skew 6.7 and -5.9 ps; c ...
    bus_plan               PASS     PASS 16 buses, routed, 194 repeaters, 387 hold buffers, wor ...
    layout_floorplan       PASS     PASS 116 items in build/route/final.def
    unit_figures           PASS     PASS 61343 placed standard cells in 12 units and 8 groups, ...
    groute_overflow        PASS     PASS 0 tracks over capacity after repair, 0 after the first ...
    signoff                PASS     SIGNOFF PASS feu: 28 passed; not applicable: frozen, antenn ...
    eco                    PASS     exit status 0
    eco_scan_shift         PASS     PASS 8 chains shifted, each compared over its length plus 2 ...
    eco_xprop              PASS     PASS 1200 samples known from edge 2 (core) and 6 (bus) to e ...
    eco_latency            PASS     BENCH PASS
    eco_slvt               PASS     PASS 4.2% SLVT (2586 of 61363 standard cells, limit 28%)
    eco_clock_report       PASS     PASS axi_clk SS insertion 277.6 ps, skew 6.7 and -6.0 ps; c ...
    eco_bus_plan           PASS     PASS 16 buses, routed, 194 repeaters, 387 hold buffers, wor ...
    eco_layout_floorplan   PASS     PASS 116 items in build/eco/route/final.def
    eco_unit_figures       PASS     PASS 61363 placed standard cells in 12 units and 9 groups, ...
    eco_groute_overflow    PASS     PASS 0 tracks over capacity after the incremental route, li ...
    eco_mutants            PASS     PASS 11 of 11 mutants caught, unmutated copy passes
    eco_signoff            PASS     SIGNOFF PASS feu_eco: 29 passed; not applicable: antenna, r ...
    eco_views              PASS     PASS
    grade_scan_shift       PASS     PASS 8 chains shifted, each compared over its length plus 2 ...
    grade_xprop            PASS     PASS 1200 samples known from edge 2 (core) and 6 (bus) to e ...
    grade_latency          PASS     BENCH PASS
    grade_slvt             PASS     PASS 5.3% SLVT (3234 of 61511 standard cells, limit 28%)
    grade_clock_report     LISTED   FAIL clk SS hold skew -40.4 ps over 40 ps; pending: hold sk ...
    grade_bus_plan         PASS     PASS 16 buses, routed, 205 repeaters, 572 hold buffers, wor ...
    grade_layout_floorplan PASS     PASS 116 items in build/feu_1100/route/final.def
    grade_unit_figures     PASS     PASS 61511 placed standard cells in 12 units and 8 groups, ...
    grade_groute_overflow  PASS     PASS 0 tracks over capacity after repair, 0 after the first ...
    grade_signoff          PASS     SIGNOFF PASS feu_1100: 29 passed; not applicable: antenna, ...
    grade_views            PASS     PASS 603 pins of build/views-1.2/feu.lef equal those of bui ...
    make signoff: PASS every step passed or is listed in signoff/pending

The grade's whole sign-off ended in ``SIGNOFF PASS feu_1100: 29 passed``
after 73 minutes, with the frozen check holding ports, pins, pin order and
outline to release 1.0's rebuilt DEF, and wrote the grade's row of
``runs/signoff.csv`` (committed in 6e6a03b). Its processes peaked at
19.6 GB together, release 1.0's at 17.8 GB. The excerpt of its report is
in ``excerpts/r16_signoff.txt`` and its worst paths in
``excerpts/r16_worst_paths.txt``.

A second clean clone, of commit 6e6a03b, rebuilt release 1.0 and the grade
(the same DEFs as above) and ran ``signoff run signoff/feu_1100.toml
--release -j 4`` beside the first clone's last sign-off. It ended in ``SIGNOFF PASS feu_1100: 30 passed``, with the lock, the frozen
check against release 1.0's rebuilt DEF, the goals and the record compared
(the record against the figures of the first clone's run), 77 minutes
after it started. The excerpt of its report is in
``excerpts/r16_release_signoff.txt``.

``make ci`` passed in a third clean clone, of commit 832a2fc, with an empty
HOME, in 28 minutes, beside the two whole sign-offs of the first clone.

1. Figures
==========

The grade's figures are listed below against release 1.1's, from the
sign-off reports of r12 and this run and from the own checks on each
layout.

==============================  ==================  ==================
Figure                          Release 1.1 (r12)   Release 1.2 (r16)
==============================  ==================  ==================
Core clock, bus clock           1,000 ps, 2,000 ps  909 ps, 1,818 ps
Setup WNS and TNS, SS           +47.7 ps, 0         +43.7 ps, 0
Hold, SS and FF                 +35.3 ps, +13.4 ps  +35.4 ps, +13.8 ps
Shift, setup SS and hold FF     +4.38 ns, +13.3 ps  +4.39 ns, +8.7 ps
Cells, synthesis and placed     48,657, 61,363      50,366, 61,511
SLVT share                      4.2%                5.3%
Hold buffers                    4,596               4,493
clk insertion and skew, SS      275 ps, 33.9 ps     267 ps, -40.4 ps
Densest bank channel            41.0%               41.0% (limit 50%)
Power at the workload           136.0 mW            149.5 mW
Power of the SRAMs              109 mW              119.8 mW
Static IR drop                  2.08%               2.28%
==============================  ==================  ==================

The worst setup path of the grade at SS is an input path, from
``ri_data[29]`` into the remote ingress (+43.7 ps), whose capture clock
comes 53.4 ps before the mean arrival that the port budget counts from.
The decoder's paths, the tightest at 1.0 GHz, follow from +48.8 ps. Every
port keeps more than the 30 ps that plan section 13.4 asks for the tile's
clock derates. Power rose by 10% with the clock, and the static drop with
it, within the limit of 3%.

2. Open
=======

The grade's clock report fails on a hold skew of -40.4 ps against 40 ps,
as in r15, and is listed in ``signoff/pending``. ``make ci`` ran over its
aim of about 20 minutes in a run beside two sign-offs.
