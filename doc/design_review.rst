=================================================
Raasay-FEU Frontier Expansion Unit: Design Review
=================================================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R12 came from that review. Cases C1 to C6 came from
a second pass over the commands, resets and software rules, and their fixes
are part of the interface specification. Cases C7 to C10 are faults in the
start of a reset and in the command drain, fixed in release 1.4 and in the
interface specification. Every finding below was checked against the plan,
and the plan was changed where a fix is given.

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
               read returned STATUS in place of the          included. C8 covers the start of the reset.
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
                                                             (CLOSE), then the pass runs. C10 covers a
                                                             segment begun before the command.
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
C7   medium    The pin register of a core reset first holds  seg_ready, ri_ready, fr_valid and ro_valid    resets run (stream ports from
               0 at edge P, but seg_ready and ri_ready were  are gated to 0 in every cycle from P until    P, with P on and off a bus edge)
               still 1 in the cycle after P and fr_valid     the release (interface, section 8.2).
               and ro_valid still offered records. A window
               or remote record taken at P + 1 was lost,
               and records left a block in reset.
C8   medium    P is not a bus edge, and an AW and W are      The AXI readies are loaded 0 at the first     resets run (AW, W and AR
               offered from bus edge P - 1. They were taken  bus edge B at or after P. The core reset is   taken at B and offered after it,
               at bus edge P + 1, after the core reset had   asserted three core edges after P and         no handshake from the reset until
               been asserted at P, and the write was         released three core edges after the pin       the first bus edge after the
               answered OKAY and lost.                       register first holds 1. An access taken       release), assertion
                                                             at B completes before the reset, and none is  write_outside_reset
                                                             taken from then until the first bus edge
                                                             after the release (interface, section 8.2).
C9   medium    A write response is owed when s_axi_aresetn   s_axi_bvalid and s_axi_rvalid are gated to 0  resets run (write and read
               falls. BVALID stayed 1 in the bus cycle       from that bus edge until a request is taken   responses owed at a bus reset)
               after the edge at which the pin register      after the release, and the owed response is
               first holds 0, so the master saw a response   dropped (interface, section 8.3).
               in reset, against the AXI reset rule.
C10  high      Both segment buffers hold stored segments     A segment whose first window was taken        commands run (first window in
               when the first window of a third segment is   before the command's edge C is the open       the skid buffer as CLEAR or SWEEP
               taken, and SWEEP is taken while that window   segment wherever its windows wait. In DRAIN   is taken)
               waits in the segment port's skid buffer. The  it flows as soon as a segment buffer is
               window was held as a new segment, so the      free, and it is stored and decoded before
               segment was decoded after the pass and its    the pass runs (interface, section 5.2).
               updates were reported a level late.
===  ========  ============================================  ============================================  ==================================

Architecture changes made after this review go through the same review,
and their findings are added to this table.

-------------------------------
Release 1.1: STATUS.SWEEP_EMPTY
-------------------------------

Release 1.1 adds STATUS.SWEEP_EMPTY as a functional ECO on the routed
database of release 1.0. The change was reviewed in the same way, by working
cycle-level cases through the RTL patch, the interface specification and
the ECO plan (Raasay-FEU Release 1.1: SWEEP_EMPTY ECO), and by a truth-table
check of the plan's gate equations against the patched RTL. Edges are core
edges unless a bus edge is named.

Findings E1 to E4 are faults, and rows E5 to E12 record the cases that were
worked and found correct. They are listed below in the format of the table
above.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix or reason for none                        Covered by
===  ========  ============================================  ============================================  ==================================
E1   medium    The ECO plan stitches each new flop after     Each new flop goes into a different chain of  flow/eco_change.tcl takes the
               its nearest scan flop. The chains of r10      1,634 flops, after the nearest flop of that   nearest flop of a shortest chain
               hold 1,634 flops, and 1,635 in chains 3 and   chain, so that four chains hold 1,634 flops   for each new flop. Covered by the
               7. The sequencer's state_q and clear_pass_q   and four hold 1,635.                          floorplan check's chain balance
               are in chain 3, and the flops nearest the                                                   and the scan shift check on the
               centre of the registers that the new gates                                                  ECO layout
               join (x 20, y 84 um) are in chain 2. Both
               new flops in chain 2 or 3 give chains of
               1,634 to 1,636 or 1,637 flops, and only two
               different chains of 1,634 keep the balance
               of one flop that the floorplan check holds.
E2   low       The status_bit row of the ECO plan, section   The row takes NOT sweep_empty QN through an   sign-off equiv check of the ECO:
               2.2, takes sweep_empty itself, while the new  inverter, as the empty_next row does, and     13,076 registers' next states
               flop has only QN. Wired from QN as the other  the plan says so. The netlist patch script    proved against the resynthesized
               rows are, bit 5 reads 1 after reset (STATUS   already had the inverter.                     RTL
               0x0000_0021) and is inverted after every
               pass. A truth table of the read-data term
               gives 4 of 32 cases wrong.
