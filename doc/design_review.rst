=================================================
Raasay-FEU Frontier Expansion Unit: Design Review
=================================================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R12 came from that review. Cases C1 to C6 came from
a second pass over the commands, resets and software rules, and their fixes
are part of the interface specification. Every finding below was checked
against the plan, and the plan was changed where a fix is given.

The findings are listed below with the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. The testbench
runs are those of the plan, section 11.2, the performance model is
``model/perf_model.py``, and the trial synthesis and placement records are
kept in ``runs/``.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix or reason for none                        Covered by
===  ========  ============================================  ============================================  ==================================
R1   high      With the queues at the banks, the 72-bit      The queues moved beside the crossbar with     model/perf_model.py at depths 4, 8
               bank bus takes one update a cycle. Four       two enqueues per bank a cycle. A queue sends  and 12, workload run
               lanes over eight banks then need 1.65 cycles  its bank at most one update every second      (updates_per_cycle of 3.0 or more)
               a group on average, which caps the rate near  cycle, which is the bank's own rate, so the
               2.4 at any depth.                             bank needs no credits and no receive buffer.
R2   high      A sweep could start while the segment         A command waits for an empty expansion path,  commands run (sweep one cycle
               buffers, decoder or remote egress still held  and STATUS shows it as idle. The sent and     after the last window, remote
               updates of the level (40 remote IDs ahead of  received counters let software hold the tile  record offered as the pass starts)
               8 local ones), or while records were still    barrier. C1 refines the wait.
               in the router. Those updates were reported a
               level late or lost when next was cleared.
R3   high      The running base reloaded only at a list      The first interval start and the first        format run (reference example),
               start, so the reference example decoded its   residual are absolute. The base select is     random lists from the model in the
               residuals as 16 and 44 in place of 2 and 30.  three-way, and the prefix sum splits at the   workload run
                                                             reload.
R4   high      Nothing cleared the bitmaps. The first sweep  CLEAR zeroes all 16 bitmaps in 256 cycles     resets run (four-state from reset
               after power-up read unknown words, and a      with the inputs closed. The project's macro   through CLEAR), batches run,
               second batch that reused a source bit missed  model writes plainly, and ce_in is low in     gate-level runs from random memory
               the vertices that the first had reached.      shift.                                        contents
R5   high      With all readies driven from registers, an    Incoming readies drive the output load        backpressure run
               output register that sees fr_ready a cycle    enables from the pin, and outgoing readies
               late offers a record twice or runs at half    come from registers behind a skid. The
               rate. The remote egress could not pack four   egress FIFO sends one record a cycle, and
               lanes into one 96-bit record.                 the workload's remote share is one eighth.
R6   medium    A station on the far return buses only lets   One station on each bank bus. Results are     latency run (dense-level sweep,
               two banks' records reach the merge in one     zero outside their bank's slot, so the eight  sweep_latency_cycles)
               cycle. Four output credits against a          return buses are ORed into one return
               six-cycle loop stretch a dense sweep to       station at the centre and all banks share
               3,072 cycles.                                 one latency. At least seven output credits.
R7   medium    With only the core in reset, a write of       The AXI readies stay low until the core       resets run (access in the first
               RANGE_BASE was answered OKAY and lost, and a  reset has released, the straddling bus cycle  cycle after each reset)
               read returned STATUS in place of the          included.
               register.
R8   medium    An update merged into the queue head in the   The leaving entry takes no merge, and the     same_word run (pop-cycle case and
               cycle the head leaves is lost (word 17 bit 5  update queues as a new entry.                 random same-word bursts)
               arrives as word 17 bit 0 pops).
R9   medium    The bus clock divider had no reset that       The divider is in the core domain and loads   resets run (no control output
               could set it, so axi_clk and all bus          its phase from the registered axi_phase       unknown after reset, axi_phase
               registers stayed unknown after reset.         while either reset is asserted.               misaligned after reset)
R10  medium    With the queues in the channels a bank        Queues at the centre (R1), and the bank       unit figures of the layout of r10
               needed about 512 of its 823 um2 at depth 8    keeps only its station and receive            (plan, section 12.3): channels at
               and 668 at depth 12, before some five hold    registers, with no receive buffer or credit   33 to 41% density with queue
               buffers on each of its 148 SRAM inputs.       logic. The SRAM clock pins are hung about     registers in all three, 415 hold
                                                             50 ps early, and the outline allows for the   buffers on 304 of 1,460 SRAM
                                                             hold buffers that remain.                     inputs
R11  medium    With RANGE_BASE = 0xFFFF_FC00 the modular     RANGE_BASE is a multiple of 2,048, and the    format run (slice edges, top of
               local test took ID 5 as local index 1029.     local test compares id[31:11].                the ID space)
R12  medium    Choosing QUEUE_DEPTH to reach 50,000 cells    None. Queue depth is the specification's      trial synthesis record in runs/
               could add logic only for size.                sizing parameter (4 to 12), and deeper        (chosen depth and its neighbours)
                                                             queues serve the rate. The depth nearest
                                                             50,000 cells is taken among those that reach
                                                             3.0 and fit the centre.
C1   high      Two windows of a ten-window segment arrive,   After a command only new segments are         commands run
               then CLEAR. The command waits for an empty    refused. The open segment and remote records
               path while seg_ready is low and the decoder   keep flowing and the decoder runs until the
               is held, so it never starts.                  path is empty (DRAIN), then ri_ready falls
                                                             (CLOSE), then the pass runs.
C2   high      Sources are never marked seen. With an edge   A software rule has each batch, after CLEAR,  batches run (a path back to its
               u-v from source u, u returns as new frontier  send each source as a neighbour with its      source), the model's test
               at level 2.                                   mask bit and then sweep at level 0.
C3   medium    When software sweeps the units one after      The specification sends no next-level         the specification and the model's
               another, next-level updates can reach a unit  segment to any unit until all units have      multi-unit test, since a
               that has not yet swept the current level and  finished their sweeps, and the engine         single-unit bench cannot show it
               are reported a level early.                   accepts frontier records meanwhile.
C4   medium    Segments have no length limit, so a hub list  A segment is at most 256 windows, and longer  format run
               of over 4,096 bytes overflows the 256-window  lists are split into lists that repeat the
               buffer.                                       mask. A longer segment is malformed at
                                                             window 257 and dropped through seg_last.
C5   medium    After a core reset in mid-segment, the rest   seg_first marks the first window of a         resets run
               of the segment is decoded as a new list.      segment. After a reset, windows are dropped
                                                             until one carries it.
C6   medium    After one unit's core reset its counters      CLEAR zeroes the counters, and all units are  batches run (counters after CLEAR)
               restart, so the tile's sums of remote         cleared together with no records in flight
               records sent and received never agree again.  before a batch.
===  ========  ============================================  ============================================  ==================================

Architecture changes made after this review go through the same review,
and their findings are added to this table.
