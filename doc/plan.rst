========================================
Raasay-FEU Frontier Expansion Unit: Plan
========================================

--------
1 Design
--------

The frontier expansion unit ``feu`` is a flat ASAP7 block that runs at
1.0 GHz. It holds 18 single-port SRAM macros and standard cells first
estimated at 50,000, a count that section 2.3 corrects from the trial
synthesis. It is taken from RTL through GDS to sign-off as one level named
``feu``. Its behaviour at the ports and registers is specified in the
interface document, and this plan specifies its implementation. Figures
that only synthesis and layout can give are collected in section 12.

--------------------
2 Units and pipeline
--------------------

2.1 Units
~~~~~~~~~

The units are listed below in data-flow order, with the storage at the
chosen QUEUE_DEPTH of 7. The cell counts are the plan's estimate and the
trial synthesis of each unit alone, whose sum differs from the whole-block
count of section 2.3. A unit marked x 8 is counted for all
eight instances, and ``bank_queue`` is given at depths 4, 8 and 12. SRAMs
and clock gates sit behind the wrappers ``sram_256x128``, ``sram_256x64``
and ``clock_gate``. The block has no synchronizers, since it has no
asynchronous input.

====================  ===================================================  ============  ========  ==============
Module                Function                                             Storage       Estimate  Unit alone
====================  ===================================================  ============  ========  ==============
``seg_ingress``       Segment port skid, one window a cycle into the       2 x 256x128   2,000     1,273
                      free segment buffer, buffers swapped per segment
``list_decoder``      Window reader, byte queue, varint boundaries, list   registers     11,000    about 15,600
                      parser, interval expander, gap prefix sum, running
                      vertex base, up to 4 IDs a cycle
``vertex_split``      Local test of the 4 lanes                            none          1,000     1,590
``remote_egress``     Up to 4 remote lanes a cycle into a FIFO, one        8 x 96 FIFO   3,000     2,808
                      record a cycle out, decoder held while the FIFO
                      lacks room
``remote_ingress``    Remote-in register and skid, fifth crossbar input    2 x 75 skid   500       670
``scatter_xbar``      5-to-8 crossbar on ``i[2:0]``, up to 2 enqueues per  none          4,000     1,300
                      bank a cycle, losing lanes held
``bank_queue`` x 8    Two-entry arrival stage, queue of {word, mask},      8 x 6 x 72,   15,000    12,580 at 4
                      merge by OR except into a leaving head, bus          8 x 2 x 72              20,296 at 8
                      register, direct path for remote updates             arrival                 28,264 at 12
``bitmap_bank`` x 8   Bus station and receive register,                    2 x 256x64    8,000     about 6,500
                      read-modify-write of next, sweep read and            each
                      write-back, clear, result register
``level_sweep``       Sweep and clear sequencer, one read a cycle against  counters      1,000     230
                      output credits
``frontier_merge``    OR of the eight return buses into one return         8 x 75 FIFO   3,000     2,400
                      station, merge register, output FIFO of result and
                      index, ``fr_`` register
``csr_axi``           AXI4-Lite slave and registers                        registers     2,500     not measured
``clock_reset``       Bus clock divider, reset pipelines, clock gates      registers     500       not measured
Total                                                                                    51,500    section 2.3
====================  ===================================================  ============  ========  ==============

The output FIFO of ``frontier_merge`` holds 75 bits an entry, the 64-bit
result and the 11-bit index. LEVEL and RANGE_BASE are added when the
``fr_`` register loads.

2.2 Rates
~~~~~~~~~

Each next update costs two port cycles of a single-port macro (read, then
write), so a bank serves 0.5 updates per cycle and the eight banks 4.0 at
most. At the required 3.0 each bank is about 75% busy, and the queues and
the two enqueues per bank per cycle carry the margin. With one enqueue per
bank per cycle a group of four lanes would take 1.65 cycles on average,
which caps the rate near 2.4, so the queues sit beside the crossbar and not
at the banks.

A queue sends its bank at most one update every second cycle, which equals
the bank's own rate, so the bank needs no receive buffer and returns no
credits to its queue. Granted updates first enter a two-entry arrival
stage, so the merge compare against the queued entries starts from
registers. A remote update that finds its queue idle (arrival stage and
entries empty, nothing sent in the cycle before) goes straight to the bus
register, which keeps the remote latency at four cycles (section 7.3).

2.3 Sizing parameter
~~~~~~~~~~~~~~~~~~~~

QUEUE_DEPTH moves the size most. Each step of depth adds about 600 flops
and 2,300 cells, which are the 72-bit entries of the eight queues and their
merge comparators. The depth is chosen within 4 to 12 as the one nearest
50,000 cells among those whose workload run reaches 3.0 updates per cycle.

The trial synthesis of the whole block (run r01) gave the figures below.
The cell counts exclude the macros and hold after scan insertion, because
the swap to scan flops is one for one. The model column is the performance
model of section 11.1, and the workload run was made at depths 5, 6 and 8
with three seeds each.

=====  ======  ======  ==================  ==================
Depth  Cells   Flops   Model (upd/cycle)   Workload run
=====  ======  ======  ==================  ==================
4      50,781  11,270  2.90                not run
5      52,011  11,870  not modelled        2.90 to 2.93
6      54,667  12,470  3.18                3.03 to 3.06
7      57,079  13,070  not modelled        not run
8      59,277  13,678  3.32                3.16 to 3.20
12     68,584  16,078  3.47                not run
=====  ======  ======  ==================  ==================

Depth 4 reaches only 2.90 in the model, and depth 5 at most 2.93 in the
workload run. QUEUE_DEPTH was first set to 6, about 54,700 cells.

Once synthesis inferred clock gates in place of the enable multiplexers and
the list decoder was restructured, the counts fell, and the sizing was
repeated (run r05) with the synthesis of the final flow. It gave the
figures below.

=====  ======  ======  ===========  ==================
Depth  Cells   Flops   Clock gates  Workload run
=====  ======  ======  ===========  ==================
6      46,277  12,474  913          3.03
7      50,358  13,074  929          3.08 to 3.13
8      51,138  13,682  929          3.16 to 3.20
=====  ======  ======  ===========  ==================

Every depth from 6 up reaches 3.0 updates per cycle, and depth 7 comes
nearest 50,000 cells, so QUEUE_DEPTH is set to 7. Nothing was added or
removed to move the count.

2.4 Running vertex base
~~~~~~~~~~~~~~~~~~~~~~~

The running vertex base adds each window's gap total to the last neighbour
ID. It is the only single-cycle loop in the block, a 32-bit add and a
three-way select that reloads at a list start and at the first residual.
The in-cycle prefix sum is split at the reload. The other decoder steps are
pipelined, and the loop is placed compactly because no register can cut it.

----------
3 Memories
----------

The block holds 18 single-port macros of the ASAP7 platform. They read or
write once a cycle, give read data one cycle after the clock, have no write
mask, and carry their pins on one vertical edge on M4.

==============  =================  =====  ==============  ==================
Use             Macro              Count  Size (um)       Area (um2)
==============  =================  =====  ==============  ==================
Segment buffer  fakeram_256x128    2      16.72 x 84.0    2,809
Seen bitmap     fakeram_256x64     8      16.72 x 42.0    5,618
Next bitmap     fakeram_256x64     8      16.72 x 42.0    5,618
Total                              18                     14,045
==============  =================  =====  ==============  ==================

The macros' Liberty is a typical view only. Sign-off derates it by 10%, so
all SRAM timing figures in this plan and in the runs are estimates. Read
data is valid for one cycle after a read with ``ce_in`` high and unknown
otherwise. The platform's simulation model ORs a write into the old word,
which the real macro does not do. The project's simulation therefore uses
a macro model with plain writes, and gate simulation corrects the kit
model the same way. The wrappers hold ``ce_in`` low while ``scan_en`` is high.

--------------------------
4 Clocks, resets and modes
--------------------------

The clocks are defined as follows. Each clock has 30 ps of setup and 8 ps
of hold uncertainty, and timing carries 5% OCV.

==========  ==================================  ==========  ==============  ======
Clock       Source                              Period      High            Mode
==========  ==================================  ==========  ==============  ======
clk         Port ``clk``                        1.0 ns      0.5 ns          func
axi_clk     ``clock_gate`` output on clk        2.0 ns      0.5 ns          func
scan_clk    Port ``clk``                        10.0 ns     5.0 ns          shift
==========  ==================================  ==========  ==============  ======

``axi_clk`` is a gated branch of the core tree, enabled every other cycle
by the divider register, so the two clocks are synchronous and have no
crossing.

The clock tree of each functional clock is held to the bounds below at SS.
The figures are the tree's own, with derates and uncertainty taken off.
Skew is taken between flops joined by a path. The SRAM clock pins lead
their registers on purpose (section 6.5) and the clock gates sit above the
leaf buffers, so their skew is reported but not bounded.