E3   high      eco/ holds patches of the RTL and of the      eco/tb.patch makes bit 5 part of the bench's  sweep_empty run (sweeps with and
               model only, so the bench of release 1.1 is    expected STATUS and adds the run              without records, SOURCE_COUNT 0,
               the copy of release 1.0. Its expected STATUS  +test=sweep_empty with the cases listed       CLEAR, rejected commands, a
               has bit 5 at 0 in every compare, so it flags  under covered by.                             command at the pass end and one
               a correct bit 5 after an empty sweep or                                                     cycle after, the read that first
               never reads one. None of the SWEEP_EMPTY                                                    shows BUSY low, each reset alone,
               cases that the change requires is run.                                                      the first access after each
                                                                                                           reset), registers run, and the
                                                                                                           mutants in eco/mutants
E4   medium    The frozen check compares the clock tree      The [frozen] table excepts the two new        sign-off frozen check of the ECO
               with its sinks. The two new flops add two     registers, named as the check prints them,    configuration
               sinks to a leaf net of clk, but the [frozen]  with its reason.
               table of the ECO's sign-off configuration
               keeps clock_tree with no exception, so the
               check fails on them. The ECO plan, section
               4, states the exception that is missing.
E5   none      Last record of a sweep taken at core edge T.  None needed. A record and a pass end never    sweep_empty run, the read that
               frontier_sent is high in the cycle after T,   meet in one cycle, because the credit count   first shows BUSY low, found at the
               so FRONTIER_COUNT, the credit and             would exceed nine (assertions credit_range    exact edge
               record_seen_q change at T + 1, the credits    and record_after_pass_end).
               are all back and the state and SWEEP_EMPTY
               change together at E = T + 2. A read whose
               address is taken at bus edge A sees the
               values after A - 1, so it shows BUSY high
               with the old bit for A up to E and BUSY low
               with the new bit and the final
               FRONTIER_COUNT from E + 1. A read can show
               neither mixed pair.
E6   none      Core reset alone in mid-sweep, rst_n sampled  None needed.                                  sweep_empty run, core reset alone
               low at core edge R. Both new flops and the                                                  in mid-sweep and with the bit set
               state reset at R + 1. A read taken at the
               bus edge that samples the reset returns the
               values before it (BUSY 1, bit 5 0). The pin
               register holds 1 from edge P, the core reset
               is released from P + 2, the readies rise at
               the first bus edge after that, and the first
               STATUS read returns 0x0000_0001, as the
               interface, section 8.2, states.
E7   none      Bus reset alone in mid-sweep. The core keeps  None needed.                                  sweep_empty run, bus reset alone
               running, the pass ends during the bus reset                                                 in mid-sweep of an empty pass and
               and sets bit 5 at its end. Neither new flop                                                 of a pass with records
               nor any gate term before the read-data
               register sees the bus reset, so the first
               STATUS read after the release returns BUSY
               low with that pass's bit, as section 8.3
               states.
E8   none      CONTROL write whose second half is taken at   None needed. The outcome matches the          sweep_empty run, a SWEEP written
               bus edge A, so the write strobe is high in    interface, section 10, where BUSY is judged   for the pass-end edge (rejected)
               the core cycle that ends at A + 1. With the   in the core cycle of the strobe.              and a CLEAR one edge later (taken)
               pass ending at E = A the command is taken at
               A + 1 and clears bit 5 before any bus read
               can return it. With E = A + 1 or later the
               command is rejected, COMMAND_ERROR is set
               and bit 5 takes the pass result at E. A
               write with both bits is rejected in every
               case and keeps the bit. write_seen_q stops a
               second strobe in a bus cycle of three core
               cycles.
E9   none      Gate rows of the ECO plan, section 2.2, with  None needed. The gates were later rebuilt     sign-off equiv check of the ECO
               every register taken from QN, against the     for setup (section 2.2 as it stands), and     netlist, with the rebuilt gates
               patched RTL over every value of state, next   that netlist was not put through this truth
               state, core reset, both command bits, pass    table.
               end terms, clear pass, record_sent and both
               new registers (8,192 cases), and the read-
               data term over bus reset, arvalid, arready,
               address class, old value and bit 5 (384
               cases). No mismatch, apart from E2. A
               command is taken exactly when the state is
               IDLE and its next state is not, because
               cmd_clear and cmd_sweep need BUSY low and
               the next-state net is IDLE in reset, which
               keep also covers. Reset wins over a taken
               command and over record_sent. The read-data
               term holds its value and its reset through
               the old D net and adds bit 5 only with
               ar_take and the bus reset released.
