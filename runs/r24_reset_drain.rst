=============================================================
r24: Reset entry and command drain, tape-out base again (1.4)
=============================================================

This record holds the mend of four faults at the ports, the bench runs
that show them, the layouts of the mended RTL that decided the layout
scripts' changes, and the sign-off of the layout that was kept. Each
layout was built from the patched copy with feu_sp's settings.

1 Faults and mend
=================

Four cases broke the interface specification or the AXI reset rule. The
cause and the mend of each, in the patched RTL, are below.

================================  ====================================  ========================================
Case                              Cause                                 Mend
================================  ====================================  ========================================
Streams in a core reset's first   seg_ready, ri_ready, fr_valid and     The four ports are gated with the reset
cycle                             ro_valid came from registers reset    pipeline from the pin register's first
                                  one edge after the pin register's     0, and the handshakes use the gated
                                  first 0                               values
AXI request in the first bus      The readies fall at bus edges, so a   The core reset is asserted three core
cycle of a core reset             write could be taken at the bus edge  edges after the pin register, so an
                                  after the pin register's first 0 and  access taken at the readies' last bus
                                  land inside the reset                 edge lands first
BVALID and RVALID at a bus reset  Cleared one bus edge after the bus    Gated with the bus reset from its
                                  reset's pin register first held 0     first edge
Segment begun before a command    A segment could start only in IDLE,   Each skid entry records whether its
                                  so one whose first window waited in   window opened a segment before the
                                  the skid buffer was held past the     command's edge, and such a segment
                                  pass                                  starts in DRAIN
================================  ====================================  ========================================

The bench's two new sequences, run inside the resets and commands runs,
fail on the RTL before the mend and pass after it, in four-state
simulation:

::

    resets   (before) BENCH FAIL: 47 errors in test resets
             ERROR edge 918: handshake high during core reset (seg_ready 1 ri_ready 1 fr_valid 0 ro_valid 1)
             ERROR edge 936: AXI transfer accepted during a reset
    commands (before) BENCH FAIL: 205 errors in test commands
             ERROR edge 2983: frontier record of index 1000 missing (mask 0000020000000000) before index 2000
    all twelve runs (after) BENCH PASS

That a write taken at the readies' last bus edge lands before the core
reset cannot be seen at the ports, since the reset clears the register
afterwards. The assertion ``write_outside_reset`` in csr_axi covers it: a
variant that asserts the core reset at the pin register, as before the
mend, passes the bench's checks and fails the assertion four times in the
resets run. A phase move of ``axi_phase`` at the release was not tested.

2 Layouts
=========

The first layout of the mended RTL (final DEF fafda661) met timing but
failed three own checks: four cells lay more than 30 um from a spare group
(37.6 um at most), the global route overflowed by 4 tracks after repair,
and the skew between flops of clk at SS was 54.3 and -61.6 ps. The far
cells were buffers on the wires from the last flops of chains 6 and 7,
bitmap-bank registers in the north, to scan_out[6] and scan_out[7] at
y = 24 um. Repair had placed them along the west edge between y = 80 and
120 um, where no logic stood when the groups were sited. Two changes to
the layout scripts followed: the restitched chains start and end at the
clock nets nearest their scan pins, and the groups also cover points
along each scan pin's wire, from the pin along the edge to the height of
the chain's nearest flop and across to it.

Each change was tried alone and with the other, on three versions of the
RTL. The second version added the assertion and dropped a redundant term
from the drain's path-empty test. The third took the port gate out of the
``fr_`` and ``ro_`` load enables after the second's path from ``ro_ready`` to the
egress FIFO's room flag missed setup.

=====  =====  =====================  ==========  ===========  ========  ================
RTL    Trial  Scripts                Setup (ps)  Spares (um)  Overflow  Skew (ps)
=====  =====  =====================  ==========  ===========  ========  ================
1      L1     as in r23              +38.6       37.6         4         54.3 and -61.6
1      T1     restitch               +44.7       36.3                   45.5 and -63.7
1      T2     restitch and wires     -23.1
2      T1     restitch               +35.0       25.0         1         44.2 and -62.0
2      T2     restitch and wires     -1.8
3      T1     restitch               +42.7       36.8         0         52.5 and -57.8
3      T2     restitch and wires     +47.2       25.4         0         44.5 and -46.5
=====  =====  =====================  ==========  ===========  ========  ================

Setup is the flow's final worst slack at SS. An empty cell was not
measured, because the trial was not kept. The -23.1 ps path of version 1
ran from ``rst_n`` through two hold delay cells to the AXI ready
registers. The skew of version 2's T1 came with an insertion delay of
307.4 ps, over the plan's 300 ps. The last trial was kept (final DEF
759f17fb): 71 groups of 799 spares (1.37% of cells) and 71 tie cells,
the farthest cell 25.4 um from a group, and an insertion delay of
272.0 ps. The skew stays over the plan's 40 ps and is listed in
``signoff/pending``.

