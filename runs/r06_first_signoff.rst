====================================
r06: First whole sign-off, depth 7
====================================

The netlist at QUEUE_DEPTH 7 (commit fb11bb4) was taken from synthesis to
the GDS with ``make all`` at 4 threads, and the whole sign-off was run on
it (``signoff run signoff/feu.toml``, both modes, SS, TT and FF, 8 jobs).
The flow from synthesis to the GDS took about 5 minutes and the sign-off
run 43 minutes.

==================================  ===============  ========  ========
Stage                               Setup WNS / TNS  Hold FF   Hold SS
==================================  ===============  ========  ========
Placement, SS only                  +22.5 / 0        n/a       n/a
Tree built, before repair           -16.8 / -53.1    -25.0     -11.5
After tree repair                   +25.7 / 0        +15.0     +28.4
Global route, repaired              +34.8 / 0        +15.0     +27.5
Detailed route, extracted           +48.2 / 0        +5.2      +9.7
Sign-off                            +48.2 / 0        +2.7      +2.2
==================================  ===============  ========  ========

Detailed route ended with 0 violations, and DRC, LVS, the grid, IR drop
(2.08%), gate-level simulation, equivalence and both modes' timing passed.
The run failed two checks:

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
          ri_data[17], ri_data[18], ri_data[19], ri_data[20]
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for feu

Placement buffers every port, but setup repair removed 225 buffers on its
worst paths, the buffers of four ``ri_data`` bits among them. These bits
feed the range comparison of ``remote_ingress``. The nets between the ports
and their buffers are now held from repair, and a placement with the fix
kept a buffer on each of the four ports. The record check needs a first
run with ``--record``.

The own checks on this layout gave the figures below.

=====================  =======  =============================================
Check                  Result   Figure
=====================  =======  =============================================
Scan shift             PASS     8 chains, each over its length plus 256 bits
Four-state reset       PASS     1,200 samples known after reset
SLVT share             PASS     4.3% of 59,593 cells
Utilization, routed    PASS     54.9%, limit 75%
Bus plan               PASS     16 buses, 363 repeaters, worst slack 307 ps
Clock tree             FAIL     ``clk`` SS hold skew 40.3 ps, bound 40 ps
=====================  =======  =============================================

The worst hold skew lies between ``u_remote_ingress.input_index_q[2]`` and
``g_bank[1].u_bank_queue.bus_word[5]``, with sink arrivals from 173 to
269 ps at SS. The tree had been built with a skew limit of 30 ps, and the
router's share came on top. The trials of r07 did not bring it under the
bound. The outline was frozen at this run's figures: core 176.256 x
246.240 um, die 180.792 x 250.560 um.

The sign-off excerpt is in ``excerpts/r06_signoff.txt``.

The run's timing reports were not kept, and its layout, built before the
port buffers were held through repair, is not rebuilt by the current flow.
No excerpt of its worst paths can therefore be made, and only the worst
slacks of the table above remain.