E10  none      Every sweep read holds an output credit       None needed.                                  sweep_empty run (empty sweeps,
               until record_sent or record_dropped, and a                                                  SOURCE_COUNT 0, updates of seen or
               pass ends only with all nine credits back,                                                  inactive bits only) and the
               so no record of a pass is counted after its                                                 registers run's empty sweeps
               end or before the next command. SWEEP_EMPTY
               is 1 exactly when FRONTIER_COUNT did not
               change over the pass. With SOURCE_COUNT 0
               every result is zero and dropped, so the bit
               is set.
E11  none      Unknowns after reset. With the core reset     None needed.                                  unknowns-after-reset check and
               held, the NOR3 of the reset registers' QN is                                                scan shift check on the ECO
               0 once the pin register holds 0, so keep and                                                netlist
               both D inputs are 0 whatever the other
               inputs hold, and both new flops are known at
               the second core edge of the reset. The
               SDFHx1 QN inverts D and SI alike, so the
               chain that takes each flop changes its
               parity, which the scan shift check traces
               from the netlist. The equivalence check
               holds scan_en at 0, where SI is not used.
E12  none      Setup margin of the taps. The next-state      None shown. The ECO's sign-off must show the  sign-off slack check of the ECO
               nets of state_q carry 0.20 ns of setup slack  slack at state_q and at the new flops.        configuration at SS
               at SS in the sign-off of r10, and the new
               flops' inputs add four gate levels behind
               them. The extra pin loads on those nets slow
               state_q's own path, whose cells are held
               from repair.
===  ========  ============================================  ============================================  ==================================

-----------------------------------
Release 1.2: speed grade of 1.1 GHz
-----------------------------------

Release 1.2 lays out release 1.1's function again for a core clock of
909 ps (plan, section 13). The plan's budgets were recomputed against the
specification's limits for the grade, and the timing of the 1.0 GHz layouts
was carried to the new period. The sign-off parasitics of r12 were timed
once more at SS with the grade's functional constraints, and the other
figures come from the sign-off reports of r10 and r12 and from the grade's
first synthesis. Slacks are at SS unless FF is named.

