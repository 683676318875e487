====================================================================
r26: Skew between flops of the tape-out base, a repair tried and off
====================================================================

This record holds the cause of release 1.4's skew between flops of clk at
SS (44.5 and -46.5 ps against the plan's 40 ps, listed in
``signoff/pending`` as ``sp_clock_report``), a skew repair written for
the layout flow (``flow/clock_skew.tcl``), and its trials. The repair met
the skew in one trial but added hold buffers, so it is left off: release
1.4's settings are unchanged, and its layout, rebuilt with the repair's
code in the flow, gave the same final DEF (section 5).

1 Cause
=======

Release 1.4's final database (DEF fe784c1e) was timed with SS alone, its
own extraction, no derates and no uncertainty, and with the SRAM clock
pins and the clock gates' enable checks left out, as the clock report
times it. The report's skew takes the late latency of the launching flop
against the early latency of the capturing flop for setup, and the
reverse for hold, less the common path's share. At one corner the early
and late latencies differ by the pins' capacitance ranges in the library,
about 7% of the path below the point where two flops' clocks part: 221.0
against 237.9 ps at ``g_bank[0].u_bank_queue.head_q[0]``. The pairs of
flops joined by a path were listed from each register's data input, and
their skew worked out from the latencies gave the report's figures
(44.5 and -46.5 ps).

========================  =====  =====
Pairs over 40 ps          Setup  Hold
========================  =====  =====
All                       10     218
Late flop on leaf 256     6      114
Late flop on leaf 261     4      93
========================  =====  =====

The two leaves ``clkbuf_leaf_256_clk`` and ``clkbuf_leaf_261_clk``
arrive at 270.9 and 269.9 ps (late, at their outputs) against a mean
register of 251.0 ps. They hang on ``clkbuf_5_7__f_clk``, a branch of 250
registers above bank 0 whose twelve leaves all arrive about 10 ps behind
the mean, since the wire to it from ``clkbuf_leaf_12_clk`` brings a 75 ps
edge. The tree stage balances only branches of 500 registers or more, and
the ECO's leaf balance took both leaves from BUFx2 to BUFx4 in its four
rounds. The early flops of the hold pairs are gated groups of bank queue
0: ``clkbuf_0__015002_`` behind ``clockgate$_641``, a BUFx2 in RVT at
237.9 ps late. The setup pairs capture at leaves 370 to 391 above the
frontier merge, at about 241 ps.

Ten leaf-balance rounds in place of four (trial A, on release 1.4's
routed database) made the ECO's database worse, 49.6 and -51.4 ps. The
leaf cells are listed RVT before LVT at each size, so one step along the
list is not always faster, and larger leaves load their branch.

2 The repair
============

``flow/clock_skew.tcl`` measures the skew as the clock report does,
through ``report_clock_skew`` at SS with the derates and uncertainty
taken off, and reads the constraints again when it ends. In each round it
takes the worse of the setup and the hold pair. It tries the tree buffers
and gates above the pin that lies further from the mean register, up to
the highest whose registers all lie on that side by half as much, and
one level above; then those above the other pin. Each cell is tried in
the other Vt and one size up and down. A change is kept if it lowers the
worse check, or keeps it and lowers the sum of both; otherwise it is
undone. The tree stage can run it on placed wires before its repairs
(``tree_skew_limit_ps``), the global-route stage on the global routes
before its repairs (``route_skew_limit_ps``), and the ECO on extracted
wires before its repairs (``eco_skew_limit_ps``). All three limits are 0,
which leaves it off, in every configuration. In trials B, C and S the ECO
also ran it a second time after its repairs, with hold repaired again;
that pass is no longer in the flow (section 4).

3 Trials
========

Each trial set the limit to 35 ps. B, C and E ran the ECO stage alone on
release 1.4's routed database; S, T and U laid out from release 1.4's
placement. E set the limit to 1,000 ps, so that the step measured and read
the constraints again but changed no cell.

=====  ======================  =====================  =====================  ===========  ============
Trial  Repair                  Skew before and after  Skew at the end (ps)   Hold         Cell area
                               the step (ps)                                 buffers      (um2)
=====  ======================  =====================  =====================  ===========  ============
B      ECO, before repairs     44.5, -46.5 to 36.7,   36.6, -40.2 (ECO's     ECO 504      not measured
                               -37.5 (19 cells)       database)              (480)