===============================  =======  ==========================================
Figure                           Bound    Basis
===============================  =======  ==========================================
Insertion delay, latest sink     300 ps   OCV on the port paths at the tile
Setup skew between flops         40 ps    Setup uncertainty and logic share
Hold skew between flops          40 ps    Flop clock-to-output, hold uncertainty
===============================  =======  ==========================================

The register budget of section 7.1 has no term for skew, so skew on a
critical path is taken from the 850 ps left for logic. Placement times
ideal clocks, with the 30 ps setup uncertainty as its only allowance for
the tree. The bound gives the tree that allowance and 10 ps more, which is
about 1% of the logic share. For hold, an RVT flop (97% of the flops) has
at least 67 ps of clock-to-output at SS after the 5% early derate, and
needs up to about 20 ps of hold at the tree's slews. Back-to-back RVT
flops therefore hold against 40 ps of skew and the 8 ps hold uncertainty
without a buffer.

Port budgets count from the mean clock arrival at the block's registers,
so the insertion delay does not shorten them inside the block. At the tile,
the clock paths to the block and to its neighbours part above the ``clk``
pin. With the neighbours balanced to the same insertion delay, the 5% early
and late derates cost 10% of it on every port path. A 300 ps tree costs
30 ps, which fits in the 50 ps OCV term of section 7.1.

The resets are synchronous and active low.

====================  ===========  ================================================
Reset                 Domain       Pipeline
====================  ===========  ================================================
``rst_n``             Core         Pin register and two more on clk
``s_axi_aresetn``     Bus          Pin register and one more on axi_clk
====================  ===========  ================================================

The block has two modes, set by ``scan_en``.

======  =========  ================================================================
Mode    scan_en    Use
======  =========  ================================================================
func    0          Normal operation on clk and axi_clk
shift   1          Scan shift on scan_clk, clock gates open, SRAMs disabled
======  =========  ================================================================

---------------------
5 Interfaces and pins
---------------------

The interfaces are listed below with their pins, edge and budget. A budget
is the external delay on clk (or the named clock) and applies to all pins
of the interface in both directions, so a ready driven by the block has the
same budget as the data.

=============  ===========  ====  ============  =================================
Interface      Prefix       Pins  Edge          Budget (func)
=============  ===========  ====  ============  =================================
Segment in     ``seg_``     148   South         400 ps in and out
Frontier out   ``fr_``      130   South         400 ps in and out
Remote out     ``ro_``      98    South         500 ps in and out
Remote in      ``ri_``      98    South         550 ps in and out
Clock          ``clk``      1     South centre
AXI4-Lite      ``s_axi_``   107   West          900 ps in and out, on axi_clk
Control        ``rst_n``,   2     West          500 ps in
               axi_phase
Scan           ``scan_``    17    West          5.0 ns in and out, on scan_clk
=============  ===========  ====  ============  =================================

The stream pins are registered at the boundary. The incoming readies
(``fr_ready``, ``ro_ready``) drive the output registers' load enables
straight from the pin, so ``fr_ready`` fans out to 129 load enables and
``ro_ready`` to 97 within the budget of section 7.2. The pin order and
positions are given in the integration notes.

-----------
6 Floorplan
-----------

6.1 Outline
~~~~~~~~~~~

Utilization is the standard-cell and macro area over the core area, taken
at the floorplan on the netlist with scan flops. The outline follows from a
starting utilization of 52% and an aspect ratio of 1.4 (height over
width). The cell area is estimated below.

===========================================  ==========  ============
Item                                         Count       Area (um2)
===========================================  ==========  ============
Scan flops at 0.36 um2                       12,000      4,320
Other cells at 0.08 um2                      38,000      3,040
Standard cells, 7,360 rounded up                         7,500
Macros (section 3)                           18          14,045
Total placed area                                        21,545
Core at 52%                                              41,430
===========================================  ==========  ============

A core of 41,430 um2 at 1.4 to 1 is 172 um wide and 241 um tall. The macros
take 34% of it.

The trial placement (run r02) took the trial netlist at QUEUE_DEPTH 8
(57,096 cells) through the floorplan, scan insertion and placement, and
gave the outline figures below. They are trial figures. The outline is
frozen at RTL freeze from the netlist at the chosen depth.

===========================================  ======================
Item                                         Trial placement
===========================================  ======================
Core (um)                                    178.848 x 250.560
Die (um)                                     183.384 x 254.880
Aspect ratio of the core                     1.401
Standard-cell area, scan flops counted       9,349 um2
Utilization, scan flops counted              52.2%
Channel width between facing columns         24.84 um
Scan chains                                  8 of 1,705 flops
===========================================  ======================

6.2 Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixteen bitmap macros fill the north of the core in three rows of 42 um
(6, 6 and 4 macros from north to south), which with halos span y = 111 to
241 um. They stand in six columns. The columns face each other in pairs,
the west one mirrored with its pins east and the east one unmirrored with
its pins west, across three channels named A, B and C from west to east.
Six columns take 100.3 um of the 172 um width, which leaves channels of
about 23.9 um. Macros abut the west and east core edges, and back-to-back
macros keep only a halo, so no row shorter than 14 um is formed.

Each channel holds the bank engines of the macros that face it, with the
seen and next macros of one bank in the same row. The banks are placed as
below.

=======  ===========  =======================================
Channel  Row          Bank
=======  ===========  =======================================
A        1, 2, 3      0, 1, 2
B        1, 2         3, 4
C        1, 2, 3      5, 6, 7
=======  ===========  =======================================

A bank's slot in its channel is about 820 um2 after halos, and its engine
of about 200 um2 fills a quarter of it. Channel B has no third-row macros.
The crossbar, the eight queues, the sweep sequencer and the frontier merge
sit in that free slot and just south of it, at the centre of the block.

The layouts place the queues beside their banks in the channels instead,
since the centre cannot hold their registers with the wiring that they
bring (section 13.9).

6.3 South part
~~~~~~~~~~~~~~

Below y = 111 um the core has about 19,100 um2, of which 16,300 um2 remain
after the segment buffers. The two segment-buffer macros stand as a facing
pair near the south-west corner, above the segment-in pins, with
``seg_ingress`` between them. The decoder lies east of them, the split and
remote egress south of the crossbar, and the remote ingress above the
remote-in pins at the south-east. ``csr_axi`` and ``clock_reset`` sit at
the west edge beside their pins. The queues need about 2,500 um2 at depth 8
and 3,700 um2 at depth 12.

6.4 Bank bus plan
~~~~~~~~~~~~~~~~~

Eight bank buses of 72 bits ({word[7:0], mask[63:0]}) run from the queues
to the banks, and eight return buses of 64 bits bring sweep results back,
1,088 wires in all. They run north from the centre through the channels
and over the macros on M5 to M7, which the macros leave free (they block
M1 to M4). At the south edge of the macro field the 172 um width offers
about 3,580 M5 and 2,690 M7 vertical tracks, so the buses take under a
fifth of the vertical tracks there.

Each bank bus runs from the bus register of its queue at the centre to one
station register in its bank's channel. The bank reads next in the cycle
after the station and holds the update in its receive register until the
write. Each return bus runs from a bank's result register to the centre. A
result register holds zero outside its bank's slots of the sweep, so the
eight return buses are ORed at the centre into one 64-bit return station.
All banks therefore share one latency in each direction, and the merge
never receives two banks' records for one slot. The planned stations and
layers are listed below, and the measured repeaters and slack go in
section 12.

==========  ====  ===========  ====================  ==========
Bus         Bits  Direction    Station               Layers
==========  ====  ===========  ====================  ==========
Bank 0      72    To bank      Channel A, row 1      M5 to M7
Bank 1      72    To bank      Channel A, row 2      M5 to M7
Bank 2      72    To bank      Channel A, row 3      M5 to M7
Bank 3      72    To bank      Channel B, row 1      M5 to M7
Bank 4      72    To bank      Channel B, row 2      M5 to M7
Bank 5      72    To bank      Channel C, row 1      M5 to M7
Bank 6      72    To bank      Channel C, row 2      M5 to M7
Bank 7      72    To bank      Channel C, row 3      M5 to M7
Return 0    64    To centre    Centre, after the OR  M5 to M7
Return 1    64    To centre    Centre, after the OR  M5 to M7
Return 2    64    To centre    Centre, after the OR  M5 to M7
Return 3    64    To centre    Centre, after the OR  M5 to M7
Return 4    64    To centre    Centre, after the OR  M5 to M7
Return 5    64    To centre    Centre, after the OR  M5 to M7
Return 6    64    To centre    Centre, after the OR  M5 to M7
Return 7    64    To centre    Centre, after the OR  M5 to M7
==========  ====  ===========  ====================  ==========

