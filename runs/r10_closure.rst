==================================================
r10: Overflow, clock skew and hold margin at cause
==================================================

1. Global-route overflow
========================

The layout of r09 left 26 tracks of overflow after the first global route
and 22 after its repair, all of them horizontal and all in the strip between
the east segment buffer and the south edge (x = 61 to 73 um, y = 4 to
12 um). The congestion report put every hot gcell on the columns of the M5
straps at x = 61.97, 67.37 and 72.77 um, where the grid's via stacks take
horizontal tracks on M2 to M4. The nets through them were the outputs of the
list decoder's byte ring (``u_list_decoder.ring``, 384 flops), which stood
in the strip, on their way to the ring's rotator east of the buffer, beside
the ring's clock gates and their tree buffers and the 128 ``fr_data`` port
buffers along the edge. The segment buffers' read ports face the channel
between them, and the decoder lies east of the pair, so the strip is the
shortest way from one to the other. Placement had it at 63% and the clock
tree took it to 92%.

The densities below are of 6 x 5.4 um bins of the strip, taken from the
databases of r09 at each stage.

==========================  ==========  ==========  ==========
Bin (um)                    Placement   Clock tree  Global route
==========================  ==========  ==========  ==========
x = 60 to 66, y = 5 to 11   63%         92%         92%
x = 66 to 72, y = 5 to 11   61%         84%         84%
==========================  ==========  ==========  ==========

The fix holds the strip under both segment buffers to the placement density
with a placement blockage while the cells find their places, and lowers the
placement density from 62% to 55%, because at 62% the cells that the strip
turned away crowded its neighbours while the south-east quarter of the core
stood empty. Each change was judged at global route, over the placement
draws 1 to 3 where the first draw was close.

====================================================  ===============================
Change from r09                                       Overflow, first / repaired
====================================================  ===============================
None (r09)                                            26 / 22; draws 2, 3: 38 / 29, 23 / 22
Clock gates kept one buffer width apart               41 / 31
Strip held to 62%                                     6 / 1; draws 2, 3: 12 / 7, 16 / 14
Strip held to 50%                                     14 / 13
Strip held to 62%, 6 um further east                  12 / 13
No cells in the strip under the east buffer           5 / 5; draws 2, 3: 25 / 20, 9 / 5
No cells in the strip under either buffer             2 / 9; draws 2, 3: 0 / 0, 0 / 0
Routability aim of 90%, with and without the strip    7 / 5, 29 / 26
M2 kept back 45% in place of 50% (strip at 62%)       6 / 4
Density 55%, no strip blockage                        47 / 42; draw 2: 27 / 27
Strip at 55% and density 55% (r10)                    0 / 0; draws 2, 3: 0 / 0, 0 / 0
====================================================  ===============================

``make check-groute-overflow`` reads both figures from the routing log and
fails on any track left. It failed on the trial with the strip at 62% (one
track) and on the placement of r09 with the tree balanced (25 tracks), and
passes on r10.

2. Clock skew
=============

The clock report of r09 gave 44.0 and -44.1 ps of clk skew between flops
at SS, against the plan's bound of 40 ps. r07 had put the cause in the
registers behind clock gates. The routed arrivals of r09 do not bear that
out: on the same branch of the tree the gated registers arrived 2.6 ps
later on average than the free ones. The spread lay between the three
branches below the root instead. The branch over the bank rows
(``clkbuf_2_1_0_clk``) brought its 4,550 registers 13 ps after the other
two, 274.8 ps against 261.1 and 263.1 ps on average. Right after the tree
builder the three branches were within 1 ps. The SRAM clock taps, which
are hung on the tree afterwards and 16 of which lie over the bank rows,
made that branch 8 ps late with estimated wires, and routing the long
trunk north added 5 ps more.

The attempts are listed below with the skew of the routed layout unless
stated.

=========================================================  ==================
Attempt                                                    Skew at SS (ps)
=========================================================  ==================
None (r09)                                                 44.0 / -44.1
Tree of BUFx12f alone, no BUFx12 (tree stage)              51.5 / -56.8
North branch driver BUFx12 to BUFx16f, by hand             35.5 / -35.5
Late branches sized up after the SRAM taps, r09 placement  34.7 / -35.2
The same, strip held to 62%                                33.2 / -37.4
The same, density 55%                                      47.5 / -51.9
Every leaf sized toward the median, after routing          45.4 / -45.8
Early branches slowed on the extracted wires (r10)         33.9 / -35.1
=========================================================  ==================

The tree of one buffer type lost the slower BUFx12 that the builder uses to
balance, and its gated registers came 11 ps early. Sizing the late branches
up after the taps met the bound on two placements and missed it on five
others, because the trunk north is limited by its wire more than by its
driver. Sizing each leaf toward the median overshot and split the leaves
into an early and a late group. The flow keeps the sizing after the taps,
and the ECO now slows, one buffer size a round, every branch that arrives
over 4 ps ahead of its latest sibling on the extracted wires. On the r10
layout the three branches end within 2 ps of each other, and the insertion
delay rises from 272 to 275 ps against its bound of 300 ps.

