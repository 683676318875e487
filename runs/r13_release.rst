=======================
r13: Release 1.1 runs
=======================

Release 1.1 is commit cc89a7d. Two clean clones of it were made beside
each other, each with an empty build folder, and run on the same machine.

In the first, ``make signoff SIGNOFF_JOBS=4`` rebuilt release 1.0 and the
ECO from the committed files and ran the steps of both releases. The
whole sign-off of the ECO was killed by the kernel 430 s in, out of memory:
the two sign-offs of this clone, the release run of the second clone and a
views run of the working tree were in memory together on the 47 GB
machine. Every other step of that run passed, release 1.0's sign-off
included, apart from the views of release 1.1, which were stopped by hand
because they read the killed run's folder. ``make -j3 signoff SIGNOFF_JOBS=4`` was then run again in the
same clone, whose build was complete, with the second clone's run already
ended, and printed the summary below.

::

    all                    PASS     exit status 0
    scan_shift             PASS     scan_shift: PASS 8 chains shifted
    xprop                  PASS     xprop: PASS 1200 samples known
    latency                PASS     BENCH PASS
    slvt                   PASS     slvt_share: PASS 4.2% SLVT
    clock_report           PASS     clk SS insertion 275.3 ps, skew 33.9 and -35.1 ps
    bus_plan               PASS     16 buses, 194 repeaters, 387 hold buffers
    layout_floorplan       PASS     check_floorplan: PASS 116 items
    unit_figures           PASS     channel C densest at 41.0% (limit 55%)
    groute_overflow        PASS     0 tracks after repair, 0 after the first route
    signoff                PASS     SIGNOFF PASS feu: 29 passed
    eco                    PASS     exit status 0
    eco_scan_shift         PASS     scan_shift: PASS 8 chains shifted
    eco_xprop              PASS     xprop: PASS 1200 samples known
    eco_latency            PASS     BENCH PASS
    eco_slvt               PASS     slvt_share: PASS 4.2% SLVT
    eco_clock_report       PASS     clk SS insertion 275.3 ps, skew 33.9 and -35.1 ps
    eco_bus_plan           PASS     16 buses, 194 repeaters, 387 hold buffers
    eco_layout_floorplan   PASS     check_floorplan: PASS 116 items
    eco_unit_figures       PASS     channel C densest at 41.0% (limit 55%)
    eco_groute_overflow    PASS     0 tracks over capacity after the incremental route
    eco_mutants            PASS     eco_mutants: PASS 11 of 11 mutants caught
    eco_signoff            PASS     SIGNOFF PASS feu_eco: 30 passed
    eco_views              PASS     check_views: PASS
    make signoff: PASS every step passed or is listed in signoff/pending

The second run took 80 minutes, the two whole sign-offs side by side about
55 minutes of it and the views of release 1.1 about 20. The sign-off of
release 1.0 judged the rebuilt layout of r10 (``SIGNOFF PASS feu: 29
passed``) and that of the ECO compared its figures with the record of r12
(``SIGNOFF PASS feu_eco: 30 passed``).

In the second, ``make all`` rebuilt release 1.0 and the ECO, and
``signoff run signoff/feu_eco.toml --release -j 4`` judged the ECO against
the release bars. It ended in ``SIGNOFF PASS feu_eco: 30 passed``, with the lock, the
frozen check against release 1.0's rebuilt DEF, the goals and the record
compared (the record against the figures of r12), 64 minutes after the
clone was made. The excerpt of its report is in
``excerpts/r13_release_signoff.txt``.

Every rebuild gave release 1.0's final DEF of r10 byte for byte (sha256
4d245547) and the ECO's final DEF of r12 (sha256 322b8e0e), so the
figures of release 1.1 are those of r12.

The main figures are below.

=======================================  ==========================  ==========================
Figure                                   Release 1.0 (feu)           Release 1.1 (feu_eco)
=======================================  ==========================  ==========================
Setup, func SS and shift SS              +63.2 ps, +4.38 ns          +47.7 ps, +4.38 ns
Hold, worst of func and shift            +12.8 ps (shift FF)         +13.3 ps (shift FF)
Placed cells, cell area                  61,343, 9,757 um2           61,363, 9,759 um2
Wire length                              533,777 um                  534,058 um
Power                                    136.0 mW                    136.0 mW
Frozen check against release 1.0         n/a                         20 cells added, 51 nets
=======================================  ==========================  ==========================

Every figure equals that of r10 and r12 in every digit that the reports
give.

``make ci`` passed on a third clean clone of the release commit, with an
empty HOME, in 719 s (12 minutes), while the first clone's runs went on.