6.5 SRAM hold
~~~~~~~~~~~~~

The macros' inputs need about 50 ps of hold at all corners. Met with
buffers, that would be about five on each of the 1,460 macro inputs, or
7,300 cells and 580 um2. The SRAM clock pins are therefore taken off the
macro tree and hung on the register tree about 50 ps ahead of the
registers that drive them, which the short input paths can afford. The
outline allows for the hold buffers that remain.

6.6 Power grid
~~~~~~~~~~~~~~

The grid has M1 and M2 rails, sparse M5 straps that tie the rails and the
macros' M4 pins, and the main straps on M8 (horizontal) and M9 (vertical).
The block's supply pins are its M9 straps. Signals route on M1 to M7 and
never on M8 or M9.

----------------
7 Timing budgets
----------------

7.1 Register to register
~~~~~~~~~~~~~~~~~~~~~~~~

At the SS corner (0.63 V, 100 C) a register-to-register path on clk has the
budget below. The flop and OCV terms are estimates until the first timing
run.

===============================================  ===========
Item                                             ps
===============================================  ===========
Clock period                                     1,000
Setup uncertainty                                -30
Flop clock-to-output and setup (est.)            -70
5% OCV on the uncommon clock paths (est.)        -50
Left for logic and wire                          850
===============================================  ===========

The SRAM gives its data 218 ps after the clock, or 240 ps derated, so the
read, OR and write of a bank fit in one cycle with room for a forwarding
multiplexer.

7.2 Ports
~~~~~~~~~

The time left inside the block for each interface is its period less the
external budget and the setup uncertainty. Outputs lose the clock insertion
delay from this as well, which section 12 records.

===================  ===========  ===========  ==============
Interface            Period (ps)  Budget (ps)  Left (ps)
===================  ===========  ===========  ==============
``seg_``, ``fr_``    1,000        400          570
``ro_``              1,000        500          470
``ri_``              1,000        550          420
Control              1,000        500          470
``s_axi_``           2,000        900          1,070
``scan_`` (shift)    10,000       5,000        4,970
===================  ===========  ===========  ==============

7.3 Remote update latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The remote update takes four stages against the interface's bound of
seven, so three cycles are held in reserve. The stages are listed below
with the wire distance to the farthest bank (0 or 5, row 1).

====  ===================================================  ================  =============
Edge  Register                                             Place             Distance (um)
====  ===================================================  ================  =============
0     Input register at the ``ri_`` pins                   South-east edge
1     Bus register of the idle queue, reached directly     Centre            170
2     Bus station                                          Bank channel      170
3     Next SRAM captures the read address, receive         Macro pins        15
      register loads
4     Read data ORed with the mask, next SRAM write        Macro pins        15
====  ===================================================  ================  =============

7.4 Sweep latency
~~~~~~~~~~~~~~~~~

The sweep takes four stages against the interface's bound of six, so two
cycles are held in reserve.

====  ===================================================  ================  =============
Edge  Register                                             Place             Distance (um)
====  ===================================================  ================  =============
0     Seen and next SRAMs capture the address              Macro pins
1     ``next & ~seen`` registered in the bank              Bank channel      15
2     Return station after the OR of the eight buses       Centre            170
3     Frontier merge register                              Centre            20
4     Output register at the ``fr_`` pins                  South edge        110
====  ===================================================  ================  =============

A record waits in neither path unless a queue holds older work or
``fr_ready`` is low. The loop from a sweep read to the return of its output
credit is at most seven cycles, so seven credits keep one read a cycle and
a dense level sweeps in about 2,060 cycles. The sequencer holds nine, one
for each entry of the output FIFO and one for the ``fr_`` register. Four
credits against a loop of six would allow only two reads in three cycles
and stretch the sweep to about 3,070 cycles. A stage added to either path
must keep the latency within its bound and the credit loop within the
credits.

-------------------
8 Power and IR drop
-------------------

The power for IR analysis is estimated below at 1 GHz. The macro figures
are the specification's, and the logic figure is an estimate until the
workload run gives its activity.

=============================  =====  ==========  ==============
Consumer                       Count  Each (mW)   Total (mW)
=============================  =====  ==========  ==============
fakeram_256x64                 16     3           48
fakeram_256x128                2      5           10
Logic and clock tree (est.)                       40 to 70
Block (est.)                                      about 120
=============================  =====  ==========  ==============

At 0.7 V (TT) the block draws about 170 mA. The static drop limit is 3% of
the supply on each rail, about 21 mV at TT, which allows an effective grid
resistance of about 0.12 ohm from the M9 straps to the worst cell. The
bitmap macros draw about 40% of the current and fill the north of the
core, so the M8 and M9 straps are densest over the macro field.

----------------------
9 Area and pin budgets
----------------------

The area budget follows from section 6.1. The queues are the part that
grows with QUEUE_DEPTH, and the centre region holds them at any legal
depth.

=================================  ==============
Item                               Area (um2)
=================================  ==============
Core                               41,430
Macros                             14,045
Standard cells (est.)              7,500
Free for placement and routing     19,885
=================================  ==============

The pin budget per edge is given below. The south edge pins go on the
vertical layers M5 and M7, and the west edge pins on M4 and M6.

=====  =====  ===========  ===========  =======================
Edge   Pins   Length (um)  Pitch (um)   Tracks per pin
=====  =====  ===========  ===========  =======================
South  475    172          0.36         7.5 at the M5 pitch
West   126    241          1.91         40 at the M4 pitch
=====  =====  ===========  ===========  =======================

-------
10 Scan
-------

Scan is full, on eight chains through ``scan_in[7:0]``, ``scan_out[7:0]``
and ``scan_en``. At QUEUE_DEPTH 7 synthesis gives 13,074 flops
(section 2.3), or about 1,640 a chain.
ASAP7 scan flops have only an inverted output and no asynchronous reset,
which the synchronous resets suit. The flops are swapped for scan flops
after the floorplan and the chains are stitched by location after the
first global placement. The clock gates take ``scan_en`` on their test
enable, so in shift all registers, the bus domain's included, see each
scan clock edge. ``scan_en`` is driven by a buffer tree. One load of
1,640 bits takes 16.4 us at 100 MHz.

--------------------
11 Verification plan
--------------------

11.1 Model
~~~~~~~~~~

A Python reference model, written from the specification, encodes lists
and computes the expected bitmaps, remote records and frontier records. Its
cycle-level performance model of the crossbar, queues and banks
(``model/perf_model.py``) predicts the sustained rate at depths 4, 8 and 12
before the RTL is sized. The model's tests include a batch whose path
returns to its source and a run of several units that checks the ordering
rules of the operating sequence, which a single-unit bench cannot show.

11.2 Testbench runs
~~~~~~~~~~~~~~~~~~~

The self-checking testbench is written from the specification by another
author than the RTL. Its runs are listed below, and together they take
under 40 seconds in the simulator.

===============  ========================================================================
Run              Content
===============  ========================================================================
workload         Full input rate, prints ``FIGURE updates_per_cycle`` and gives the
                 activity for power
latency          No contention, prints ``FIGURE remote_latency_cycles`` and
                 ``FIGURE sweep_latency_cycles``, and times a dense-level sweep
same_word        Same-word updates back to back and in the queue head's pop cycle
format           Reference example, slice edges and the top of the ID space, all
                 malformed cases, a segment over 256 windows
backpressure     ``fr_ready`` and ``ro_ready`` toggled every cycle and held low for long
                 stretches, each record counted once
remote_heavy     Mostly remote traffic in both directions
batches          Two batches reusing source bits, sources started as neighbours, a path
                 back to its source, counters after CLEAR
commands         CLEAR and SWEEP during traffic, one cycle after the last window and
                 with a remote record offered as the pass starts, commands while busy,
                 and SWEEP taken while the first window of the open segment waits in
                 the segment port's skid buffer (sequence ``drain_open``)
resets           Each reset alone in mid-traffic, an access in the first cycle after
                 each reset ends, a cut-off segment, ``axi_phase`` misaligned after
                 reset, and the stream ports and AXI handshakes from the first edge of
                 a core reset to its release, with that edge on and off a bus edge,
                 and ``s_axi_bvalid`` and ``s_axi_rvalid`` at a bus reset with a
                 response owed (sequence ``reset_ports``)
registers        Reset values, access, strobes and unmapped offsets
===============  ========================================================================

In the workload run, seven eighths of the decoded neighbours are spread
uniformly over the slice and one eighth over other slices, and remote-in
records arrive at 0.25 per cycle, spread uniformly over the slice. Each
list holds 16 to 64 neighbours, coded as residuals, in segments of 24 to
160 windows. Shorter lists give fewer updates per cycle. The figure counts
the next updates applied by the banks, decoded and remote, per cycle over
the steady part of the run.

