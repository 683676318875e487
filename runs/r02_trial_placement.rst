=============================
r02: Trial placement
=============================

The trial netlist (depth 8, 57,096 cells) went through floorplan, power
grid, scan swap, global placement, chain stitching, repair and detailed
placement at 4 threads. The outline came out at a core of 178.848 x 250.560
um (aspect 1.401) and a die of 183.384 x 254.880 um, at 52.2% utilization
with scan flops counted (9,349 um2 of cells and 14,045 um2 of macros). The
channels between facing macro columns are 24.84 um wide. Eight chains of
1,705 flops were stitched by location.

Placed timing at SS in func mode was WNS -102.6 ps and TNS -33.9 ns. All
559 failing endpoints were in the list decoder, the worst from the byte
queue fill count to the queue registers, about 45 logic levels of SLVT
cells with little wire. The next units had positive slack: vertex split
+19.6 ps, remote ingress +21.8 ps, bank queue +23.3 ps.

=======================  =================  =================
Item                     Before repair      After repair
=======================  =================  =================
WNS (ps)                 -463               -117 (earlier netlist)
TNS (ns)                 -162               -41
=======================  =================  =================

Setup repair at placement was added to the flow because it removed most
of the miss for 0.2% more area. Before it, ``ro_ready`` fed the 32-bit
REMOTE_SENT adder in the same cycle at -400 ps; the transfer pulse is now
registered before the counter (commit b4190cb). The decoder paths need an
RTL change, which is under way. The floorplan check passed 114 items and
failed, as it must, on a copy with a macro turned and clk moved.

Not checked in this run: hold, the FF corner and the clock tree.