Findings G1 to G9 are faults, and rows G10 to G14 record the cases that
were worked and found correct. They are listed below in the format of the
tables above.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix or reason for none                        Covered by
===  ========  ============================================  ============================================  ==================================
G1   high      Timed at 909 ps, the routed layout of r12     Section 13.3 corrected to a shortfall of 19   first placement at 909 ps (run
               fails on 65 endpoints, with a WNS of -43.3    to 28 ps on r10's paths, and it now adds      r14), whole sign-off of feu_1100
               ps and a TNS of -530 ps. The two worst paths  the pass-end AND of the eight banks'          at SS
               are release 1.1's pass end, from bank 6's     station_valid_q to the paths that the grade
               station_valid_q in channel C through 14       closes. It crosses the macro field from
               cells (851 ps of data, capture clock 43.9 ps  channel C to the centre, so the sequencer's
               early) to the sequencer's record_seen_q       pass-end logic is placed beside the return
               (-43.3 ps) and sweep_empty (-40.6 ps).        station and synthesis at 909 ps builds the
               Section 13.3 names only r10's decoder paths,  AND as a balanced tree. The decoder's
               which fail by 18.8 to 27.8 ps, and gave       clock-gate enables go with the decoder
               their shortfall as about 90 ps, which is the  paths.
               change of period. Three decoder clock-gate
               enables (-17.6 ps) and bank 4's queue count
               (-0.7 ps) also fail.
G2   medium    Section 4 charges every port path at the      The port estimates of section 13.4 now        whole sign-off of feu_1100 at SS
               tile with 10% of the insertion delay for the  carry 10% of the insertion delay. The         (port budgets), with the grade's
               early and late derates, and books it in the   grade's repair targets are then at least 30   port slack table held to 30 ps
               50 ps OCV term of section 7.1, a term that    ps of block slack on every port, which the
               only the register budget has. Section 13.4's  insertion bound of 300 ps implies. The basis
               Left and estimate columns leave it out. At    of the insertion bound in section 13.7 is
               r12's late insertion of 274.7 ps it costs     corrected in the same way, since the
               27.5 ps, which takes fr_ready from -8.0 to    register term does not cover port paths.
               -35.5 ps, ro_ready from +13.7 to -13.8 ps
               and the ``ri_`` inputs from +30.4 to +2.9
               ps.
G3   medium    Timed at 909 ps, fr_ready fails at the        The plan names three ports for repair:        first placement at 909 ps (run
               frontier merge's fifo_count_q[3] (-8.0 ps),   fr_ready, ro_ready and the ``ri_`` inputs.    r14), whole sign-off of feu_1100
               a register of the output FIFO at the centre,  The fr_ready net is split at the pin so that  at SS (port budgets)
               about 110 um from the pins, and not one of    the long branch to the output FIFO's count
               the 129 load enables of the ``fr_``           is driven first, and the count logic is
               register. The plan's repair (a buffer tree    placed at the south end of the merge.
               and first registers near the pins) does not
               reach it. ro_ready, at +13.7 ps, is the
               second closest port, ahead of the ``ri_``
               inputs (+30.4 ps), and the plan does not
               name it for repair.
G4   medium    The write column of section 13.5 takes 50 ps  Section 13.5 corrected to 80 ps of flop       check-clock-report of the grade
               of flop clock-to-output, below the 67 ps      clock-to-output, leaving 659 ps on the write  (SRAM clock lead per macro), whole
               minimum of section 4. The worst write path    column. The clock lead is bounded per macro   sign-off of feu_1100 at SS
               of r12 (the sequencer's pass_source_count[3]  in the clock tree (50 ps, at most 70 ps),
               to bank 5's seen wd_in[24]) has 121.7 ps of   and the write paths from the sequencer at
               clock-to-output from a loaded SDFHx1 QN. Its  the centre to the channel C banks are placed
               macro clock arrives 100.3 ps ahead of the     and buffered as bus paths.
               launch flop's clock after the shared-path
               credit (launch 276.7 ps, capture 161.7 ps,
               credit 14.8 ps), twice the lead of section
               6.5. Over the 18 macros the lead on the
               address register ranges from 24 to 80 ps
               before derates. The path has +148.9 ps at
               1.0 GHz and +57.9 ps at 909 ps.
G5   low       Section 13.5 applies the read column (flop    Section 13.5 corrected to 589 ps for the      whole sign-off of feu_1100 at SS
               setup, +50 ps of lead, 40 ps of OCV, 629 ps   read-modify-write. It fits with margin:
               left) to the read, OR and write-back of       timed at 909 ps, the worst such path of r12
               next, but that path leaves and enters the     (bank 3's next rd_out[11] to wd_in[11],
               same macro clock pin. The lead and the OCV    through four hold buffers) has +396.5 ps.
               cancel, and the capture is the macro's 50 ps
               setup, which leaves 909 - 30 - 240 - 50 =
               589 ps, not over 600 ps.
G6   low       The rows of the power table in section 13.8   A row for the macros' Liberty power at the    whole sign-off of feu_1100 (power
               add to 94 to 104 mW, not about 150 mW.        workload's activity, 51.1 mW scaled to 56     and static IR drop)
               Sign-off adds the specification's figure to   mW, is added. With 63.8 mW from the
               each macro's own Liberty power at the         specification and 29 mW of logic (26.5 mW
               workload's activity. In r12 a bitmap macro    scaled) the block comes to about 150 mW, so
               drew 2.86 + 3.0 = 5.86 mW, and the 18 macros  the estimate and the IR figure (2.08% x 150
               51.1 + 58.0 = 109 mW. The table leaves out    / 136 = 2.3%) stand.
               the Liberty part.
G7   low       Section 13.4 omits ri_ready (+210.6 ps at     The table and the title rule of section 13    document check, whole sign-off of
               1.0 GHz, +119.6 ps at 909 ps), seg_ready      were corrected so that the document check     feu_1100 at SS (port budgets)
               (+355.3, +264.3 ps) and the scan pins in      passes, and the four rows were added to the   
               func mode (scan_in +238.4, +147.4 ps,         table.
               scan_out +172.7, +81.7 ps). None fails. The
               table was also malformed and the section's
               title rule was too short, so the document
               check failed.
G8   low       The interface document (section 8.1) gives    The interface document states the bus clock   registers and resets runs of the
               the bus clock as 2.0 ns, high for 0.5 ns,     as two core cycles, high for half a core      grade at 909 ps (axi_phase
               and aligns axi_phase with the tile's 500 MHz  cycle, with both grades' figures, and         misaligned after reset)
               bus clock. The grade runs 1,818 ps, high for  section 13.1 says so.
               454.5 ps, at 550 MHz. Section 13.1 lists
               what stays unchanged but not the interface
               document, which then holds for one grade
               only.
G9   low       The hold basis of the skew bound, kept for    Section 13.7 states that back-to-back flops   hold repair at FF, whole sign-off
               the grade in section 13.7, does not close:    at the full hold skew are met by the hold     of feu_1100 at FF in both modes
               67 ps of RVT clock-to-output less 20 ps of    repair at FF, which the grade keeps, and not
               hold and 8 ps of uncertainty leaves 39 ps     by the bound alone.
               against the 40 ps bound. The grade's
               synthesis also maps 464 of its 13,076 flops
               (3.5%) to LVT and SLVT, which are faster
               than the RVT flops that the basis assumes.
G10  none      Bus clock on edges {1 2 5} of a 909 ps clk:   None needed.                                  whole sign-off of feu_1100 at SS
               rises at 0, falls at 454.5 ps and rises
               again at 1,818 ps, as section 13.2 states.
               Paths between clk and axi_clk get one core
               cycle in both directions. r12's worst paths
               were clk to axi_clk +250.8 ps (+159.8 ps
               timed at 909 ps), axi_clk to clk +298.7 ps
               (+207.7 ps), and rst_n to the AXI readies
               +188.6 ps (+97.6 ps timed). Only the
               ``s_axi_`` ports lose 182 ps. No register or
               macro takes a falling edge, so there is no
               half-cycle path.
G11  none      Hold at FF and in shift. Every hold check is  None needed.                                  whole sign-off of feu_1100 at FF
               taken at one edge, between clk and axi_clk                                                  in both modes
               as well, so none moves with the period and
               shift keeps its 10 ns clock. r12's worst
               hold was +13.4 ps (seg_data[114] to the skid
               register), +27.2 ps on a macro input and
               +13.3 ps in shift. The grade's own tree and
               hold repair set its figures.
G12  none      Budget arithmetic against the grade's         None needed.                                  lock check of feu_1100
               limits: 759 ps for logic, the Left column of
               section 13.4, the clocks (909, 1,818 and
               10,000 ps with 30 and 8 ps of uncertainty),
               the absolute port budgets, 16 x 3.3 and 2 x
               5.5 mW, and the outline (the limits' die
               goals are 180.79 to 180.80 um by 250.55 to
               250.57 um).
G13  none      Vt plan. The grade's synthesis gave 50,384    None needed.                                  check-slvt, first placement at 909
               cells with 7.9% SLVT and 9.6% LVT (1.0 GHz:                                                 ps (run r14)
               4.9% and 5.4%), as section 13.6 states, and
               an ideal-clock WNS of -109.4 ps (1.0 GHz:
               -96.6 ps), which its layout estimate meets
               with 1 ps.
G14  none      Clock-tree bounds. r12's late insertion was   None needed (G2 and G9 correct the bases).    check-clock-report of the grade
               274.7 ps at SS, under 300 ps. The setup skew
               allowance of 40 ps is 5.3% of the 759 ps
               logic share, against 4.7% of 850 ps at 1.0
               GHz.
===  ========  ============================================  ============================================  ==================================

---------------------------------------------------------
Release 1.3: power and area recovery of the 1.0 GHz grade
---------------------------------------------------------

Plan section 14 was reviewed on its trial layouts (r18) by working the
cases below with static timing at SS and FF on the flow's extraction of
trial G12, the Liberty tables and sign-off's power runs of release 1.1 and
trial G11. Sign-off itself was not part of the review. Findings L1 to L9
are faults or unmeasured claims, and rows L10 to L12 record cases that were
worked and found correct.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix or reason for none                        Covered by
===  ========  ============================================  ============================================  ==================================
L1   medium    Clock leaves on HB1xp67 and HB2xp67 gave      The ECO's leaf balance grows a leaf whose     whole sign-off of feu_lp (clocks
               register clock edges up to 115.4 ps at SS     registers see an edge over 80 ps at SS on     check at TT), run r19
               on G12 (release 1.1: 46.4 ps), and 390        extracted wires and never makes it slower
               registers over the 80 ps that the tree stage  again. The first whole sign-off of feu_lp
               sized to, because the limit was held on       failed the clock slew at TT (66.7 ps against
               placement estimates only. Slow edges also     60 ps on 39 pins) before this fix.
               cost the decoder about 21 ps of setup.
L2   medium    Chain links between clock nets carry skew.    Section 14.8 corrected: the bins hold the     check-scan-shift, hold at FF in
               Of G12's 13,068 links, 1,483 step between     nets' mean arrivals only, and hold on the     both modes at sign-off, hold
               nets, and 403 of them need 433 hold buffers.  steps between nets is met by the hold repair  buffers by load in the unit
               Routed, the worst step is 18.8 ps at SS, not  at FF. The buffers on scan inputs fell from   figures (r19)
               the 3 ps that section 14.8 claimed, since     2,532 to about 450.
               only the nets' means are binned and the
               derate on the unshared clock path is not
               counted.
L3   medium    In shift mode scan_en is held at 1, and the   Section 14.8 states that the scan-input       whole sign-off of feu_lp (hold in
               timer then passes only the falling scan       hold of gated flops rests on the functional   func mode at FF covers every
               clock edge through the clock gates, so the    mode's check at FF, which times every link,   link)
               5,448 gated flops have no scan-input checks   the same wires and the same clock tree. The
               in shift. This holds for every release.       shift-mode timing is otherwise unchanged.
L4   medium    The ECO's leaf window of 12 ps lets leaf      Kept at 12 ps: a window of 8 ps (trial G13)   check-clock-report of feu_lp,
               groups lie 24 ps apart, and G12's skew read   gave 42.9 ps of skew and 2,439 hold buffers.  whole sign-off (clocks)
               39.1 ps against the bound of 40 ps. Six       The skew of the release layout is read by
               leaves stayed outside the window after four   the clock report against the bound.
               rounds.
L5   medium    The cut of the hold margin before routing     Measured on the release settings: 15 ps gave  r19 trials H1 and H2
               from 15 to 10 ps was not measured, and r15    2,365 hold buffers and 10 ps 2,322 (trials
               had found the opposite on the 1.1 GHz grade.  H2 and H1), so 10 ps stays.
L6   low       The chains began and ended up to 151 um       The two westernmost clock nets of each chain  check-scan-shift, check-layout-
               east of the west edge, with head and tail     open and close it.                            floorplan (r19)
               wires of 299 and 283 um, because each bin
               was walked along its own nets only.
L7   low       Section 14.3 gave 1.74 mW for the leaves      Section 14.3 corrected from the breakdown.    make power-breakdown on the
               behind the gates (1.65 mW) and left out the                                                 release layout's sign-off run
               upper tree, which grew from 115 to 166
               buffers (+0.29 mW). The trunk leaves saved
               1.26 mW, not 0.8 mW.
L8   low       The claim that a slower edge lowers the       Section 14.7 corrected: the effect is below   none needed
               registers' clock-pin energy is not borne out  1% (trial on G10 in r18).
               by the SDFHx1 tables, which are flat within
               3%.
L9   low       The hold-buffer target of 2,300 is met by 15  The release layout's count is reported by     unit figures of feu_lp (r19,
               buffers in G12 and missed by 37 in G11.       load, the unit-figures check of feu_lp        r20)
                                                             fails above the target, and a miss is a
                                                             row of the pending list. r19 missed it by
                                                             17; the hold repair's delay cells (plan,
                                                             section 14.6) gave 1,914 in r20.
