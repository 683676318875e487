=====================================================
Raasay-FEU Frontier Expansion Unit: Integration Notes
=====================================================

--------
1 Design
--------

``feu`` is a flat ASAP7 block that runs at 1.0 GHz, one of 32 identical
units in the graph analytics tile. Its four streams abut the stream engine
and the router on the south edge, its register port and test pins sit on
the west edge, and its clock enters at the centre of the south edge. The
port behaviour is specified in the interface document and the budgets and
floorplan in the plan.

------
2 Pins
------

2.1 South edge
~~~~~~~~~~~~~~

The south edge carries 475 pins at an average pitch of 0.36 um, in the
stream engine's and the router's order. The fields run from west to east
as below. Inside each field the data bits go in ascending order, followed
by the sideband, valid and ready. The positions are planned values, and
the LEF abstract is the reference for the pin positions.

==========  ===========  ====  ===============  ======================================================
Field       Slots        Pins  x (um)           Order
==========  ===========  ====  ===============  ======================================================
Segment in  0 to 147     148   0.0 to 53.6      ``seg_data[0..127]``, ``seg_keep[0..15]``,
                                                ``seg_first``, ``seg_last``, ``seg_valid``, ``seg_ready``
Frontier    148 to 278   130   53.6 to 101.0    ``fr_data[0..127]``, ``fr_valid``, ``fr_ready``
Clock       237          1     86.0             ``clk``
Remote out  279 to 376   98    101.0 to 136.5   ``ro_data[0..95]``, ``ro_valid``, ``ro_ready``
Remote in   377 to 474   98    136.5 to 172.0   ``ri_data[0..95]``, ``ri_valid``, ``ri_ready``
==========  ===========  ====  ===============  ======================================================

The centre of the edge falls inside the frontier field, so ``clk`` sits
between ``fr_data[88]`` and ``fr_data[89]`` and the frontier pins are
spaced round it.

2.2 West edge
~~~~~~~~~~~~~

The west edge carries 126 pins on M4 at a pitch of 0.576 um, centred in
the span below the lowest macro row. They run from north to south in the
order below.

==============  ====  ==========================================================================
Group           Pins  Order
==============  ====  ==========================================================================
AXI4-Lite       107   ``s_axi_aresetn``, then the AW, W, B, AR and R channels, each with its
                      data bits ascending before its valid and ready
Control         2     ``rst_n``, ``axi_phase``
Scan            17    ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``
==============  ====  ==========================================================================

2.3 Supplies and layers
~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's vertical M9 straps for VDD and VSS. Signals
use M1 to M7 inside the block, and M8 and M9 carry only its power grid.

--------
3 Clocks
--------

The block has one clock input, ``clk``, at the south centre. It carries the
1.0 GHz core clock in functional mode and the 100 MHz scan clock in shift
mode. The 500 MHz bus clock is made inside from ``clk`` by a clock gate
enabled every other cycle, so the register port needs no clock of its own.
The budgets of the stream and register ports are taken from the edge of
``clk`` at the block's pin. The top must deliver ``clk`` to the block and to
the stream engine and router with the skew that their budgets assume.

``axi_phase`` tells the block which core edges are also edges of the tile's
500 MHz bus clock. It is high in the core cycles whose ending edge is a
rising edge of that clock, so it alternates every core cycle. The top must
drive it from the same source as the bus clock of the tile's AXI4-Lite
master and keep it toggling whenever ``clk`` runs, resets included. The
block follows a change of phase by lengthening one bus cycle (interface,
section 8.1). The block has no asynchronous input and no synchronizer.

--------
4 Resets
--------

Both resets are synchronous and active low. ``rst_n`` resets the core
domain, which holds the streams, the bitmap control, the registers and
the counters. It is sampled on ``clk``. ``s_axi_aresetn`` resets the
AXI4-Lite slave only and is sampled on the internal bus clock, so it must
be held low across at least one bus edge. Either reset may be asserted
alone, in any traffic, and the outcome at the ports is given in the
interface, section 8. The bitmaps are not reset, so each core reset is
followed by the clear of section 5.

-------------------
5 Software sequence
-------------------

Firmware drives all 32 units of a tile together. The steps below put the
rules of the interface, section 7, into order. Register offsets and timing
are in the interface, section 4.

1. Release both resets with ``axi_phase`` running.
2. Write RANGE_BASE (a multiple of 2,048) and SOURCE_COUNT on each unit.
3. With no remote records in flight, write CLEAR to all units and wait
   until all show IDLE.
4. Write LEVEL = 0, send each source of the batch as a one-entry list
   with its mask bit, wait for the barrier and SWEEP all units. The
   level-0 frontier records name the sources.
5. For each further level, write LEVEL, send the lists of the last
   level's frontier vertices, wait for the barrier and SWEEP all units.
   The stream engine keeps taking frontier records throughout, and sends
   nothing of the next level until all units have BUSY low.
6. The batch ends when a level's sweeps give no frontier record in any
   unit. The next batch starts again at step 3.

