=====================================================
r14: First layout of the 1.1 GHz grade at 909 ps
=====================================================

1. Run
======

The grade was synthesized at 909 ps from the patched copy of release 1.1
and laid out in ``build/feu_1100`` from commit a80fcf7, with release 1.0's
layout settings unchanged. Synthesis gave 50,366 cells (50,358 at 1.0 GHz),
13,076 registers, 7.9% SLVT and 9.6% LVT cells (4.9% and 5.4% at 1.0 GHz),
and met its own estimate of the layout with 1 ps to spare. Every own check
was run on the routed layout, and the whole sign-off of
``signoff/feu_1100.toml`` once without ``--record``.

2. Placement
============

With ideal clocks the placed design met 909 ps: worst setup +14.1 ps, no
failing endpoint, inputs +21.5 ps and outputs +74.5 ps. The decoder was
the tightest unit (+14.1 ps), then the remote egress (+21.5 ps) and the
remote ingress (+22.6 ps).

3. Paths that the clock tree breaks
===================================

The tree stage reports the paths right after the tree is built and the SRAM
clocks are hung on it, ahead of their repair (``tree_slack.rpt`` and
``tree_timing.rpt``, added to the stage for this run and made on the same
placement). 50 endpoints failed at SS, with a TNS of -665 ps. They fall
into the classes below.

==================================  =========  =========  ==============================================
Class                               Endpoints  Worst      Cause
==================================  =========  =========  ==============================================
SRAM write (sequencer to bank 7's   6          -32.7 ps   The macro's clock arrives 83 ps before the
seen macro)                                               launch register's, against the plan's 50 ps
                                                          lead (design review, G4)
Clock-gate enables, the remote       15         -31.7 ps   The gates sit above the leaves, so their
ingress's from ri_valid first                             clock pins arrive 103 ps before the port
                                                          budget's reference
``ri_`` inputs, remote ingress      2          -28.4 ps   Capture clock 44 ps before the reference
Decoder (head, ring to remain,      24         -23.9 ps   22 to 29 cells of logic with the capture
fill)                                                     clock up to 48 ps early
Remote egress, bitmap banks         3          -10.8 ps   Capture clock early
==================================  =========  =========  ==============================================

Setup repair after the tree closed every class (+32.9 ps at the end of the
stage). The global route reached +15.6 ps and +40.9 ps after its repair,
and the routed design +48.4 ps at SS and +14.1 ps of hold at FF in the
flow's own timing.

4. Own checks
=============

======================  ======  ==============================================================
Check                   Result  Figure
======================  ======  ==============================================================
scan_shift              PASS    8 chains shifted over their length plus 256 bits
xprop                   PASS    1200 samples known after reset
latency                 PASS    remote 4 cycles, sweep 4 cycles
slvt                    PASS    8.5% SLVT (5,194 of 61,465 cells)
clock_report            FAIL    clk at SS: setup skew 39.9 ps, hold skew -47.3 ps (bound 40 ps)
bus_plan                PASS    16 buses, worst routed slack 231.3 ps
layout_floorplan        PASS    116 items
unit_figures            PASS    channel C densest at 43.3%, 702 hold buffers on SRAM inputs
groute_overflow         FAIL    2 tracks over capacity after the repair, 0 after the first route
======================  ======  ==============================================================

The worst hold skew lay between ``g_bank[0].u_bank_queue.count_q[0]`` and
``g_bank[0].u_bank_queue.bus_mask[58]``, both in channel A: the bus
register sits behind a clock gate and the buffer that the tree builder put
after it, and arrived 75 ps after the count register with derates. The two
overflowing gcells lay on the M5 strap column at x = 105.2 um, 15 to 17 um
above the south edge, under the ``ro_data`` pins, where the decoder's
logic was packed to the placement density.

5. Sign-off
===========

Every check of the whole sign-off passed but ``record``, which needs a
row in ``runs/signoff.csv`` (excerpt in ``excerpts/r14_signoff.txt``,
worst paths in ``excerpts/r14_worst_paths.txt``). The frozen check held
ports, pins, pin order and outline to release 1.0's routed DEF.

=========================  ==================  ==================
Figure                     Release 1.1 (r12)   r14
=========================  ==================  ==================
Setup, SS                  +47.7 ps            +57.6 ps
Hold, FF                   +13.4 ps            +15.2 ps
Placed cells               61,363              61,465
Power, workload activity   136.0 mW            149.4 mW
Static IR drop             2.08%               2.28%
=========================  ==================  ==================

The worst setup path at SS ran from ``ro_ready`` into the remote egress's
occupancy counter, an input path that ends 38.9 ps before the mean clock
arrival. The run took 68 minutes beside layout trials, and its processes
peaked at 20.7 GB together, read every 2 s by ``scripts/run_slot.py``.

6. Not judged here
==================

The clock-skew bound and the overflow are taken up in r15. The bank queues
stood in the channels as at 1.0 GHz, and the plan's placement of them is
weighed there too.