L10  none      Clock-gate enables after the rebuild. Worst   None needed.                                  whole sign-off of feu_lp at SS
               ENA slack at SS is +33.2 ps (release 1.1:
               +66.9 ps), with gate clocks from 154 to 236
               ps.
L11  none      Setup after Vt recovery and leaf sizing.      None needed (L1 removes the slow edges).      whole sign-off of feu_lp at SS
               G12's WNS is +26.6 ps at SS. The decoder has
               23 endpoints under 40 ps (release 1.1: 0),
               u_csr_axi +46.9 ps, the ``ri_`` inputs +75.1
               ps.
L12  none      Activity. Sign-off annotates every pin from   None needed.                                  sign-off power of feu_lp
               a zero-delay simulation of the layout's own
               netlist, and buffers take the toggles of
               their input net, so release 1.1 and 1.3 are
               compared on one workload. Glitch power is
               left out of both. RVT draws 6 to 9% less
               internal power than LVT in all 167 TT pairs.
===  ========  ============================================  ============================================  ==================================

-------------------------------------------
Release 1.4: tape-out base with spare cells
-------------------------------------------

Plan section 15 was reviewed on the first routed layout of feu_sp, from the
files of its sign-off probe (DEF, extracted parasitics, timing at SS, TT
and FF, and instance power at TT) and its spare check, and on the
configuration's flow scripts, settings and constraints. For the review the
layout was timed at FF in both modes with the current constraints and with
release 1.3's shift constraints, on the kit's Liberty and on sign-off's
copy of it. The delay of spare gates behind 15 to 60 um of wire was
computed at SS from the kit's Liberty and the layers' RC, and distances,
wire use and channel densities were counted on the DEF. Figures of the
third trial layout of r22 (DEF 77e9db2d), whose cover also takes the pins,
come from its spare record and check, its global-route log and its DEF,
and are marked as such.
DRC, LVS and the whole sign-off were not run. Findings S1 to S8 are faults
or unmeasured claims, and rows S9 to S13 record cases that were worked and
found correct.

