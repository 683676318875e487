=======================================================
r18: Trial layouts of the power-recovered 1.0 GHz grade
=======================================================

The trials of release 1.3 were built from one placement of release 1.1's
netlist (``build/eco/syn/feu.v``) with release 1.0's floorplan and placement
settings, through the tree, routing, the ECO and the finish stage, with the
stage scripts of the working tree and a settings folder of their own. Each
took two to four minutes. Figures are the flow's (setup at SS, hold at FF),
the clock report on the final layout (``scripts/clock_report.tcl`` at SS),
the hold buffers counted by their load as in plan section 12.3, and the
standard cells' power. Power was read in two ways. Trials marked "estimate"
used sign-off's TT libraries, port loads and workload activity of r17 in
OpenROAD's timer with parasitics estimated from placement, which read
release 1.1's layout at 27.48 mW against sign-off's 26.85 mW. Trials marked
"sign-off" ran ``signoff run signoff/feu_lp.toml --only power`` on the
trial's final DEF.

1 Tree without buffers behind the gates
=======================================

Three trials kept the builder from buffering the gated nets of 16
registers or fewer, by naming only the other clock nets to it (A and B) or by
marking the small gated nets dont_touch (C). The gates then drove their
registers directly and the tree kept 506 buffers, but the builder's balance
of the unbuffered gates was poor. At placement the skew between flops was
45.9 to 55.6 ps and the insertion 301 to 317 ps, against the bounds of 40
and 300 ps. In A and B the bus clock's gate also lost its balance (394 ps of
insertion).

Trial D removed the buffer behind each gate after the tree and moved the
gate to the tree net that would bring its registers to the mean register
arrival, as the SRAM clock pins are tapped. The move of 763 gates in the
first round changed the leaves' loads, and after four rounds the worst
group was still 39 ps off and the skew 72 ps. Removing the buffers was
given up.

2 Leaf sizing
=============

Trial E1 kept the builder's tree and then sized every buffer that drives
registers alone, from BUFx2 upward, to the smallest cell that kept its
registers no later than on the builder's cell. 893 leaves behind the gates
took BUFx2 and 302 trunk leaves BUFx6f. The estimate at the tree stage fell
from 28.15 to 25.21 mW. Once routed (G1 to G3), the gated groups on BUFx2
came out up to 30 ps ahead of the trunk, since the gate, with the lighter
load, is faster. G3 reached 48.2 ps of setup skew, from
``merge_result_q[46]`` to ``fr_data[78]`` in the frontier merge.

The cell list was then led by the slow hold buffers HB2xp67 and HB1xp67
and by BUFx2 in RVT (G4). The leaves now start at the slowest cell, and
the gated groups took HB1xp67 or BUFx2_R. The skew fell to 33.9 ps.

3 Scan chains
=============

G1 stitched the chains again after the tree, binning the flops by their
own arrival (6 ps bins). Of 3,213 hold buffers, 1,478 still fed scan
inputs. With 13,068 links between flops of different clock nets, each paid
the derates on its own clock branch. G3 grouped the flops by clock net and
binned the nets by mean arrival (4 ps), so that most links join flops of
one net. The scan-input hold buffers fell to 343 and the total to 2,238.

4 Power
=======

The sign-off power of G5 (leaf tolerance 5 ps) was 24.41 mW, 0.21 mW over
the goal. The trials that followed are listed below with what each
decided.

========  ================================================  ==========  =========  =========  ========  ======================
Trial     Change                                            Logic (mW)  Area       Hold bufs  Skew SS   Decision
========  ================================================  ==========  =========  =========  ========  ======================
G5        leaves slowest first, tolerance 5 ps, chains      24.41       9,289.8    2,073      38.2      base
          by net, hold margin 10 ps before routing          sign-off
G6        tree built from RVT buffers                       25.02       9,316.4    2,860      57.3      rejected (skew,
                                                            estimate                                    insertion 319 ps)
G7        leaves that drive gates sized too                 25.20       9,312.6    2,187      45.1      rejected (skew, no
                                                            estimate                                    saving)
G8        G5 and LVT/SLVT logic to RVT above 150 to 50 ps   24.35       9,308.4    2,141      40.5      kept (5,603 cells)
                                                            sign-off
G8b       G8 and ECO leaf balance within 12 ps              not read    not read   not read   37.6      kept
G10       G8b and RVT cells first at each leaf size         24.31       9,308.5    2,166      37.6      kept
                                                            sign-off
G11       G10 with leaf tolerance 12 ps                     23.86       9,327.7    2,337      36.6      kept
                                                            sign-off
G12       G11 with 3 ps arrival bins                        not read    not read   2,285      39.1      chosen
G13       G12 with ECO window 8 ps                          not read    not read   2,439      42.9      rejected
========  ================================================  ==========  =========  =========  ========  ======================

Two trials on G10's layout read the register side. With every trunk leaf
(BUFx6f) made a BUFx12f, the registers' internal power rose from 11.87 to
11.95 mW in the estimate, because a sharper clock edge costs the SDFHx1 more
energy in the kit's TT tables. With every RVT register made LVT (G1), the
registers rose from 11.89 to 12.36 mW. The registers therefore keep RVT,
and a slower leaf pays twice. G11 used this: with a tolerance of 12 ps the
trunk leaves took BUFx3 to BUFx4f, the tree's internal power fell to
1.90 mW and the registers' to 11.86 mW, and the ECO's leaf balance brought
the skew back within bounds.

5 Not done
==========

G12's power and area were not read at sign-off; the release build of the
same settings is read in r19. The estimate's bias (0.63 mW high on release
1.1) was measured on one layout only.
