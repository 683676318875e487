====================================
r05: Queue depth after clock gating
====================================

Synthesis now infers clock gates on every register group with an enable
and the list decoder was restructured (r04), so the cell count of r01 no
longer held. The sizing of r01 was repeated with the current synthesis
script (``make depths``, SS corner, 3 threads) and the workload run at
depth 7, three seeds, from the RTL of commit e8299c2 with only the default
depth changed.

=====  ======  ======  ===========  ==========  ==============
Depth  Cells   Flops   Clock gates  Area (um2)  Bench workload
=====  ======  ======  ===========  ==========  ==============
6      46,277  12,474  913          7,224       3.03
7      50,358  13,074  929          7,679       3.08 to 3.13
8      51,138  13,682  929          7,981       3.16 to 3.20
=====  ======  ======  ===========  ==========  ==============

Every depth from 6 up reaches 3.0 updates per cycle, and depth 7 is the one
nearest the estimate of 50,000 cells, so QUEUE_DEPTH was moved from 6 to 7.
The depth-8 workload figures are those of r01, taken with the decoder before
r04, which did not change the decoder's rate. The sign-off bench at depth 7
gives 3.08 updates per cycle and latencies of 4 and 4 cycles.
