=========================================================================
r25: Hold buffers of the tape-out base by stage, and corners in a session
=========================================================================

This record traces the growth of the tape-out base's hold buffers from
r23's layout (1,737) to release 1.4's (2,304, listed in
``signoff/pending`` as ``sp_unit_figures``), and holds two probes of the
flow's timing sessions. No setting, script of the layout or RTL was
changed, and no layout was kept from it: both layouts were rebuilt only to
read their stage databases.

1 Layouts read
==============

============================  ===================  ==============================================
Layout                        Final DEF            Built
============================  ===================  ==============================================
r23 (RTL before the mends)    b6b65f5f, as in r23  ``make sp-finish`` on a clone of commit 244a613
                                                   with an empty build folder
release 1.4 (r24)             fe784c1e, as in r24  ``make sp-finish`` at commit 3cd9485
============================  ===================  ==============================================

Both final DEFs equal the recorded ones, so the stage databases are those
of the layouts that r23 and r24 signed off. The unit figures
(``scripts/unit_figures.py`` of commit 3cd9485) give 1,737 and 2,304 hold
buffers. ``make sp-trace-hold-buffers`` (``scripts/hold_trace.tcl`` and
``scripts/hold_trace.py``) then lists the hold buffers of each stage
database and gives each one the first stage that holds it; on r23's
layout the same rule ran with ``CHECK_ROUTE_DIR`` set to the clone's
route folder.

2 Hold buffers by stage and load
================================