===  ========  ============================================  ============================================  ==================================
ID   Severity  Failing case                                  Fix or reason for none                        Covered by
===  ========  ============================================  ============================================  ==================================
S1   medium    Groups are sited at cells and pins of the     Each group is set side by side in one row at  check-spares of feu_sp (groups,
               global placement, which can stand where no    the nearest span that no tap cell, macro or   distance), make check-negative
               row is. In the first layout legalization set  macro halo takes, and fixed there before the
               the cells of g47 and of g49 on both sides of  design is legalized around it (section
               the macro pair between channels B and C,      15.3). check-spares fails a group whose
               38.7 um apart. The flop of g49 stands 38 um   cells stand more than 10 um from its centre
               from its gates, and the two tie nets are 43   (case spares_spread of make check-negative).
               um long, on M6 and on M4. In the third trial  In the release layout (r22, DEF b6b65f5f) no
               layout the sites of g50 and g56 lie on that   group spreads more than 3.1 um.
               macro pair (x = 119.1 and 119.9 um) and
               their cells stand 38 um apart, the site of
               g47 lies on a segment buffer and its cells
               stand 19 um apart, and the clock gate of g32
               stands 19 um from its group. check-spares
               passes them, because it takes the mean of a
               group's cells as its centre, which for g50
               lies on a macro where no spare stands.