11.3 Sign-off
~~~~~~~~~~~~~

``signoff run`` is configured in ``signoff/feu.toml``, which includes the
locked ``signoff/feu.limits.toml``. It runs the testbench on the RTL and
the netlists, with coverage and mutants, and checks equivalence, timing in
both modes at the slow and fast corners, the ports' budgets, the layout,
the power grid and static IR drop, and DRC and LVS. The project's short
scripts measure the rest: the SLVT share (at most 28% of cells),
utilization, clock skew and insertion delay, a scan-shift simulation
through all eight chains, a four-state simulation in which no control
output is unknown after reset, and the bus-plan figures of section 12.

CI runs the lock, design and bench checks of ``signoff run`` on each
landing, the flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), an equivalence check of that flow's last netlist
against the RTL, and the early sign-off check on the placed design. A
short script holds the placed design to the floorplan and scan targets of
sections 6 and 10.

-------------------------
12 Figures to be measured
-------------------------

This section holds the figures that synthesis, layout or the bench must
give. Each row shows the planned value and the measured one, from the run
records in ``runs/``.

12.1 Block figures
~~~~~~~~~~~~~~~~~~

The block's figures are listed below. The measured column comes from run
r10: its sign-off report, the own checks on its layout (the unit figures
of section 12.3 among them), and the latency run of the testbench for the
dense-level sweep. Logic power is the power of the standard cells at the
workload's activity, with the SRAMs' 109 mW left out.

=====================================  ====================  ======================
Figure                                 Planned               Measured
=====================================  ====================  ======================
Cells, total                           50,000                50,358
Cells per unit                         Section 2.1           section 12.3
QUEUE_DEPTH                            4 to 12               7, run r05
Flops and longest scan chain           13,074, 1,640         13,074, 1,635
SLVT share of cells                    at most 28%           4.2%
Standard-cell area (um2)               7,500                 7,679, 9,757 placed
Utilization at the floorplan           52%                   52.25%
Core outline (um)                      172 x 241             176.256 x 246.240
Density of each bank channel           about 25%             32.7 to 41.0%
Hold buffers on SRAM inputs            under 7,300           415 of 4,596
Setup WNS and TNS, SS (ps)             0 or more             +63.2, 0
Hold WNS, SS and FF (ps)               0 or more             +30.4, +14.9
Clock insertion delay and skew (ps)    at most 300 and 40    275, 33.9
Logic power, workload activity (mW)    40 to 70              27
Static IR drop, VDD and VSS            at most 3%            2.08%
updates_per_cycle                      3.0 or more           3.08
remote_latency_cycles                  4                     4
sweep_latency_cycles                   4                     4
Dense-level sweep (cycles)             about 2,060           2,056
Sign-off verdict                       SIGNOFF PASS          SIGNOFF PASS
=====================================  ====================  ======================

12.2 Bus plan figures
~~~~~~~~~~~~~~~~~~~~~

The routed figures of each bus of section 6.4 (stations, layers with the
wire length on each, repeaters apart from hold buffers, and the worst
slack on the signed-off parasitics at SS) are a hand-off view, written by
``make views`` and given in the integration notes, section 7. On the layout
of r10 every bus runs on M2 to M7, the bank buses carry at most one
repeater each, and the worst routed slack is 633.8 ps on a bank bus and
337.7 ps on a return bus.

12.3 Unit figures
~~~~~~~~~~~~~~~~~

The figures below are measured by ``make check-unit-figures``
(``scripts/unit_figures.py``) on the layout of r10, whose final DEF
(sha256 4d245547bad491b4) is the one that the current flow rebuilds. The
netlist is flat and only registers, macros and tie cells keep their unit's
instance path. Every other cell of synthesis, and the logic that timing
repair remapped, is given the unit of the nearest named cells that it
drives, or of those that drive it where it drives none. A unit that is
only logic between the registers of other units is therefore counted with
the unit whose registers it feeds. The crossbar's grant and steering logic
falls to ``bank_queue`` in this way, and the counts of ``scatter_xbar``,
``level_sweep`` and ``clock_reset`` are only their registers and the logic
in front of them. Cells that the layout adds are counted in groups of their
own, by the names that the flow gives them.

The cells of each unit and group are listed below against the estimate of
section 2.1. The groups and units add up to the 61,343 placed standard
cells of the final DEF.

========================  ========  ======  ======  ==========
Unit or group             Estimate  Named   Cells   Area (um2)
========================  ========  ======  ======  ==========
``seg_ingress``           2,000     342     772     182.6
``list_decoder``          11,000    2,132   12,958  1,969.5
``vertex_split``          1,000     519     1,036   246.8
``remote_egress``         3,000     876     2,357   519.4
``remote_ingress``        500       230     564     116.9
``scatter_xbar``          4,000     8       57      6.6
``bank_queue`` x 8        15,000    5,992   23,112  3,990.1
``bitmap_bank`` x 8       8,000     1,688   5,877   919.7
``level_sweep``           1,000     56      207     34.9
``frontier_merge``        3,000     917     2,043   455.0
``csr_axi``               2,500     314     1,444   221.3
``clock_reset``           500       8       14      3.1
Units                     51,500    13,082  50,441  8,666.1
Hold buffers                                4,596   368.7
Repair buffers                              3,830   275.9
Clock tree                                  1,349   344.6
Port buffers                                588     44.0
Scan enable and output                      539     57.8
Placed standard cells                       61,343  9,757.1
========================  ========  ======  ======  ==========

The bank queues with the crossbar's logic come to 23,112 cells, 1.5 times
the estimate and about 2,800 more than the queues alone at depth 8 in the
trial synthesis. The list decoder is 1.2 times its estimate. The SRAM
macros, 6,223 taps and end caps and the fill cells are not counted above.

A bank channel is the space between a mirrored bitmap column and the
unmirrored column east of it, over the height of the macros of both. Its
box is taken from the macro placement in the database. The density is the
standard-cell area inside the box over the row area inside it, less the
taps and end caps. Channel B has macros in rows 1 and 2 only, so its box
ends at the south edge of row 2. The densities are listed below.

=======  ===============  ===============  ==========  ===========  =====  ====  =======
Channel  Box x (um)       Box y (um)       Rows (um2)  Cells (um2)  Cells  Hold  Density
=======  ===============  ===============  ==========  ===========  =====  ====  =======
A        19.0 to 43.0     121.4 to 248.4   2,756.0     900.0        5,733  431   32.7%
B        78.4 to 102.4    163.9 to 248.4   1,833.9     726.9        4,766  478   39.6%
C        137.9 to 161.8   121.4 to 248.4   2,742.3     1,123.5      7,197  577   41.0%
=======  ===============  ===============  ==========  ===========  =====  ====  =======

Queue cells were placed in all three channels, against the plan that keeps
the queues at the centre. Channels B and C still hold queues, with 477 and
758 um2 of ``bank_queue`` cells, among them 771 registers of the queues of
banks 0 and 3 in B and 1,231 of banks 5 and 6 in C. Channel A held the
bank engines and only 23 um2 of ``bank_queue`` cells in r09. It now holds
427 um2 of ``bank_queue`` cells beside 364 um2 of bank engines, and its 682
queue registers are mostly those of bank 1 (553). The three channels are
therefore closer in density than in r09, where A stood at 16.2%.

The check holds each channel to 55%, the target density of global
placement, so that a channel above it must have been filled after
placement. The densest channel of r10 stands at 41.0%.

The hold buffers come from three repairs, whose counts are read from the
stage logs: 2,404 after the clock tree, 882 on the global routes and 1,310
in the routed-design ECO, which repairs hold at FF to a 10 ps margin. They
are classed below by the pins that their output finally reaches, through
any other buffers of the layout. A scan input is the ``SI`` pin of a scan
flop or a ``scan_out`` port.

=================================  =======
Load of the hold buffer            Buffers
=================================  =======
Scan input                         2,423
Functional path                    1,649
SRAM input                         415
Functional path and scan input     109
All                                4,596
=================================  =======

The ECO's buffers were told apart by comparing the hold buffers of the
final DEF with those of the routed design before the ECO, as named in its
parasitics (``build/route/route.spef``). None of the 1,310 is on an SRAM
input. They reach scan inputs (836), functional paths (432) or both (42).
By the origin of each cell, 820 stand in the south part, 294 in the channel
boxes (115 in A, 56 in B and 123 in C), 98 in the free slot of channel B at
the centre, 97 along the south edge of the macro field and one elsewhere.
This comparison was made once on r10 and is not part of the check.