Hold buffers of the final layout by the stage that added them, and by the
load that they finally drive (the unit figures' classes):

=============  ==========  ==========  ==========  ==========  ============
Stage          SRAM input  Functional  Functional  Scan input  All
                                       and scan
=============  ==========  ==========  ==========  ==========  ============
r23 tree       231         297         2           37          567
r23 groute     5           489         0           178         672
r23 ECO        0           206         1           192         399
r23 shift      0           74          0           25          99
r23 all        236         1,066       3           432         1,737
1.4 tree       416         659         1           70          1,146
1.4 groute     4           423         2           190         619
1.4 ECO        21          269         1           189         480
1.4 shift      11          34          0           14          59
1.4 all        452         1,385       4           463         2,304
=============  ==========  ==========  ==========  ==========  ============

The tree stage (``flow/cts.tcl`` with the Vt recovery of
``flow/recover.tcl``) accounts for 579 of the 567 more buffers: global
route and its repair add 53 fewer, the ECO 81 more and the shift-mode hold
repair 40 fewer. In the tree stage the buffers come from three repair
calls, read from the stage logs:

===============================================  ======  ======
Repair call in the tree stage                    r23     1.4
===============================================  ======  ======
Setup repair after the tree (its hold passes)    31      44
Setup repair of the Vt recovery (its hold        25      524
passes: 10, 3 and 511 in release 1.4)
Hold repair after the Vt recovery                511     578
===============================================  ======  ======

Both setup repairs are called with ``-setup`` alone, and the repair still
ran hold passes of its own. In release 1.4 the last of them found 255
endpoints below the margin and stopped at -2.6 ps with 511 buffers,
before the recovery moved 3,121 cells to RVT; the hold repair after it
then added 578. In r23 the same passes found 13 endpoints, and the hold
repair after the recovery added 511. Why the recovery's setup repair took
on 255 endpoints in release 1.4 and 13 in r23 was not found.

By SRAM, the hold buffers whose output reaches it through other hold
buffers. A buffer that reaches both segment buffers counts for each: 398
buffers reach an SRAM in release 1.4, and 236 in r23.

==================================  ===  ===
SRAM                                r23  1.4
==================================  ===  ===
bank 0 next                         87   74
bank 0 seen                         2    5
bank 1 next                         0    36
bank 1 seen                         0    5
bank 3 next                         63   68
bank 3 seen                         3    0
bank 4 next                         10   0
bank 5 next                         71   47
bank 5 seen                         0    2
bank 6 next                         0    2
bank 6 seen                         0    1
segment buffer 0                    0    118
segment buffer 1                    0    75
all                                 236  433
==================================  ===  ===

The two segment buffers take 193 of the 197 more counts. The unit figures
count 452 hold buffers on SRAM inputs in release 1.4, since they follow
repair buffers too. On the write data of the segment buffers, the path
from the skid register to ``wd_in[27]`` in r23 runs through one
setup-repair buffer that drives both SRAMs over 24 to 26 ps of wire, and
arrives at 214.7 and 216.3 ps at FF with no hold buffer. In release 1.4
the mux's gate drives each SRAM through hold buffers of its own, three to
segment buffer 0 and one delay cell to segment buffer 1, and arrives at
219.4 and 215.7 ps, with slack of 43.9 ps at FF at segment buffer 0 (all
from a probe on the final databases with FF loaded alone). In both the
path is one gate (an OAI22) from the skid register, and the SRAMs' clock
leads are alike (52.6 and 51.7 ps in release 1.4, 54.7 and 48.3 ps in r23,
against the target of 50). On this path the wires of r23 gave the delay
that the hold buffers give in release 1.4; the other paths were not
compared.

3 Corners in one session
========================

The flow's stages load SS and FF in one session. On release 1.4's final
database and parasitics, the min paths at FF were timed with SS and FF
loaded and with FF alone (the worst path of each endpoint, in three
searches: from the inputs, to the outputs, and the 3,000 worst of each
path group, of which 3,019 start and end at registers):

=================================  =======  ==================  ================
Paths at FF                        Count    Slack SS+FF less    Worst (FF alone,
                                            FF alone (ps)       SS+FF) (ps)
=================================  =======  ==================  ================
From input ports                   592      0 to +5.3           9.6, 14.8
To output ports                    277      -17.1 to 0          39.4, 29.8
Between registers                  3,019    0                   12.1, 12.1
=================================  =======  ==================  ================

Only the ports move. Their budgets are set on the register nearest the
clock's mean arrival (``-reference_pin``), and with both corners loaded
that pin's arrival at FF is not FF's alone. So the flow reads hold at the
inputs up to 5.3 ps better than FF alone does, and at the outputs up to
17.1 ps worse: its worst FF hold, 12.1 ps in the stage reports, is 9.6 ps
with FF alone, on ``ri_data[89]`` to a register of the remote ingress.
Sign-off times one corner a session and passed FF hold at +7.1 ps (r24).
The flow's hold repair therefore aims at the inputs' hold with up to
5.3 ps less margin than it is given, and pads the outputs'; how many of
the 2,304 buffers the outputs' padding adds was not counted.

The views (``flow/views.tcl``) and the stand-alone constraints
(``scripts/handoff_sdc.tcl``) load one corner a session, and the models
are written without the driving cell. The clock report loads SS and TT
together; run with SS alone on the same database it gave the same figures
(clk at SS: skew 44.5 and -46.5 ps), so ``sp_clock_report`` is not an
effect of the session.

4 Checks of the trace
=====================

The trace is not a check of the layout, but it fails where it cannot
read. On copies of release 1.4's lists:

::

    one line dropped from final.txt   hold_trace: FAIL 1 hold buffers differ between the last stage (2303) and the unit figures (2304)
    a line without its SRAM field     hold_trace: FAIL .../final.txt:2305: line not read: 'hold99999'
    a database that does not exist    hold_trace: FAIL no database /nonexistent.odb

Each exited with 1.

5 Not checked
=============

- No change was tried: running the Vt recovery's setup repair without its
  own hold passes, or timing the ports with one corner loaded, would need
  a new layout and sign-off of the tape-out base.
- Why the recovery's setup repair took on 255 endpoints in release 1.4
  against 13 in r23 was not found.
- The port probe's slack is the flow's, on its own parasitics; sign-off's
  per-corner slack was not compared port by port.
