=======================
r11: Release 1.0 runs
=======================

Release 1.0 is commit 1349558. Two clean clones of it were made, each with
an empty build folder, and run side by side on the same machine.

In the first, ``make -j3 signoff SIGNOFF_JOBS=6`` rebuilt every result
from the committed files, ran the ten own checks, the whole sign-off and
the hand-off views, and printed the summary below, 1 h 36 min after the
clone was made. The whole sign-off took about an hour of it and the
views about 25.

::

    all                PASS     exit status 0
    scan_shift         PASS     scan_shift: PASS 8 chains shifted
    xprop              PASS     xprop: PASS 1200 samples known
    latency            PASS     BENCH PASS
    slvt               PASS     slvt_share: PASS 4.2% SLVT
    clock_report       PASS     clk SS insertion 275.3 ps, skew 33.9 and -35.1 ps
    bus_plan           PASS     16 buses, 194 repeaters, 387 hold buffers
    layout_floorplan   PASS     check_floorplan: PASS 116 items
    unit_figures       PASS     channel C densest at 41.0% (limit 55%)
    groute_overflow    PASS     0 tracks after repair, 0 after the first route
    signoff            PASS     SIGNOFF PASS feu: 29 passed
    views              PASS     check_views: PASS
    make signoff: PASS every step passed or is listed in signoff/pending

In the second, ``make all`` rebuilt the layout and ``signoff run
signoff/feu.toml --release -j 6`` judged it against the release bars.
It ended in ``SIGNOFF PASS feu: 29 passed``, with
the lock and the record compared (the record against the figures of r10),
63 minutes after the clone was made. The excerpt of its report is in
``excerpts/r11_release_signoff.txt``.

Both rebuilds gave the final DEF of r10 byte for byte (sha256 4d245547),
so the figures of the release are those of r10.

The main figures of both runs are below. They equal those of r10 in
every digit that the report gives.

=======================================  ==========================
Figure                                   r11
=======================================  ==========================
Setup, func SS and shift SS              +63.2 ps, +4.38 ns
Hold, func SS and FF, shift FF           +30.4, +14.9, +12.8 ps
Placed cells, cell area                  61,343, 9,757 um2
Wire length                              533,777 um
Static IR drop, power                    2.08%, 136 mW
DRC and router violations                0 and 0
Bench, coverage, mutants                 3.08, 100% and 99.8%, 30 of 30
=======================================  ==========================

``make ci`` was run on a third clean clone of the same commit with an
empty HOME and passed in 14 minutes.