S2   medium    Section 15.3 counts on 4 um of margin for     The cover counts the block's signal pins and  check-spares of feu_sp (distance)
               the cells that are added after the groups     the SRAMs' connected pins as well, at a
               are sited. The first layout covered the       reach of 24 um, which takes 76 groups, and
               placed cells alone, and 107 cells lay over    section 15.3 calls the margin a figure that
               30 um from a group centre (up to 49.3 um,     check-spares reads on each layout. In the
               port buffers at the south-east corner) and    release layout the farthest cell lies 25.9
               88 over 30 um from a spare flop (up to 46.7   um from a group and 25.5 um from a spare
               um). Hold buffers on the SRAM inputs of bank  flop.
               5, at the north end of channel C, lay 44.7
               um from the nearest whole group, in rows
               that held no logic when the groups were
               sited.
S3   medium    The reach of 30 um has no timing basis. At    Section 15.3 gives the delay that a change    whole sign-off of feu_sp (slack at
               SS an INVx1 that drives 25 um of wire on M2   pays for its distance and says that a change  SS)
               to M5 into a spare gate gains 34 to 42 ps,    must be planned against the sign-off's slack
               and 45 um of wire costs 63 to 75 ps. Three    at its endpoints. The reach is not set by
               spare gates (AND2x2, NAND2x1, AO32x1) add     region, and the spare table does not list
               about 88 ps. A change of one flop and three   slack: both stay open (README, section 3).
               gates 25 um from its logic then needs about
               130 ps of setup slack at the flop that it
               feeds. In the first layout 321 of the 1,692
               endpoints in channel C (worst +76.0 ps) and
               204 of the 2,384 in the decoder (worst +51.3
               ps) have less. The farthest bank-queue
               register stands 25.1 um from a group and
               26.8 um from a spare flop, and the farthest
               cell in the decoder's area 24.6 and 24.3 um.
               A change that needs the gates of a second
               group reaches 37 to 60 um in the channels
               and 37 um in the decoder.
S4   low       Section 15.4 says that the tree builder       Section 15.4 corrected: spare flops can       whole sign-off of feu_sp (clocks)
               clusters the spare flops with the registers   share a leaf, and a change on one carries up
               around them. In the first layout 22 of the    to 16 ps of setup and 14 ps of hold skew.
               54 share a leaf with another spare flop, and  The spare table does not give each flop's
               clkbuf_leaf_250_clk (BUFx3_ASAP7_75t_R)       leaf and arrival, which stays open.
               drives three spare flops and two registers
               over 68 um of wire. The spare flops arrive
               at 252 to 276 ps at SS, inside the 237 to
               288 ps of the other clock sinks, but from
               -14.1 to +16.1 ps off the mean of the
               registers within 10 um (at FF -6.7 to +13.4
               ps, six flops having no register that near).
               A change on such a flop must carry that
               skew, and a metal-only change has no delay
               cell to pad a hold path.
S5   low       A spare flop that joins a chain needs its SE  Section 15.4 states the SE connection, joins  check-scan-shift and check-shift-
               moved from the tie net to scan_en as well as  a used spare flop to the chain of its band    coverage of feu_sp on a changed
               its SI and QN connected, which section 15.4   (the scan-shift check's pattern and the       layout
               leaves out. A spare flop used as a            views' order then follow the new length and
               functional register and left off the chains   inversion), and section 15.2 counts the
               is a register without scan, against the full  reset gate among the gates of a change.
               scan of the requirements. A reset through
               the group's one AND2 or NOR2 takes a gate
               that a three-gate change may need.
S6   low       Section 15.7 expects about 23.8 mW with some  Section 15.7 corrected from the first         make power-breakdown on feu_sp,
               0.4 mW to spare, and states that only the     layout's breakdown, with the tree's rise in   whole sign-off of feu_sp
               spare flops' clock pins draw dynamic power.   a row of its own and the spare flops at 1.2   (logic_power_mw)
               The first layout, with 54 groups, draws       uW each. The release layout's breakdown is
               23.94 mW, 0.26 mW above r20. The spare flops  read against it in r23.
               take 0.065 mW (1.2 uW each, not 0.86 uW),
               and the tree's leaves and buffers take 7.04
               mW against 6.87 mW in r20 (+0.18 mW), which
               the row for the leaves on BUFx2_R does not
               price. About 400 um of leaf wire reach the
               spare flops. The goal of 24.2 mW holds with
               0.26 mW left.
