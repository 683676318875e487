==============================
r08: Whole sign-off, PASS
==============================

The layout was built again with the port buffers held through repair and
the outline frozen (commit 054c4bb; the sign-off run started at commit
45768a7), and the whole sign-off was run on it with ``--record``, both
modes at SS, TT and FF, 8 jobs, in 42 minutes. It ended in
``SIGNOFF PASS feu: 28 passed``, with frozen, antenna, rebuilt, levels,
faults and record not applicable (the record run writes
``runs/signoff.csv`` and compares nothing).

==================================  ===============  ========  ========
Stage                               Setup WNS / TNS  Hold FF   Hold SS
==================================  ===============  ========  ========
Placement, SS only                  +22.7 / 0        n/a       n/a
Tree built, before repair           -16.7 / -52.5    -25.0     -11.5
After tree repair                   +26.0 / 0        +15.0     +28.4
Global route, repaired              +39.7 / 0        +15.0     +27.0
Detailed route, extracted           +49.3 / 0        +4.7      +8.9
Sign-off                            +60.0 / 0        +2.1      +3.8
==================================  ===============  ========  ========

Global routing left 26 tracks of overflow on 26 gcell edges near the
south pins, none of them short of tracks, and detailed routing ended with
0 violations. Against r06, the electrical check now passes: every port has
its buffer.

The main figures are below. The excerpts of the sign-off report, the
stage logs and the own checks are in ``excerpts/r08_signoff.txt``,
``excerpts/r08_stages.txt`` and ``excerpts/r08_own_checks.txt``.

=======================================  ==========================
Figure                                   r08
=======================================  ==========================
Cells after synthesis, placed cells      50,358, 59,581
Cell area, utilization                   9,618 um2, 54.9%
Wire length                              510,557 um
DRC and router violations                0 and 0
Shift mode, setup SS and hold FF         +4.36 ns, +2.5 ps
Static IR drop                           2.08%
Power, of it in the SRAMs                136 mW, 109 mW
Bench                                    3.08 upd/cycle, 4 and 4 cycles
Lines and branches covered               100%, 99.8%
Mutants caught, control mutants          96.7%, 100%
=======================================  ==========================

The own checks on this layout passed but for the clock report, whose skew
of 44.0 ps at SS is over the plan's 40 ps (r07). ``make check-negative``
saw every own check fail on its bad input.

The testbench's dense-sweep addition (commit 8e91f55) was committed while
the run went on, so the checks after the bench may have compiled either
version. The bench, coverage and mutants checks passed again in CI at that
commit, and gate-level simulation was run again on its own with the new
testbench.

A later ``make all`` from the committed files of commit aea8726 rebuilt
the synthesized netlist, the final DEF and the final netlist byte for byte
equal to those of this run.

The worst paths of the r09 sign-off are in ``excerpts/r09_worst_paths.txt``
(``scripts/worst_paths.py``). Setup at SS is limited by the ``ro_ready``
input path into ``u_remote_egress.remote_room`` (+60.0 ps), where the
500 ps port budget and a capture clock 48 ps early leave 404 ps for ten
cells, and next by the list decoder's clock-gate enables (+61.0 ps), whose
gate is clocked 102 ps before the launching register. Hold at FF is limited
in both modes by the ``ri_data`` inputs of ``u_remote_ingress``, whose port
buffer and wire give 24.5 ps against a capture clock 15 ps after the mean
arrival (+2.1 ps in func mode, +2.5 ps in shift mode).

r09 judged a layout rebuilt from the committed flow, and a rebuild from a
clean checkout gave the same final DEF (sha256 85d3dc67142a6ec0). Every
figure that this record gives and r09 reports is equal: placed cells, cell
area, wire length, power, IR drop and the slacks of both modes. This record
kept no checksum of its own final DEF, so r09's layout is not confirmed to
be r08's byte for byte, and the excerpt stands for r09.
