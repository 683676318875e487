=================================
r01: Trial synthesis and sizing
=================================

The first synthesis of the full RTL set the bank queue depth. The design
was synthesized at the SS corner with every threshold flavour and the func
constraints at QUEUE_DEPTH 4 to 12 (``make depths``), from the RTL of
commits c2a0e8a and 47b483d with the control units, which were committed
later in b4190cb. The workload run of the testbench was then built at
depths 5, 6 and 8 from a copy of the RTL with the default changed, three
seeds each.

The cell counts exclude the 18 macros. The swap to scan flops is one for
one, so the counts hold after scan.

=====  ======  ======  ==========  ===========  ==================  ==============
Depth  Cells   Flops   Area (um2)  Slack (ps)   Model (upd/cycle)   Bench workload
=====  ======  ======  ==========  ===========  ==================  ==============
4      50,781  11,270  7,197       -41          2.90                not run
5      52,011  11,870  n/a         -69          not modelled        2.90 to 2.93
6      54,667  12,470  n/a         -66          3.18                3.03 to 3.06
7      57,079  13,070  n/a         -117         not modelled        not run
8      59,277  13,678  8,676       -69          3.32                3.16 to 3.20
12     68,584  16,078  10,081      -137         3.47                not run
=====  ======  ======  ==========  ===========  ==================  ==============

Each entry of depth adds about 600 flops and 2,300 cells. Depth 4 is
nearest the estimate of 50,000 cells but reaches only 2.90 in the model, and
depth 5 reaches 2.90 to 2.93 in the workload run. Depth 6 is the smallest
depth whose workload run reaches 3.0, so QUEUE_DEPTH was set to 6. At that
depth the design is about 54,700 cells, 9% over the estimate. Nothing was
added or removed to move the count. The slack figures are synthesis
estimates before placement; the decoder holds the worst path at every depth.

With one enqueue per bank per cycle the performance model gives 2.42 to 2.44
at any depth, which confirms review finding R1.