The 415 buffers on SRAM inputs, all placed before the ECO, sit on 304 of
the 1,460 data and control inputs of the macros, against the 7,300 that
section 6.5 reckons for hold met with buffers alone. The early SRAM clocks
of section 6.5 thus leave hold buffers on about a fifth of the inputs. More
than half of the hold buffers serve the scan chains, where a flop's output
drives the next flop's ``SI`` with little wire between them.

---------------------------------------
13 Speed grade of 1.1 GHz (release 1.2)
---------------------------------------

13.1 What the grade is
~~~~~~~~~~~~~~~~~~~~~~

The accelerator's faster bin runs its tiles at 1.1 GHz. The grade is a
second layout of release 1.1's function (``rtl/`` with the change of
release 1.1 applied) for a core clock of 909 ps, and it drops into the same
tile as the 1.0 GHz grade. It is synthesized, placed and routed afresh; no
RTL changes. Its limits are the specification's for the grade
(``signoff/feu_1100.limits.toml``), and its sign-off configuration is
``signoff/feu_1100.toml``.

The following stay as in release 1.0 and 1.1, and the grade's frozen check
holds the first four of them against release 1.0's routed layout:

* the outline (die 180.792 x 250.560 um, core 176.256 x 246.240 um);
* the ports, their pins (layer, shape and place) and the pin order;
* the macros, their placement and orientation (the same floorplan script and
  settings place them);
* the routing layers (signals on M2 to M7, supply straps on M5, M8 and M9)
  and the power grid;
* eight scan chains through ``scan_in[7:0]`` and ``scan_out[7:0]``, stitched
  by location on the grade's own placement, so the order of the flops in
  each chain is the grade's own;
* the port budgets, which are absolute: the stream engine's and the router's
  delays do not scale with the grade;
* the fixed cycle latencies (remote update 4 cycles, sweep 4 cycles, nine
  output credits), since the RTL is the same;
* the interface, whose bus clock is two core cycles long and high for half
  a core cycle: 2.0 ns at 500 MHz in the 1.0 GHz grade and 1,818 ps at
  550 MHz in this one (interface specification, section 8.1).

The placement, the clock tree and the routing are the grade's own, and so
are its settings and constraints (``constraints/feu_1100/``,
``flow/feu_1100/``).

13.2 Clocks
~~~~~~~~~~~

===========  ==============================  ==========  ==========  ======
Clock        Source                          Period      High        Mode
===========  ==============================  ==========  ==========  ======
clk          Port ``clk``                    909 ps      454.5 ps    func
axi_clk      ``clock_gate`` output on clk    1,818 ps    454.5 ps    func
scan_clk     Port ``clk``                    10.0 ns     5.0 ns      shift
===========  ==============================  ==========  ==========  ======

The bus clock is still the core clock gated on every other cycle, so it runs
at 550 MHz and stays synchronous to clk, with no crossing. Uncertainty (30 ps
setup, 8 ps hold) and the 5% OCV derates are those of section 4.

13.3 Register-to-register budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================================  ===========
Item                                             ps
===============================================  ===========
Clock period                                     909
Setup uncertainty                                -30
Flop clock-to-output and setup (est.)            -70
5% OCV on the uncommon clock paths (est.)        -50
Left for logic and wire                          759
===============================================  ===========

At 1.0 GHz the three worst paths of r10 (the decoder's ``head_stops`` and
``head_counts`` to ``remain``, and ``ring`` to ``fill``) carried 816 to
852 ps of data through 22 to 25 cells, with their capture clock 37 to 52 ps
ahead of the launch clock. At 909 ps the same paths fail by 19 to 28 ps.
The grade takes that from four places, each at its cause: synthesis at the
grade's clock (it maps the decoder's cones for 909 ps from the start), the
Vt plan of section 13.6, a clock tree that does not capture early on these
paths, and placement of the decoder compact beside its byte ring.

Release 1.1's pass-end logic is the other class. Timed at 909 ps, r12's
worst paths run from bank 6's ``station_valid_q`` in channel C across the
macro field to the sequencer's ``record_seen_q`` and ``sweep_empty``
(-43.3 and -40.6 ps), through the AND of the eight banks' station valids.
The grade synthesizes that AND at 909 ps and places the sequencer's
pass-end logic where the eight banks' paths meet. r12 timed at 909 ps
failed on 65 endpoints in all, with a TNS of -530 ps.

13.4 Ports
~~~~~~~~~~

The time left inside the block is the period less the external budget and
the setup uncertainty, as in section 7.2. At the tile, the early and late
derates on the clock paths to the block and its neighbours cost every port
path 10% of the insertion delay (section 4), which the register budget's OCV
term does not cover. The table gives the worst port slack at SS of release
1.1 (r12), that slack less the 91 ps (182 ps on the bus clock) that the
shorter period takes, and the same less 10% of r12's insertion of 274.7 ps,
as a first estimate for the grade before any repair.

==================  ======  ======  ======  ==========  ===============  ==============
Interface           Period  Budget  Left    r12 (SS)    Less the period  Less the tile
==================  ======  ======  ======  ==========  ===============  ==============
``seg_`` inputs     909     400     479     +170.9      +79.9            +52.4
``seg_ready``       909     400     479     +355.3      +264.3           +236.8
``fr_`` outputs     909     400     479     +231.6      +140.6           +113.1
``fr_ready``        909     400     479     +83.0       -8.0             -35.5
``ro_`` outputs     909     500     379     +186.2      +95.2            +67.7
``ro_ready``        909     500     379     +104.7      +13.7            -13.8
``ri_`` inputs      909     550     329     +121.4      +30.4            +2.9
``ri_ready``        909     550     329     +210.6      +119.6           +92.1
Control             909     500     379     +188.6      +97.6            +70.1
``scan_`` (func)    909     500     379     +172.7      +81.7            +54.2
``s_axi_`` inputs   1,818   900     888     +496.6      +314.6           +287.1
``s_axi_`` outputs  1,818   900     888     +800.7      +618.7           +591.2
``scan_`` (shift)   10,000  5,000   4,970   unchanged   unchanged        unchanged
==================  ======  ======  ======  ==========  ===============  ==============

Three ports fall short: ``fr_ready``, ``ro_ready`` and the ``ri_`` inputs.
At 1.0 GHz the trees of ``fr_ready`` and ``ro_ready`` were built for a slack
that they had to spare. ``fr_ready`` fails first at the output FIFO's count
in the frontier merge at the centre, about 110 um from the pins, and not at
the 129 load enables of the ``fr_`` register. The grade therefore repairs
every port path to at least 30 ps of block slack at SS, 10% of the
insertion bound, by the buffer trees of these inputs and the placement of
the logic that they reach. The budgets are the specification's and are not
moved.

13.5 SRAM paths
~~~~~~~~~~~~~~~

The macros' Liberty is a typical view, derated by 10% as in section 3. A
read gives data 218 ps after the clock, 240 ps derated. The SRAM clock pins
lead the registers that drive them by about 50 ps (section 6.5).

============================================  ===========  ===========
Item (ps)                                     Read path    Write path
============================================  ===========  ===========
Clock period                                  909          909
Setup uncertainty                             -30          -30
Launch: SRAM clock-to-data, derated           -240         n/a
Launch: flop clock-to-output (est.)           n/a          -80
SRAM clock lead                               +50          -50
Capture: flop setup (est.) or SRAM setup      -20          -50
5% OCV on the uncommon clock paths (est.)     -40          -40
Left for logic and wire                       629          659
============================================  ===========  ===========

The read path (read data, OR with the mask and the write-back in one cycle,
section 7.1) leaves and enters the same macro clock pin, so it has no lead
or OCV term and ends at the SRAM's 50 ps setup. It keeps 589 ps for its
logic at 909 ps. The hold of the macro inputs (50 ps) is met by the clock
lead as at 1.0 GHz, since hold does not depend on the period.

13.6 Vt plan
~~~~~~~~~~~~

Synthesis maps to RVT, LVT and SLVT cells at the grade's clock, and the
layout's repair may use all three. The SLVT share stays at most 28% of the
cells, the specification's bound, which ``check-slvt`` holds. Synthesis at
909 ps gave 7.9% SLVT and 9.6% LVT (at 1.0 GHz: 4.9% and 5.4%), and the
layout is expected to stay under 15% SLVT. SLVT leaks about ten times more
than RVT, so power is read at the workload's activity (section 13.8) with
the share that the layout ends at.

13.7 Clock tree and hold
~~~~~~~~~~~~~~~~~~~~~~~~

The bounds of section 4 hold for the grade: insertion at most 300 ps and
setup and hold skew between flops at most 40 ps at SS. The insertion bound
keeps the tile's derate cost on the port paths to 30 ps, 10% of a 300 ps
tree at either clock, and that cost is carried in the port repair target of
section 13.4 and not in the register budget. The setup skew bound keeps the
setup uncertainty's 30 ps and 10 ps more, 5.3% of the 759 ps logic share
against 4.7% of 850 ps at 1.0 GHz.