A whole sign-off of L1 with the bench of the time passed its first 27
groups, the power and IR checks among them, and was stopped when L1 was
dropped.

3 Sign-off
==========

The first whole sign-off of the kept layout, in ``make -j3 signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 4b896c0, failed one
group and was stopped:

::

    FAIL  electrical   11 of 13 items passed, 1115 s
            fail slew/func/SS: 9 pins over; worst _052915_/B 0.3539 ns (at most 0.32), rebuffer6/A 0.3539 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst _052915_/B 0.3539 ns (at most 0.32), rebuffer6/A 0.3539 ns (at most 0.32)

The nine pins are the loads of one net, driven by ``rebuffer3``, an INVx1
with eight loads. The ECO repairs slew and load before setup and hold,
and its hold repair resized 94 cells, which can leave a downsized driver
behind. For feu_sp the same slew and load repair now runs once more
behind the hold repairs of the ECO and of the shift-mode stage (setting
``eco_slew_after_hold``, off for releases 1.0 to 1.3). The second pass
found two violations and resized both, ``rebuffer3`` to INVx2. The flow's
final timing of the new layout (final DEF fe784c1e) is setup +42.2 ps at
SS, and hold +12.1 ps at FF and +21.1 ps at SS, against +47.2, +12.1 and
+30.3 ps before.

On a clean clone of commit 761b11a, ``make -j3 signoff
SIGNOFF_ARGS=--record`` rebuilt release 1.0's layout byte for byte
(final DEF 4d245547) and feu_sp's as fe784c1e, the DEF of the slew fix's
trial. Both whole sign-offs passed, and feu_sp's recorded its figures
(commit 7ffcb8f):

::

    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed, 2017 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... synth_cells=48933 ... cell_area_um2=9367.3 ... power_mw=132.57 period_ns=1 setup_slack_ns=0.050087 hold_slack_ns=0.007126 ... logic_power_mw=23.448
    SIGNOFF PASS feu_sp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both goals are met: 23.45 mW of standard-cell power (goal 24.2 mW) and
9,367.3 um2 of cell area (goal 9,370 um2, 2.7 um2 to spare). Hold is
+12.6 ps at SS and +7.1 ps at FF, on the input path from ``ri_data[89]``
to the remote ingress register. The own checks gave:

::

    sp_clock_report        LISTED   clock_report: FAIL clk SS setup skew 44.5 ps over 40 ps; clk SS hold skew -46.5 ps over 40 ps
    sp_unit_figures        FAIL     unit_figures: FAIL 2304 hold buffers in all, over the plan's target of 2300
    sp_spares              PASS     spare_cells: PASS 799 spares and 71 tie cells in 71 groups, 1.37% of cells, farthest cell 25.4 um from a group and 24.9 um from a spare flop, 12 regions
    sp_shift_coverage      PASS     (13080 of 13080 driven scan inputs timed, 71 tied to a tie cell)
    sp_groute_overflow     PASS     groute_overflow: PASS 0 tracks over capacity after repair, 0 after the first route, limit 0
    sp_mutants             PASS     eco_mutants: PASS 11 of 11 mutants caught, unmutated copy passes
    sp_views               PASS     compare_pins: PASS 603 pins of build/views-1.4/feu.lef equal those of build/route/final.def
    signoff                PASS     SIGNOFF PASS feu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: FAIL sp_unit_figures, which signoff/pending does not list

Every other step passed, release 1.0's own checks among them. The hold
buffers were 2,293 on the trial before the slew fix and 1,737 on r23's
layout. The growth from r23 was not traced, and the count is now listed
in ``signoff/pending`` as ``sp_unit_figures``, as the skew is as
``sp_clock_report``.

On a clean clone of commit 7ffcb8f, which holds the record, with the
build folder of the first clone copied in (``make CONFIGS=feu_sp all``
found nothing to rebuild, final DEF fe784c1e), ``signoff run
signoff/feu_sp.toml --release`` passed:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS feu_sp: 30 passed; not applicable: antenna, rebuilt, levels, faults

On another clean clone of commit 7ffcb8f, with an empty HOME and an empty
build folder, ``.ci/run`` passed in 1,255 s (20 minutes 55 seconds),
beside the ``--release`` run.

4 Not checked
=============

- The skew between flops of clk at SS (44.5 and -46.5 ps against 40 ps)
  and the hold-buffer count (2,304 against 2,300) stay listed, with no
  correction tried.
- The cell area leaves 2.7 um2 under its goal.
- That a write taken at the readies' last bus edge lands before the core
  reset is checked by an assertion in simulation only, and a phase move
  of ``axi_phase`` at the core reset's release was not tested.
- The layouts of releases 1.1 to 1.3 were not rebuilt at this commit;
  they build at their release commits.
