==========================================
r09: Whole sign-off with the outline goals
==========================================

The limits took the frozen outline as goals on die width, height and area
(commit abcc43e). The layout was built again from the committed files on a
fresh build folder with ``make all``. The files of r08 were not kept, so
the layout was not compared byte for byte, but every figure of the report
equals that of r08. The whole
sign-off was run on it with ``--record``, both modes at SS, TT and FF, 6
jobs. It ended in ``SIGNOFF PASS feu: 28 passed``, with the three outline
goals met (180.792 x 250.560 um, 45,299 um2). The run shared the machine
with the layout trials of r10 and took 2 h 50 min.

The testbench's decoder stall check (commit fd8b529) was committed while
the run went on, and the run's mutants check already saw it: 30 of 30
mutants were caught, against 29 of 30 in r08. The other figures equal
those of r08. The excerpt of the report is in ``excerpts/r09_signoff.txt``
and the worst paths in ``excerpts/r09_worst_paths.txt``.

The flow's last stage and sign-off read the same layout as below. The
flow times both corners in one session on its own extraction, and sign-off
times each corner alone on its own.

==================  =============  ============  =======
Slack (ps)          Flow, final    Sign-off      Gap
==================  =============  ============  =======
Setup SS            +49.3          +60.0         +10.7
Setup FF            +235.4         +235.0        -0.4
Hold SS             +8.9           +3.8          -5.1
Hold FF             +4.7           +2.1          -2.6
==================  =============  ============  =======

The flow's setup FF of this layout was read afterwards from its final
database and SPEF, because the stage lines of r08 printed no setup at FF.

The own clock report still found 44.0 ps of clk skew at SS against the
plan's 40 ps, and the congestion report of the last global route held 22
tracks of overflow on 16 gcells south of the east segment buffer. Both are
taken up in r10.