C      ECO, before and after   as B; after: none      36.6, -40.2 (ECO's     ECO 573      not measured
       repairs                 changed                database)              (480)
S      tree stage and ECO      tree 43.9, -51.3 to    37.8, -37.4 (clock     2,470        9,350.9
                               37.0, -37.5 (37        report, final DEF      (2,304)      (9,367.3)
                               cells); ECO 50.4,      17b14086, insertion
                               -52.0 to 36.5, -36.9   280.9 ps)
                               (16 cells)
T      global route and ECO    route 53.5, -57.1 to   39.2, -38.7 (clock     2,466        not measured
                               44.4, -44.9 (10        report, final DEF      (2,304)
                               cells); ECO 41.3,      aaab6d2e, insertion
                               -42.3 to 38.6, -38.6   268.0 ps)
                               (7 cells)
U      tree stage, global      tree as S; route       36.7, -37.5 (clock     2,416        not measured
       route and ECO           42.9, -46.9 to 42.7,   report, final DEF      (2,304)
                               -44.9 (3 cells); ECO   3d97b92c, insertion
                               39.0, -53.6 to 36.6,   285.6 ps)
                               -36.6 (11 cells)
E      ECO, no cell changed    44.5, -46.5, kept      not measured           ECO 516      not measured
                                                                             (480)
=====  ======================  =====================  =====================  ===========  ============

Release 1.4's figures are in brackets. In S the hold buffers came
1,031 from the tree stage, 816 from global route and its repair, 549
from the ECO and 74 from the shift-mode stage, against 1,146, 619, 480
and 59. The flow's last timing of S was setup +31.7 ps at SS (+42.2 in
release 1.4) and hold +12.2 ps at FF; the global route did not overflow
and the spare check passed. T's hold buffers came 1,146, 710, 521 and 89
from the same stages, and U's 1,031, 760, 464 and 161. The flow's last
timing was setup +42.5 ps and hold +12.3 ps at FF in T, and setup
+50.2 ps and hold +5.3 ps at FF in U. S, T and U were not signed off.

4 Findings
==========

- The skew can be brought under 40 ps by resizing a few dozen tree cells
  (S), but in every trial the hold buffers grew, in S by 166 over
  release 1.4 to 2,470 against the plan's 2,300. The two open rows of
  ``signoff/pending`` cannot both be closed this way.
- The balance that the tree stage reached on placed wires (37.0 and
  -37.5 ps) did not hold once routed: the ECO started from 50.4 and
  -52.0 ps, more than release 1.4's 44.5 and -46.5 ps, and global route
  added 197 more hold buffers.
- In C and S the second pass changed no cell, yet the hold repair behind
  it added 69 and 63 buffers. E shows the cause: reading the constraints
  again, with no cell changed, took the ECO's worst FF hold from +5.1 to
  -0.8 ps before its repair, and its hold repair from 480 buffers to 516.
  The constraints set the ports' budgets on the register nearest the mean
  clock arrival, and the ECO's leaf balance has moved the tree since the
  stage read them. So in release 1.4 the ECO repairs hold against the
  budgets of the tree before its leaf balance, while the later stages and
  sign-off set them on the final tree; sign-off's worst FF hold, +7.1 ps
  on an input path, lies under the ECO's 10 ps margin. Each skew trial
  paid for these budgets as well as for its own changes.
- Measured on the ECO's database, the ECO alone (B, C) ended 0.2 ps over
  the plan's 40 ps in hold after its repairs and routing, having reached
  -37.5 ps before them.
- On the global routes the skew read 53.5 and -57.1 ps where the routed
  tree gave 44.5 and -46.5 ps (T), and the repair stopped at 44.4 and
  -44.9 ps there. The layouts that met the skew at the end (S, T, U) had
  2,416 to 2,470 hold buffers.

5 Release 1.4 unchanged
=======================

With both limits at 0 the repair does not run. With its code in the
tree stage and the ECO, release 1.0's and release 1.4's layouts were
rebuilt from their placements (``make finish`` and ``make sp-finish``).
Their final DEFs are 4d245547 and fe784c1e, byte for byte those of the
release runs (r24).

6 Not checked
=============

- Trial S was not signed off, and its power was not measured.
- A repair that judges hold as well as skew, one that keeps the ports'
  budgets while it works, an ECO that sets the budgets again after its
  leaf balance, and moving registers between leaves were not tried.
