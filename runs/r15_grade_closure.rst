=================================================
r15: Clock skew, overflow and placement at 909 ps
=================================================

1. Starting point
=================

The first layout of the grade (r14) met 909 ps in the flow and passed the
whole sign-off but its record, and failed two own checks: the hold skew
between flops of clk at SS (-47.3 ps against the plan's 40 ps) and the
global route after its repair (2 tracks over capacity). Each trial below
was a whole build of the grade in a folder of its own, judged by the clock
report and the overflow check on its routed layout, with the flow's
figures at SS and FF. The bank queues' placement and the hold margin, which
the plan had to decide for the grade, were weighed in the same runs.

2. Bank queues at the centre
============================

The 5,992 queue registers were held to two boxes at the centre, the free
slot of channel B (x = 78.4 to 102.4 um, y = 121.4 to 163.9 um) and 80 by
46 um south of it, as plan section 6.2 places them. The channels emptied to
24.9% at most, but the first global route overflowed by 16,380 tracks, the
flow ended at +5.2 ps, and the clock report read 349 ps of insertion and
94.1 and -111.3 ps of skew. The queues therefore stay beside their banks
in the channels, which plan section 13.9 now states for both grades.

3. Clock skew
=============

In r14 the worst pairs joined registers behind clock gates with free ones.
Right after the tree builder the skew was 32.7 and -38.3 ps; hanging the
SRAM clocks on the tree took it to -45.6 ps and the rest of the stage to
-44.9 ps. The late side was the banks' gated bus registers, which the
builder puts behind the gate and one more buffer, up to 23 ps after the
mean register. The early side was the remote ingress at the south-east,
whose direct path for remote updates reaches the bus registers in the
channels. The trials are listed below, with the skew of the routed layout
at SS unless the tree stage is named.

===========================================================  ===============  ========  ==========
Trial                                                        Skew (ps)        Overflow  Setup SS
===========================================================  ===============  ========  ==========
None (r14)                                                   39.9 / -47.3     2         +48.4
Tree builder's skew limit 20 ps, or 15 ps (30 ps)            41.0 / -40.8     1         +33.9
Tree builder's skew limit 0, or no useful skew, tree stage   as r14           n/a       n/a
No branch balance, tree stage                                -45.6            n/a       n/a
Branches of 100 or 30 registers balanced (500)               45.4 / -62.6,    n/a       +30.3,
                                                             59.4 / -68.6               +2.9
Late gates hung on earlier tree nets, tree stage             72.9 / -69.4     n/a       n/a
The router's own tree repair, tree stage                     30.3 / -42.1     n/a       n/a
Late gates ICGx3, early leaves one size weaker, 8 ps         36.2 / -36.9     4         +30.3
The same at 5 and 6 ps                                       39.3 / -38.1     n/a       +39.2
The same, each cell changed once, M4 kept back 20%           39.2 / -37.9     3         +41.1
Remote ingress behind one more buffer a leaf                 52.8 / -51.3     1         +3.3
Routed ECO resizing the drivers of the worst pair            53.0 / -41.8     0         n/a
===========================================================  ===============  ========  ==========

Skew limits on the builder moved nothing, or little against its setup
cost. Finer branch balance and hanging gates higher overshot. Stronger
gates with weaker early leaves met the bound on r14's placement, but the
weaker leaves went the other way on every other placement that was tried
(54.3 / -55.0 with the density band of section 4, 47.0 / -45.1 at a density
of 50%). Delaying the remote ingress made it the late side of the same
pair.

4. Overflow
===========

The overflowing gcells lay on the M5 strap column at x = 105.2 um (110.6 um
in one trial), 12 to 22 um above the south edge, under the ``ro_data``
pins, where the decoder's logic was packed to the placement density of 55%
and the repair's buffers joined it. Every trial at 55% left 1 to 4 tracks
(0 after the first route), and a full global route after the repair left 1
or 2.
A band along the south edge held to 40% moved the hot spot 5 um north
(10 tracks), and a box over the decoder's south end held to 45% left 6.
At a placement density of 50% the decoder spread into the empty south-east,
and none of eleven builds left a track over.

5. Choice
=========

The grade keeps the placement density of 50%, which cures the overflow,
and gives ICGx3 to the gates whose registers arrive more than 8 ps after
the mean register, the one correction of the tree that did not go the
other way on any placement. On its layout the clock report reads the
figures below.

=======================================================  ===============  ========  ==========  ========
Build at 50%                                             Skew (ps)        Overflow  Setup SS    Hold FF
=======================================================  ===============  ========  ==========  ========
No correction                                            45.1 / -46.5     0         +46.9       +14.3
Gates ICGx3 above 8 ps (chosen)                          38.2 / -40.4     0         +40.9       +14.0
Gates above 6 ps, above 10 ps                            -40.7, -40.5     0         +46.6,      +14.2,
                                                                                    +41.9       +14.0
Gates above 8 ps, early leaves weaker above 12 or 15 ps  41.7 / -40.6,    0         +51.7,      +14.0,
                                                         40.9 / -40.9               +47.8       +15.1
Gates above 8 ps, input registers of the remote          56.6 / -40.9,    0         +39.2,      +14.8,
ingress behind one more buffer (BUFx4f, BUFx8)           58.9 / -40.5               +35.8       +13.8
Density 52%, gates above 8 ps, and with early leaves     57.8 / -58.0,    0         +37.8,      +7.9,
weaker above 8 ps                                        48.5 / -50.7               +36.8       +14.7
Density 53%, gates and early leaves above 8 ps           41.9 / n/a       0         +35.8       +15.8
=======================================================  ===============  ========  ==========  ========

The hold skew of the chosen build is 0.4 ps over the bound, between
``u_remote_ingress.input_mask_q[17]`` and
``g_bank[5].u_bank_queue.bus_mask[17]``, and the setup skew 38.2 ps between
``u_remote_ingress.skid_mask_q[0][53]`` and
``g_bank[6].u_bank_queue.bus_mask[53]``. Both pairs are the remote
ingress at the south-east corner against the bus registers in the
channels, some 150 um apart and joined by the direct remote path. Hold is
repaired on those paths like any other, so the miss costs hold buffers and
no slack. The check stays open in ``signoff/pending`` as
``grade_clock_report``, with this figure.

6. Hold margin
==============

With the band of section 4, repairing hold to 10 ps in place of 15 ps at
the tree and the global route ended with 5,030 hold buffers against 4,866,
because the routed-design ECO then added more to reach its own 10 ps at FF.
The grade keeps release 1.0's margins: 15 ps at the tree and the global
route, and 10 ps at FF in the routed design (plan section 13.7).

7. Not tried
============

A tree built by hand for the remote ingress and the bus registers, and a
placement of the remote ingress nearer the centre, were not tried. Both
would change the port paths of ``ri_``, the tightest input budget of the
block.