S7   low       Section 15.9 takes OpenSTA on the kit's       Sections 15.6 and 15.9 corrected: the mend    check-shift-coverage of feu_sp,
               Liberty for the timer of sign-off. Sign-off   brings OpenSTA on the kit's Liberty, which    log of the shift hold stage, whole
               times with its own copy of the Liberty,       the project's checks, the views and an        sign-off of feu_sp (hold/shift/FF)
               which has no condition on the gate's first    integrator use, in line with sign-off. The
               fall arc. On the first layout at FF with      shift hold stage stays, since on a trial
               release 1.3's shift constraints, that copy    layout of r22 the router's timer found 29
               times all 13,076 driven scan inputs, while    ends under 10 ps in shift at FF (+3.8 ps)
               the kit's Liberty times 7,520. With the       with +12.7 ps in functional mode. On the
               router's timer timing them too (section       release layout it found none and added 99
               15.9), only the project's own OpenSTA runs    buffers for the router's own narrow-hold
               lacked the checks. Functional mode at FF      padding.
               already checks all 13,076 with either
               Liberty, and the worst scan-input hold is
               +12.1 ps in both modes (head_q[2] to
               head_q[3]/SI of bank 7's queue). The shift-
               mode hold stage therefore has no scan link
               under 10 ps to repair that the routed ECO
               has not met, and its 10 um2 in section 15.7
               has no basis.
S8   low       Section 15.2 routes the BUFx4's 60 um wire    Sections 15.2 and 15.5 corrected (M6 over     none needed
               on M4 and M5, but the macros block M1 to M4,  the macros, 8.2 um2 for the leaves).
               so a wire across a macro column runs on M6.
               On M6 the BUFx4 gives an edge of 54 ps at
               the far end at SS, which keeps the slew
               claim. Section 15.5 prices all 575 delay-
               cell leaves at 0.015 um2, but the 28 HB2xp67
               leaves have the area of BUFx2, and the sum
               is therefore 8.2 um2. The first layout's
               tree grew by 7.0 um2.
S9   none      Room to route a change at the far points. In  None needed.                                  check-groute-overflow of feu_sp
               the first layout the wires in the windows of
               bank 5's queue (channel C, 16 x 53 um) and
               of the decoder's centre fill at most 28% of
               M3, 22% of M4, 21% of M5 and 17% of M7, and
               at most 15% of M2, whose rails take one
               track in seven. The north end of channel C
               and the decoder's south-east corner use less
               than 14% of any layer.
S10  none      Tie cells and open outputs. The structure     None needed. DRC and LVS of the open outputs  whole sign-off of feu_sp
               check of the first layout passed its 7        were not run for this review.                 (structure, antenna, electrical,
               items, and its 4 listed unread inputs are                                                   drc, lvs)
               bits 1 and 0 of the two AXI addresses. No
               spare appears in any finding. ASAP7 has no
               antenna rules, and the antenna check has
               nothing to judge on the tie nets, each of
               which joins 25 to 28 inputs over 4 to 9 um
               (43 um in the split groups of S1). TIELOx1
               has no capacitance limit, and design repair
               leaves the tie nets alone, as dont_touch
               asks.
S11  none      Stages that could change a spare. Design      None needed.                                  check-spares of feu_sp (unchanged,
               repair, the setup and hold repairs with                                                     ties, outputs)
               their buffer removal, the Vt recovery (which
               skips RVT cells, flops and gates), the
               routed ECO and the shift hold stage meet
               gates and ties under dont_touch from
               insertion on, and flops under dont_touch
               once the tree is built. Detailed placement
               treats FIRM as fixed, and the ECO and shift
               hold stages lock and release only PLACED
               cells. check-spares found all 662 spares of
               the first layout with their recorded cell,
               place and orientation, inputs tied and
               outputs open.
S12  none      Congestion added by the groups. In the first  None needed.                                  unit figures and check-groute-
               layout channels A, B and C stand at 42.2%,                                                  overflow of feu_sp
               36.0% and 40.7% (limit 55%, channel A at
               42.0% in r19), of which the spares take
               11.8, 6.6 and 8.8 um2. The global route of
               the third trial layout ends with no overflow
               in its final congestion report.
S13  none      Shift-mode hold at FF once the gated flops    None needed.                                  check-shift-coverage of feu_sp,
               are timed. On the first layout with the                                                     whole sign-off of feu_sp
               current shift constraints, which also time                                                  (hold/shift/FF)
               the gates' enables, the worst hold is +10.75
               ps (s_axi_awaddr[4] to
               u_csr_axi.aw_word_q[2]/D), the worst enable
               +58.7 ps and the worst of all 13,076 driven
               scan inputs +12.1 ps, with the kit's Liberty
               and with sign-off's copy alike. No end lies
               under the 10 ps margin.
===  ========  ============================================  ============================================  ==================================