3. Hold margin
==============

The flow's last stage and sign-off read the same layouts as below (ps).
The flow times both corners in one session on its own extraction, and
sign-off times each corner alone on its own.

======  ===============  ===============  ===============  ===============
Run     Setup SS         Setup FF         Hold SS          Hold FF
======  ===============  ===============  ===============  ===============
r06     +48.2 / +48.2    n/a              +9.7 / +2.2      +5.2 / +2.7
r09     +49.3 / +60.0    +235.4 / +235.0  +8.9 / +3.8      +4.7 / +2.1
r10     +53.5 / +63.2    +245.4 / +251.3  +37.0 / +30.4    +14.9 / +14.9
======  ===============  ===============  ===============  ===============

The first figure of a cell is the flow's, the second sign-off's. r06 and
r08 printed no setup at FF, and r09's was read afterwards from its final
database. Sign-off read hold 2.5 to 2.6 ps worse than the flow at FF and
5.1 to 7.5 ps worse at SS. The routed-design ECO now runs in every build on
the flow's own extraction and repairs hold to 10 ps, which covers that gap
and leaves about 6 ps for flat timing at the top, where hold inside a
block can read worse than with the block alone. On the r10 layout it added
1,310 hold buffers and rerouted 3,047 nets, and detailed routing ended
with 0 violations.

With the margin, sign-off read hold at FF equal to the flow's (+14.9 ps),
and at SS 6.6 ps worse (+30.4 ps). The worst hold of the block is now the
shift mode's, +12.8 ps at FF on ``s_axi_bready`` into the bus interface.

4. Slew margin
==============

A trial layout of this run (strip at 62%, commit bec5da4) passed every
sign-off check but the electrical one: 18 scan-enable pins of bank 0's
queue read 325 ps of slew at SS against the limit of 320 ps, while the
flow's own timing reported none over. The ECO now repairs slew and load
with 20% margins ahead of the timing repair. On the r10 layout it changes
nothing (the final DEF is the same with and without it), and the worst
slew at sign-off is 240 ps on a scan-enable pin of bank 3's queue.

5. Sign-off
===========

The layout was built with ``make all`` from commit ccb8b73, and the whole
sign-off was run on it with ``--record``, both modes at SS, TT and FF, 6
jobs, in 57 minutes. It ended in ``SIGNOFF PASS feu: 28 passed``. The
main figures are below against r09. The excerpt of the report is in
``excerpts/r10_signoff.txt`` and the worst paths in
``excerpts/r10_worst_paths.txt``.

=======================================  ==================  ==================
Figure                                   r09                 r10
=======================================  ==================  ==================
Placed cells, cell area                  59,581, 9,618 um2   61,343, 9,757 um2
Hold buffers                             2,882               4,596
Wire length                              510,557 um          533,777 um
Global-route overflow, after repair      22 tracks           0
clk skew at SS (own clock report)        44.0 / -44.1 ps     33.9 / -35.1 ps
Setup, func SS and shift SS              +60.0 ps, +4.36 ns  +63.2 ps, +4.38 ns
Hold, func SS and FF                     +3.8, +2.1 ps       +30.4, +14.9 ps
Hold, shift FF                           +2.5 ps             +12.8 ps
Static IR drop                           2.08%               2.08%
Power, of it in the SRAMs                136 mW, 109 mW      136 mW, 109 mW
DRC and router violations                0 and 0             0 and 0
Bench, mutants                           3.08, 30 of 30      3.08, 30 of 30
=======================================  ==================  ==================

Every own check passed on the r10 layout (``make checks``): scan shift,
four-state reset, latencies, SLVT share (4.2%), clock report, bus plan,
floorplan, unit figures and global-route overflow.

6. Worst paths
==============

The worst setup paths at SS run inside the list decoder, from its head
counters and byte ring to its ``remain`` and ``fill`` registers, through
22 to 25 cells. On each the capture clock comes 37 to 52 ps before the
launch clock, as sign-off times them with its early and late derates on
the clock paths. The worst hold paths at FF are one-cell
shifts inside the queues' arrival registers and a ``seg_data`` input,
where the capture clock comes 19 to 23 ps after the launch. In shift
mode the worst hold is an AXI input into the bus interface, timed with
no external hold delay.

7. Not checked
==============

The three placement draws judge the overflow fix at global route only, and
only draw 1 was taken to detailed route and sign-off. The skew attempts
other than r10's were judged with the project's clock report alone. The
ECO's 1,310 hold buffers raise the cell area by 1.5% and were not weighed
against a lower margin.