The hold basis of the skew bound does not close by itself: 67 ps of RVT
clock-to-output less 20 ps of hold and 8 ps of uncertainty leaves 39 ps,
and the grade's synthesis maps 464 of its 13,076 flops (3.5%) to LVT and
SLVT, which are faster. Back-to-back flops at the full skew are therefore
met by the hold repair at FF, and not by the bound alone. Hold is repaired
at FF to 10 ps in the routed design, as at 1.0 GHz, because the margin
covers the gap between the flow's timing and sign-off's and flat timing at
the top, and neither depends on the period.

The SRAM clock pins lead the registers that drive them by 50 ps, set per
macro by the tree stage. In r12 the lead on the address registers ranged
from 24 to 80 ps before derates, and the worst write path (the sequencer to
bank 5's seen macro) saw 100 ps. The grade reports each macro's lead in its
clock stage and keeps the write paths from the centre to channel C within
the 659 ps of section 13.5.

13.8 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts each macro at its own Liberty power at the workload's
activity plus the specification's figure, which is scaled with the clock.
The estimate is listed below.

=============================  =====  ==========  ==============
Consumer                       Count  Each (mW)   Total (mW)
=============================  =====  ==========  ==============
fakeram_256x64                 16     3.3         52.8
fakeram_256x128                2      5.5         11.0
Macros' Liberty power (est.)   18                 about 56
Logic and clock tree (est.)                       30 to 40
Block (est.)                                      about 150 to 160
=============================  =====  ==========  ==============

Release 1.1 read 136 mW at the workload's activity, 109 mW of it in the
SRAMs (51.1 mW of Liberty power and 58 mW of the specification's figures).
At 1.1 GHz the switching power rises with the clock and the leakage with the
LVT and SLVT share. Static IR drop was 2.08% at 1.0 GHz, and with the same
grid and about 10% more current it is expected near 2.3%, against the limit
of 3%.

13.9 Bank queues, density and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade was decided on the trials of run r15, whose figures are listed
below against the first layout (r14).

=================================  ======================  ======================================
Decision                           r14                     Trial and outcome
=================================  ======================  ======================================
Bank queues beside their banks     Channels at 37.9% to    Queue registers held to the centre:
in the channels                    43.3%                   channels at 24.9% at most, but
                                                           16,380 tracks of overflow, +5.2 ps
                                                           and 94 ps of skew
Placement density 50% (55% at      2 tracks of overflow    No overflow in eleven builds at 50%,
1.0 GHz)                           at 55%                  1 to 4 tracks in every build at 55%
Hold margins of release 1.0        4,897 hold buffers      10 ps in place of 15 ps at the tree
(15 ps, 10 ps at FF routed)                                and global route: 5,030 against 4,866.
                                                           4,493 in the chosen layout
Gates ICGx3 where their            Hold skew -47.3 ps      -40.4 ps at 50%, the best of the
registers arrive 8 ps late                                 trials that left no overflow
=================================  ======================  ======================================

Section 6.2 is corrected accordingly for both grades: the queues stand
beside their banks, and the channel-density check holds each channel to
the placement density. The hold buffers do not depend on the period, and
more than half of them serve the scan chains, as at 1.0 GHz (section
12.3). The hold skew of the grade misses the bound of section 13.7 by
0.4 ps between the remote ingress and the banks' bus registers, which are
some 150 um apart and joined by the direct remote path. Hold is repaired
on those paths, and the miss is listed as an open item.

13.10 What the grade measures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is held to the same own checks as release 1.0 on its own layout
(scan shift through every chain, the four-state check after reset, the
latency run, SLVT share, clock report against section 13.7, bus plan,
floorplan, unit figures and channel densities, global-route overflow) and
to the whole sign-off of ``signoff/feu_1100.toml``. Its figures are given in
the run records and the release notes against release 1.1's.

14 Power and area recovery (release 1.3)
----------------------------------------

14.1 What is recovered
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (configuration ``feu_lp``) is a new layout of release 1.1's
function at 1.0 GHz on release 1.0's outline, pins, pin order, macros,
layers, grid, constraints and port budgets. Its standard cells must draw at
most 24.2 mW at the workload's activity (``power_mw - macro_power_mw``) and
cover at most 9,370 um2, at least 10% and 4% below release 1.1 (26.85 mW and
9,759 um2 in r12). The RTL, the testbench and the constraints are those of
release 1.1, and the new steps are settings of the layout stages that stay
off for releases 1.0 to 1.2.

14.2 Where the power goes
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout was broken down from sign-off's instance power at TT
with the workload's activity (r17, ``scripts/power_groups.py``). The
registers' internal power was split into clock pins and the rest by
``scripts/register_clock_power.tcl``, which holds every register pin but the
clock still and computes again. The table gives the groups.

===============================  ======  ==========  ==========
Group (r12)                      Cells   Power (mW)  Area (um2)
===============================  ======  ==========  ==========
Registers, clock pins            13,076  11.20       4,768.2
Registers, other pins and Q              1.14
Clock-tree buffers and nets      1,349   9.35        344.6
Clock gates and gated nets       929     1.04        243.8
Other logic and remapped logic   36,456  2.42        3,656.4
Repair buffers                   3,830   1.17        275.9
Hold buffers                     4,596   0.33        368.7
Port and scan buffers            1,127   0.20        101.8
Total                                    26.85       9,759.4
===============================  ======  ==========  ==========

Leakage at TT is 0.05 mW in all, so Vt changes act through internal power
alone there. The register clock pins are fixed by the RTL and the clock
gating that synthesis inferred. The recovery therefore lies in the clock
tree (9.35 mW and 344.6 um2), the hold buffers (368.7 um2) and the repair
and Vt mix of the logic.

14.3 Sources and expected savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The savings are listed below by source, each with the stage that takes it.
The expected figures come from the breakdown, and the measured ones from
sign-off's power run of trial G11 (r18) grouped in the same way.

=====================================  ==============  ========  ========  ========
Source                                 Stage           Expected  G11       Area
                                                       (mW)      (mW)      (um2)
=====================================  ==============  ========  ========  ========
882 BUFx12f behind the gates (1.65 mW  Tree, leaves    -1.5      -1.45
internal), sized down
Trunk leaves, 284 BUFx12 among 333     Tree, leaves    -0.8      -1.26
(1.88 mW internal), sized down
Upper tree, 115 buffers, grown to 166  Tree            0         +0.29
Lighter load on the gates              Tree            -0.25     -0.29
Tree in all                                                                -204
Hold buffers from 4,596 to about       Tree, ECO       -0.1      -0.05     -178
2,300, chains stitched by clock net
LVT and SLVT logic to RVT with slack   Tree            -0.1      -0.08     -75
Registers                              Tree            0         -0.10
Total                                                  -2.75     -2.99     -432
=====================================  ==============  ========  ========  ========

The area goal needs the scan chains as well as the tree, and leaves 42 um2
of margin in G11. The power goal leaves 0.34 mW.

14.4 Margins kept
~~~~~~~~~~~~~~~~~

Setup is repaired to 20 ps at SS at every stage, and hold to 10 ps at FF
in the routed design's ECO, as in release 1.0. Before routing, hold is met
to 10 ps at FF instead of 15 ps. The routed ECO repairs to its own 10 ps
on extracted wires in any case. On the release settings 15 ps before
routing ended with 2,365 hold buffers and 10 ps with 2,322 (r19, trials H2
and H1), so the 5 ps more bought buffers twice on the same ends.

14.5 Vt plan and leakage
~~~~~~~~~~~~~~~~~~~~~~~~

In the kit's TT Liberty an RVT cell draws less internal power than its LVT
and SLVT twins, and the RVT registers draw less clock-pin power than LVT
ones. The registers and the clock gates therefore keep RVT. After the
tree's setup repair, logic whose worst setup slack at SS exceeds 150, 100,
70 and then 50 ps moves to RVT, with timing updated between the steps and
the setup repair run again. The SLVT share stays under the limit of the
SLVT check, and leakage at TT is expected below 0.05 mW.

14.6 Hold-buffer target
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has 4,596 hold buffers, 2,530 of them on scan inputs when
counted by their load as in section 12.3. The target is at most 2,300 in
all. The scan chains are stitched again behind the tree (section 14.8), so
that most of their links join flops on one clock net. The unit-figures
check of feu_lp fails above the target.

The hold repair pads an end by whole cells. With the buffers that the
other repairs use it took BUFx2 (about 14 ps at FF for 0.073 um2) and
BUFx4, and in r19's layout 733 of its 2,317 hold buffers drove another.
The kit's RVT delay cells HB1xp67 to HB4xp67 give about 18 to 42 ps at FF
for 0.058 to 0.102 um2, so feu_lp's hold repair may take them
(``hold_cells`` in ``flow/feu_lp/route_settings.tcl``), and only the hold
repair: the flow's list of cells not to use (``flow/settings.tcl``) keeps
the xp67 cells out of every other repair. feu_lp's clock leaves have used
HB1xp67 and HB2xp67 since r19, routed and passed by sign-off's DRC.

14.7 Clock tree bounds
~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in release 1.0 with BUFx12 and BUFx12f, and each
buffer that drives registers alone is then sized from HB2xp67 up to
BUFx12f, RVT before LVT at each size, to the slowest cell that keeps its
registers within 12 ps of their arrival on the builder's cell and their
edges within 80 ps at SS. The registers' clock-pin energy changes by less
than 1% with the edge. After routing, the ECO moves each such leaf one cell
a round towards the mean register arrival until it lies within 12 ps, and
grows any leaf whose registers see an edge over 80 ps on the extracted
wires, so that sign-off's limit of 60 ps at TT holds. The bounds are those of section 4 at
SS: insertion at most 300 ps and skew between flops joined by a path at
most 40 ps, read by the clock report on the final layout.

14.8 Scan chain order
~~~~~~~~~~~~~~~~~~~~~

Each of the eight chains keeps the flops of its band of the placement,
1,634 or 1,635 of them, so its length, inversion and pins stay as in
release 1.0. Behind the tree the flops of a chain are grouped by their
clock net. The nets nearest the chain's scan input and scan output open
and close it beside its pins, their flops ordered by distance to the pin,
so that no long wire to a pin is lined with repair buffers. The others are binned by their mean arrival at SS, 3 ps a bin,
latest first, and the chain crosses its band once a bin, east and west in
turn, taking the flops of each net together. No lockup latch is used.

Most links (11,585 of 13,068 in trial G12) then join flops of one clock
net, which share their whole clock path, and meet hold at FF by their
order. The links between nets see the skew of their unshared branches and
the derates on them, and their hold at FF is met by the hold repair, which
put about 450 buffers on scan inputs (release 1.1: 2,532). In shift mode
``scan_en`` is held at 1, and the timer then passes only the falling edge
of the scan clock through the clock gates. The scan-input hold of the
gated flops therefore rests on the functional mode's check at FF, which
times every link over the same wires and tree. The order is written to
``scan_chains.txt`` in the layout's route folder, which the scan-shift
check and the views read.

14.9 What stays unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, macro places, pins and their order, power grid, routing
layers, placement density, SRAM clock taps, port buffers and both modes'
constraints are release 1.0's. The frozen check of sign-off holds ports,
pins, pin order and outline against release 1.0's routed DEF. Placement and
the clock tree are new, because the tree's cells and the chains' order are
what the recovery changes.

15 Tape-out base with spare cells (release 1.4)
-----------------------------------------------

15.1 What the base is
~~~~~~~~~~~~~~~~~~~~~

Release 1.4 (configuration ``feu_sp``) is the layout that goes to tape-out.
It is release 1.3's function and method, the patched copy of release 1.1
with the settings of ``flow/feu_lp``, laid out afresh with spare cells, so
that a functional change after the base masks are ordered can be made in
metal alone. It keeps release 1.0's outline, pins, pin order, macros,
layers, grid and port budgets, and it is held to release 1.3's goals: at
most 24.2 mW of standard-cell power (``power_mw - macro_power_mw``) and at
most 9,370 um2 of cell area, spares included. Release 1.3 left 0.52 mW and
111 um2 under them (r20). Two things change besides the spares: the clock
tree's leaves take buffers only, and shift mode times the scan inputs of
the gated flops. The function also differs from release 1.3's in the reset
timing and the command drain (interface specification, sections 5.2 and
8).

15.2 Spare-cell mix
~~~~~~~~~~~~~~~~~~~

The mix is taken from the design itself. Release 1.1's change used 20
cells: two scan flops, four AND2, two inverters, two NOR3, two NOR5, and
one each of OAI21, NAND2, AND3, AND5, OR2, OR5, NOR4 and AO33. The mapped
logic of release 1.3 is led by INVx1 (10,945), AO332x1, OA332x1, AO32x1,
OA21x2 and AO21x1, and its two-input gates are mostly AND2x2, OR2x2,
NOR2x1 and NAND2x1, all in RVT. A group therefore holds the cells below,
every fourth group a clock gate as well.

=====================  =========  ============  ======  ==========
Cell                   Per group  Use           Count   Area (um2)
=====================  =========  ============  ======  ==========
INVx1_ASAP7_75t_R      2          logic         142     6.21
NAND2x1_ASAP7_75t_R    1          logic         71      6.21
NOR2x1_ASAP7_75t_R     1          logic         71      6.21
AOI21x1_ASAP7_75t_R    1          logic         71      8.29
OAI21x1_ASAP7_75t_R    1          logic         71      8.29
XOR2x2_ASAP7_75t_R     1          logic         71      11.39
AND2x2_ASAP7_75t_R     1          logic         71      6.21
AO32x1_ASAP7_75t_R     1          logic         71      8.29
BUFx4_ASAP7_75t_R      1          long wires    71      7.25
SDFHx1_ASAP7_75t_R     1          register      71      25.88
ICGx1_ASAP7_75t_R      1 in 4     clock gate    18      4.73
TIELOx1_ASAP7_75t_R    1          input ties    71      3.10
Total                                           870     102.06
=====================  =========  ============  ======  ==========

The 799 spares (tie cells not counted) are 1.37% of the 58,440 placed
standard cells of the release layout (r24), counted without fillers, tap
cells and macros. Wider
functions are built from several gates of a group, as the five-input
terms of release 1.1's change would be. BUFx4 drives a wire across a bank
channel and a macro column (about 60 um, on M6 over the macros, which
block M1 to M4) with an edge of 54 ps at the far end at SS, within the
slew limit. SDFHx1 and ICGx1 are the design's own scan flop and clock
gate. A register that needs the synchronous reset takes it through a
group's AND2 or NOR2, since SDFHx1 has no reset pin, so the reset gate
counts among the gates of a change.

15.3 Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every placed standard cell must lie within 30 um (Manhattan) of a group's
centre and of a spare flop. The groups are sited on the global placement,
where the logic has found its places but no repair or clock buffer has been
added yet. Design repair later puts the port buffers at the block's pins,
and the hold repair puts buffers at the SRAMs' pins, where no logic stands
at that stage, so every signal pin of the block and every connected signal
pin of a macro counts as a point to cover as well. Repair also lines the
wires between the scan pins and their chains with buffers along the pin
edge, where no logic stands. The chains keep their flops through the
restitch and end at the flops nearest their pins, so points every 4 um
along each such wire, from the pin along its edge to the height of the
chain's nearest flop and across to it, count too (in r24 the first
layout of the mended RTL had such buffers 37.6 um from a group). Twelve groups are
seeded first, one at the median cell of each of the eight bank queues
(three channels), the list decoder, the scatter crossbar, the level sweep
and the register block (``u_csr_axi``). The rest are chosen greedily, each
at a cell or pin that covers the most cells and pins not yet within 24 um
of a group, until all are covered and at least 54 groups stand
(``scripts/spare_sites.py``). The cover takes 71 groups (r24). Each group is
then set side by side in one row, at the nearest span that no tap cell,
macro or macro halo takes, with its flop in the middle, and fixed before
the design is legalized around it. Of the 6 um to the bound, half a
group's row (3 um) is taken by its width, and the rest by the move to a
free span and by the cells that the later stages move or add. The margin
is no guarantee: ``check-spares`` reads the distances on each final
layout, and fails a group whose cells stand more than 10 um from its
centre. Tap cells and fillers are not counted.

A change pays for its distance in delay. At SS an INVx1 that drives 25 um
of wire on M2 to M5 into a spare gate gains 34 to 42 ps, and three spare
gates (AND2x2, NAND2x1, AO32x1) add about 88 ps, so a change of one flop
and three gates 25 um from its logic needs about 130 ps of setup slack at
the flop that it feeds. On the first layout of feu_sp (r22), 321 of the
1,692 endpoints in channel C and 204 of the 2,384 in the decoder have
less (design review, S3). A change there must be planned against the
sign-off's slack at its endpoints, and may need a group's BUFx4 to drive
the wire.

15.4 How the spares are made and held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are created in the placement stage after the timing-driven
global placement and before design repair (``flow/spare_cells.tcl``). Each
group's cells are set side by side at its site and legalized with the rest
of the design, and then given the placement status FIRM, which detailed
placement, the tree and the routed design's ECO treat as fixed. Their
instance names are ``spare_<group>_<function>_<n>`` (for example
``spare_g07_nand2_0``), so that a later change finds a group by query. The
placement stage writes their record (instance, cell, group, seeded unit,
place and orientation) to ``spare_cells.txt`` in the layout's placement
folder.

Every spare input is tied low through the group's own TIELOx1, whose net
``spare_<group>_low`` is marked dont_touch, and every output is left
unconnected. The gates, buffers, clock gates and tie cells are marked
dont_touch when they are made, so that design repair, the timing and hold
repairs, buffer removal, the Vt recovery (which also moves only LVT and
SLVT cells, while the spares are RVT) and the routed design's ECO leave
them as they are. A spare flop marked dont_touch stops the tree builder,
so the flops are marked once the tree is built.

The spare flops hang on the clock tree: their clock pins join ``clk``
before the tree is built, and the builder takes them as sinks. A change
that uses one then needs no new clock wire, and the flop's arrival is
already inside the tree's skew. The builder does not always put a spare
flop on the leaf of the registers beside it: on the first layout 22 of
the 54 shared a leaf with another spare flop, and the spare flops arrived
from -14.1 to +16.1 ps off the mean of the registers within 10 um at SS
(-6.7 to +13.4 ps at FF). A change on a spare flop must carry that skew,
and a metal-only change has no delay cell to pad a hold path. The cost is the clock
power of 76 register clock pins, about 0.09 mW at the 1.2 uW that each
drew on the first layout (design review, S6), and a share of their
leaves. A spare clock gate has
its clock pin tied low, since a gate on the tree with nothing behind it
would be a branch that the builder cannot balance. A change that uses one
joins its clock pin to the nearest leaf net.

The spare flops are not on the scan chains, whose length, order and pins
stay those of the clock-ordered stitching (section 14.8). Their scan
enable and scan input are tied low. A functional register without scan
would break the block's full scan, so a change that uses a spare flop
joins it to the chain of its band: one link is cut, the flop's SI takes
the link's driver and its QN the link's load, and its SE moves from the
tie net to the ``scan_en`` net. That lengthens the chain by one flop and
inverts the rest of it, which the chain's expected pattern in the
scan-shift check and the views' chain order must then follow.

15.5 Clock-tree leaves
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's final layout (DEF e6068e6b) has 575 tree leaves on delay
cells: 547 HB1xp67_ASAP7_75t_L and 28 HB2xp67_ASAP7_75t_L, among 1,241
leaves that drive registers alone. Their large delay moves with the supply
more than a buffer's does, which a production tree does not carry. In
feu_sp the leaf list of section 14.7 starts at BUFx2_ASAP7_75t_R, the
slowest buffer, and holds buffers only. Delay cells stay allowed for the
hold repair (``hold_cells``). The leaves that took delay cells move to
BUFx2_R, which costs 0.015 um2 for each of the 547 HB1xp67 leaves (the
28 HB2xp67 have the area of a BUFx2), 8.2 um2 in all, and their
difference in internal power, which the breakdown of the first layout
gives. In release 1.3's trials, the gated groups on BUFx2 came out up to
30 ps ahead of the trunk (r18), so the bounds of section 14.7 (skew at
most 40 ps and insertion at most 300 ps at SS) are read by the clock
report on the final layout. In feu_sp's release layout (r22) the 1,214
leaves are 841 BUFx2_R, 187 BUFx3_L, 128 BUFx4f_L, 36 BUFx2_L, 10
BUFx6f_L and 12 other buffers, and no delay cell.

15.6 Shift mode
~~~~~~~~~~~~~~~

In release 1.3's shift constraints ``scan_en`` is held at 1, which makes
the clock gates' test enable a constant 1 and, in OpenSTA with the kit's
Liberty, leaves the scan inputs of the gated flops without a check in
shift mode (design review, L3).
The cause, found from the gate's Liberty and the timer's arcs, and the
mend in ``constraints/feu_sp/shift.sdc`` are given in section 15.9. The
released configurations keep their constraints.

15.7 Budget
~~~~~~~~~~~

The table gives the expected changes against release 1.3's r20 layout,
corrected from the breakdown of feu_sp's first layout (design review, S6).

====================================  ============  ============
Item                                  Power (mW)    Area (um2)
====================================  ============  ============
Release 1.3 (r20)                     23.68         9,258.9
Spare gates, clock gates and ties                   +81.4
Spare flops                           +0.09         +27.7
Leaves on BUFx2_R for delay cells     +0.18 (tree)  +8.2
Hold buffers of shift mode            below 0.02    +10
Expected                              about 24.0    9,386
Goal                                  24.2          9,370
====================================  ============  ============

The spares' inputs are tied and their outputs open, so only the spare
flops draw dynamic power, at their clock pins, and the spares' leakage at
TT is below 0.001 mW. The sum overruns the area goal by some 16 um2, so
the goal rests on the other groups: the first layout, with 54 groups, had
9,283.4 um2 of cells, 24.5 um2 more than r20 where its spares alone took
77.7 um2, and the release layout is read against the goal in r23. The power leaves about
0.2 mW.

15.8 Margins, targets and what stays unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is repaired to 20 ps at SS at every stage and hold to 10 ps at FF in
the routed design's ECO, and the hold-buffer target stays at 2,300. The
outline, macro places, pins and their order, power grid, routing layers,
placement density, SRAM clock taps, port buffers, the chain order's method
and the functional constraints are release 1.3's. The frozen check of
sign-off holds ports, pins, pin order and outline against release 1.0's
routed DEF. Placement and the clock tree are new, because the spares stand
among the logic and the tree hangs the spare flops and takes new leaves.

15.9 Shift mode: cause and mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gate ICGx1_ASAP7_75t_R has three arcs from CLK to GCLK in the
kit's Liberty: two ``combinational_fall`` arcs, one with the condition
``(ENA) + (!ENA * SE)`` and one with ``(!ENA * !SE)``, and a third arc
with no condition, which carries both the rise and the fall. With
``scan_en`` held at 1 on its port, SE is a constant 1 at every gate, so the
first condition is true whatever ENA holds. OpenSTA then takes the
conditional arc whose condition holds and drops the arc with no condition,
so only the falling edge of ``scan_clk`` reaches GCLK, and the rising-edge
scan flops behind the gate have no edge to be checked against.
In functional mode SE is a constant 0 and ENA is free, so neither condition
is decided and all three arcs are timed.

On feu_sp's clock-tree database with release 1.3's shift constraints,
OpenSTA with the kit's Liberty times 7,520 of the 13,076 chained scan
inputs and leaves 5,556 without a setup or hold check. The router's own
timer, given the same database and constraints, times all of them, and so
does sign-off, whose copy of the Liberty carries no condition on the first
fall arc (design review, S7). The gap is therefore in OpenSTA on the kit's
own Liberty, which the project's own checks, the stand-alone shift
constraints of the views and an integrator's timer use. It is mended in
the constraints, so that every timer times the same checks.

``constraints/feu_sp/shift.sdc`` holds the scan enable at 1 on the SE pins
of the chained scan flops instead of on the ``scan_en`` port. The gates'
SE pins are then not constant, neither condition is decided, and the rise
passes through the arc with no condition as in functional mode. The SRAM
enables, which are ``chip_enable & ~scan_en`` (``rtl/sram_256x64.sv``,
``rtl/sram_256x128.sv``), are held at 0 on the macros' ``ce_in`` pins, as the
port constant held them. The gates' enables and the other logic that
``scan_en`` reaches are timed, with the port's budget, which asks more
than the released constraints did. No exception is added. The spare flops,
whose scan enable is tied low, are left out of the constant. With these
constraints OpenSTA times all 13,080 chained scan inputs at SS and at FF
on the release layout (r24), and the 71 spare flops' scan inputs are tied
low and have nothing to time.

``make sp-check-shift-coverage`` counts the scan inputs with a setup and a
hold check in OpenSTA at SS and FF on the final DEF and fails if a driven
one has none. ``make check-negative`` runs it with release 1.3's shift
constraints on release 1.0's layout, where it must fail (case
``shift_port``).

Once the gated flops are timed, chain links between branches of the tree
can meet hold at FF by less than the routed ECO's 10 ps margin, since the
gates' arcs differ between the modes. On the third trial layout of r22 the
router's timer found 29 ends under 10 ps at FF in shift mode (worst
+3.8 ps) where functional mode showed +12.7 ps. feu_sp therefore repairs
hold in shift mode after the timing ECO
(``flow/shift_hold.tcl``, the stage ``shift_hold`` of the template, on by
``SP_SHIFT_HOLD``): the routed database is read with the shift
constraints, hold is repaired to the same 10 ps at FF, and the new cells
are legalized and routed as in the ECO. The finish stage then reads it with
the functional constraints, so its figures show the functional timing
after the repair. The first layout's figures are in run r22.