The barrier of steps 4 and 5 holds when all units show IDLE and the sum
of REMOTE_SENT over the tile equals the sum of REMOTE_RECEIVED.

----------------
6 Hand-off views
----------------

The views below are built by the Makefile from the final routed database.
None of them is kept in the repository.

===============  ==================  ===============================================================
View             Format              Content
===============  ==================  ===============================================================
Layout           GDS                 Routed block with its standard cells
Abstract         LEF                 Outline, pins, M1 to M9 blockages, M9 supply pins
Timing model     Liberty             One file per corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C),
                                     FF (0.77 V, 0 C)
Netlist          Verilog             Final netlist with scan chains stitched
Parasitics       SPEF                Extracted from the routed block
Constraints      SDC                 One file per mode, func and shift, with the port budgets
Bus plan         Table               Stations, layers, repeaters and routed slack of the 16 buses
===============  ==================  ===============================================================

The platform provides the SRAM macros as LEF, Liberty and simulation models
only, with no layout. The block's GDS therefore holds them as abstract
cells, which the chip's SRAM layouts replace when the top is merged.

6.1 Build and checks
~~~~~~~~~~~~~~~~~~~~

``make views`` writes the views into ``build/views`` from the finished
layout and then checks them. It reruns no layout stage. The files and their
corners are listed below.

=================  ============  ==========================================
File               View          Corner or mode
=================  ============  ==========================================
``feu.gds``        Layout        All
``feu.lef``        Abstract      All
``feu_ss.lib``     Timing model  SS (0.63 V, 100 C), functional
``feu_tt.lib``     Timing model  TT (0.70 V, 25 C), functional
``feu_ff.lib``     Timing model  FF (0.77 V, 0 C), functional
``feu.v``          Netlist       All
``feu.spef``       Parasitics    All, from the kit's one set of rules
``feu_func.sdc``   Constraints   Functional
``feu_shift.sdc``  Constraints   Scan shift
=================  ============  ==========================================

Each timing model is written in a session of its own with only its
corner's libraries loaded, from the functional constraints and the routed
parasitics. With ``scan_en`` held low, shift mode is not in the models and
is timed at the top from the netlist, the SPEF and ``feu_shift.sdc``. Every
input has setup and hold arcs to ``clk`` except ``scan_en`` and the unused
byte-offset bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, which
have no load. Each clock-to-output arc is given twice, and the group with
an ``sdf_cond`` holds the early delays.

The two SDC files are the block's constraints without their
``set_driving_cell`` line. That line names a slow-corner buffer, which the
timing model would count into every arc at every corner, so the top must
set the real drivers. The files still source ``/opt/signoff/sdc.tcl`` for
the port budgets.

The abstract blocks every layer from M1 to M9 over the whole outline, so
the top meets the block only at its edge pins and at the VDD and VSS
straps on M9.

The check fails the target when a view is missing, when the ports of the
abstract or of a timing model differ from the netlist's in name or
direction, when a signal pin leaves its planned edge, layer or order, when
an input lacks its setup and hold arcs, when the SDC files differ from the
constraints by more than the driving cell, or when a clock-to-output delay
does not fall from SS through TT to FF at every output. It passed on the
layout of run r08 with the figures below, read at the first point of each
table (no input slew, least load). It also failed, as it should, on
copies with a pin removed from a model, with the SS and FF models swapped,
with a pin moved off its edge or out of order, with a model missing and
with an SDC that kept its driving cell.

=======  ===============================  ==========================
Corner   Clock to ``fr_data[112]`` (ps)   Clock insertion, max (ps)
=======  ===============================  ==========================
SS       569.9                            261.2
TT       386.5                            196.7
FF       284.7                            162.7
=======  ===============================  ==========================

-------------------
7 Power and IR drop
-------------------

The block is signed off with a static drop of at most 3% of the supply on
each rail, measured from its M9 straps taken as ideal sources. At 0.7 V
that is about 21 mV. In run r08 the block drew 136 mW at the workload's
activity and dropped 2.08% (14.6 mV). The 18 macros draw 109 mW of it and
stand mostly in the north part of the block, so the top's straps should be
densest there.

In a hierarchy the drops add, because the top grid's drop from the chip
supply to the block's straps comes on top of the drop inside the block.
The chip's drop limit must therefore be divided between the top grid and
the block. If the chip allows more than 3% in total, the top grid may take
the difference.
If it allows 3% or less, the block's share must be tightened in its
sign-off limits, which can be made stricter but never looser, and the
block is closed again.

-----------
8 Estimates
-----------

The macros' Liberty is a typical view only, which sign-off derates by 10%.
Each timing figure that involves an SRAM (the bank read-modify-write, the
first stage of the sweep path, the hold at the macro inputs, and the
block's Liberty arcs through them) is therefore an estimate. The power for
IR analysis takes the standard cells' activity from the workload run. The
cell count, outline, timing, IR drop and bus figures come from synthesis
and layout and are collected in the plan, section 12. The block passed
sign-off in run r08, and any change to it needs a new passing run.
