==============================
r03: First route to GDS
==============================

The trial placement of r02 was taken through the clock tree, global and
detailed route, an ECO, fill, the final views and the GDS merge, to find
every later failure early. The SRAM clock pins were taken off the macro
tree and hung on the register tree ahead of their registers.

====================================  ===============  ========  ========
Stage                                 Setup WNS / TNS  Hold FF   Hold SS
====================================  ===============  ========  ========
Tree built, before repair             -117 / -42.6 ns  -26       -42
After tree repair                     -110 / -36.9 ns  +9        +33
Global route, repaired                -113 / -43.1 ns  +10       +32
Detailed route, extracted             -108 / -38.9 ns  +3        +15
After ECO, extracted                  -108 / -38.9 ns  +13       +33
====================================  ===============  ========  ========

About 1,300 hold buffers were added after the tree and 19 in the ECO. Global
route left 2 gcell edges over by one track with free neighbours, and
detailed route finished with 0 violations in 5 iterations (521 mm of wire).
The whole flow after placement ran in about 3 minutes at 4 threads.

A partial sign-off run on the routed DEF passed placement, routing and
clocks. It failed setup at SS (-99.7 ps, 552 endpoints, all in the list
decoder) and electrical: 142 input ports reached logic without a buffer.
Port buffers belong in placement. DRC, LVS, the grid, IR drop and gate-level
simulation were not run.
