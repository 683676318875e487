=============================================
Raasay-FEU Frontier Expansion Unit: Interface
=============================================

--------
1 Design
--------

The frontier expansion unit (FEU) is one of 32 identical blocks in the
graph analytics tile. Each unit owns a slice of 2,048 vertices that starts
at RANGE_BASE and tracks 64 breadth-first searches at once, one per bit of
a 64-bit mask. The tile's stream engine sends the compressed neighbour
lists of the current frontier, each headed by the frontier mask of its
source vertex. The unit expands each list into neighbour IDs and ORs the
mask into the next-frontier word of each neighbour. Neighbours in the slice
are updated in the unit's bitmap banks, and the others leave as remote
records for the tile's router. Remote records from other units are applied
in the same way. A level sweep then reports, for each vertex of the slice,
the sources that reached it for the first time.

The block is the module ``feu``. Its one parameter, QUEUE_DEPTH, sets the
depth of the eight bank queues (default 7, legal range 4 to 12) and changes
no behaviour seen at the ports beyond throughput.

Vertex IDs are 32 bits wide. RANGE_BASE is a multiple of 2,048, so an ID is
local when ``id[31:11]`` equals ``RANGE_BASE[31:11]``. There is no wrap at
the top of the ID space. A local vertex has the index ``i = id[10:0]`` and
lives in bank ``i[2:0]`` at word ``i[10:3]``, so consecutive IDs fall in
different banks.

This document describes release 1.4 of the block, the tape-out base.
Release 1.1 added one read-only status bit, STATUS.SWEEP_EMPTY, and changed
no port and no other register. Each statement about that bit is marked as
new in release 1.1. In release 1.0 the bit is not implemented and reads as
0. Releases 1.2 and 1.3 keep the function of release 1.1. Release 1.4
changes the timing of both resets and the drain of a command (sections 5.2
and 8), and the earlier behaviour is marked as that of releases 1.0 to 1.3.

-------
2 Ports
-------

2.1 Port list
~~~~~~~~~~~~~

The ports of ``feu`` are listed below. Bit 0 is the least significant bit
of each bus. The block has no AWPROT or ARPROT inputs because it has no
protection levels.

==================  ====  =====  ==============================================================
Port                Dir   Width  Function
==================  ====  =====  ==============================================================
clk                 in    1      Core clock, 1.0 GHz (scan clock in shift mode)
rst_n               in    1      Core reset, synchronous, active low
axi_phase           in    1      Phase of the 500 MHz bus clock (section 8.1)
seg_data            in    128    Segment window, byte k on ``seg_data[8k+7:8k]``, byte 0 first
seg_keep            in    16     Valid bytes of the last window of a segment
seg_first           in    1      First window of a segment
seg_last            in    1      Last window of a segment
seg_valid           in    1      Segment window valid
seg_ready           out   1      Segment window ready, from a register
fr_data             out   128    Frontier record (section 2.3)
fr_valid            out   1      Frontier record valid, from a register
fr_ready            in    1      Frontier record ready
ro_data             out   96     Remote record out (section 2.3)
ro_valid            out   1      Remote record valid, from a register
ro_ready            in    1      Remote record ready
ri_data             in    96     Remote record in, same layout as ``ro_data``
ri_valid            in    1      Remote record valid
ri_ready            out   1      Remote record ready, from a register
s_axi_aresetn       in    1      Bus reset, synchronous, active low, sampled on ``axi_clk``
s_axi_awaddr        in    12     Write address
s_axi_awvalid       in    1      Write address valid
s_axi_awready       out   1      Write address ready
s_axi_wdata         in    32     Write data
s_axi_wstrb         in    4      Write byte strobes
s_axi_wvalid        in    1      Write data valid
s_axi_wready        out   1      Write data ready
s_axi_bresp         out   2      Write response
s_axi_bvalid        out   1      Write response valid
s_axi_bready        in    1      Write response ready
s_axi_araddr        in    12     Read address
s_axi_arvalid       in    1      Read address valid
s_axi_arready       out   1      Read address ready
s_axi_rdata         out   32     Read data
s_axi_rresp         out   2      Read response
s_axi_rvalid        out   1      Read data valid
s_axi_rready        in    1      Read data ready
scan_en             in    1      Scan shift enable, 0 in functional mode
scan_in             in    8      Scan chain inputs, unused in the RTL
scan_out            out   8      Scan chain outputs, tied low in the RTL
==================  ====  =====  ==============================================================

The scan chains are stitched in the layout, so ``scan_in`` and
``scan_out`` carry chain data only in the netlist.

2.2 Stream handshakes
~~~~~~~~~~~~~~~~~~~~~

All four streams use valid and ready. A transfer takes place at a rising
edge of ``clk`` at which both are high. The block places no other rule on
the sender of ``seg_`` and ``ri_``.

``fr_valid``, ``fr_data``, ``ro_valid`` and ``ro_data`` come straight from
output registers. An output register loads when its ready pin is high or
its valid register is low, and the ready is taken from the pin into that
load enable with no register between. A record is therefore offered until
it is taken and is taken once, and ``fr_ready`` or ``ro_ready`` may change
in any cycle without loss or repetition.

``seg_ready`` and ``ri_ready`` come from registers. A two-entry skid
buffer behind each input port takes the transfers that arrive in the cycle
after the block decides to lower ready.

``seg_ready``, ``ri_ready``, ``fr_valid`` and ``ro_valid`` are 0 through a
core reset, from its edge P until its release (section 8.2), so no stream
transfer takes place in that time.

2.3 Record layouts
~~~~~~~~~~~~~~~~~~

A remote record carries a vertex ID and a mask. The frontier record adds
the level. The fields are placed as follows.

=========================  ============  ============  ============
Field                      ``fr_data``   ``ro_data``   ``ri_data``
=========================  ============  ============  ============
Vertex ID                  [31:0]        [31:0]        [31:0]
Mask, bit s = source s     [95:32]       [95:32]       [95:32]
LEVEL                      [127:96]      none          none
=========================  ============  ============  ============

------------------------------
3 Segments and neighbour lists
------------------------------

3.1 Segments
~~~~~~~~~~~~

A segment is a run of 1 to 256 windows of 16 bytes on the segment port.
Its first window carries ``seg_first`` and its last window ``seg_last``,
and a one-window segment carries both. ``seg_keep`` gives the valid bytes
of the last window, which must be a non-zero run starting at byte 0. It is
ignored on the other windows, all of whose 16 bytes are valid. The valid
bytes of a segment form one byte stream, byte 0 of the first window first.

A segment holds zero or more whole lists back to back, with no padding and
no alignment. A list never crosses the end of a segment. A list that does
not fit in 256 windows (4,096 bytes) must be split into several lists, each
repeating the mask (section 7).

3.2 List format
~~~~~~~~~~~~~~~

The list format follows the sections Compression, Interval coding and
Differential coding of "ExtraV: Boosting Graph Processing Near Storage with
a Coherent Accelerator". Consecutive neighbours are coded as intervals, the
remaining neighbours as residuals, and both as gaps from the previous value.
A list contains the fields below, in this order.

=====  ===========================  ======================================================
Step   Field                        Coding
=====  ===========================  ======================================================
1      Mask                         8 bytes, little-endian, bit s = BFS source s
2      Interval count N_I           Varint
3      N_I interval pairs           Start gap, then length, each a varint
4      Residual count N_R           Varint
5      N_R residual gaps            Varint each
=====  ===========================  ======================================================

The neighbour IDs follow from the fields as below. The first interval start
and the first residual are absolute (a gap from zero), because residuals
can lie below the intervals.

=========================  =================================================
Value                      Rule
=========================  =================================================
First interval start       ``start_0 = gap_0``
Interval j end             ``last_j = start_j + length_j - 1``, length at least 1
Later interval start       ``start_j = last_(j-1) + gap_j``
Interval j IDs             ``start_j`` to ``last_j``
First residual             ``r_0 = gap_0``
Later residual             ``r_k = r_(k-1) + gap_k``
=========================  =================================================

A varint is an unsigned LEB128 number: 7 bits a byte, the low group first,
and bit 7 set on all bytes but the last. It has at most 5 bytes. A gap of
zero is legal and repeats an ID, which is applied twice with the same
result. A list with no intervals and no residuals is legal and gives no
update.

3.3 Reference example
~~~~~~~~~~~~~~~~~~~~~

The reference document's example has the neighbours 2, 5 to 8, 12 to 14
and 30, coded as the intervals (5, 4) and (+4, 3) and the residuals 2 and
+28. With the mask 0x0000_0000_0000_0021 (sources 0 and 5) the list is the
16 bytes below, which fill one window exactly.

=======  =================================  ======================
Bytes    Value                              Field
=======  =================================  ======================
0 to 7   21 00 00 00 00 00 00 00            Mask
8        02                                 N_I = 2
9, 10    05 04                              Interval 5 to 8
11, 12   04 03                              Interval 12 to 14
13       02                                 N_R = 2
14, 15   02 1C                              Residuals 2 and 30
=======  =================================  ======================

As a one-window segment it is sent with ``seg_first`` = 1, ``seg_last`` =
1, ``seg_keep`` = 0xFFFF and
``seg_data`` = 128'h1C020203_04040502_00000000_00000021. With RANGE_BASE =
0 all nine neighbours are local and update these banks and words.

======  =====  =====
ID      Bank   Word
======  =====  =====
2       2      0
5       5      0
6       6      0
7       7      0
8       0      1
12      4      1
13      5      1
14      6      1
30      6      3
======  =====  =====

3.4 Updates
~~~~~~~~~~~

Each decoded ID, with the mask of its list, is one update. A local update
is ORed into the next-frontier word of its vertex. Each non-local ID
leaves as one record on ``ro_``, carrying the ID and the mask. The order of
updates and of remote records is free, because OR updates commute.

The decoder expands up to four neighbour IDs per cycle, and the segment
port takes one window per cycle while a segment buffer is free. The unit
sustains at least 3.0 updates per cycle on the workload run (plan,
section 11.2).

3.5 Back-pressure
~~~~~~~~~~~~~~~~~

The decoder hands its IDs to the local and remote split in groups, each
holding up to four IDs of one list. The split holds two groups and takes
a group only while it holds at most one. A full split stops the decoder
only once a group waits in the decoder's output register. Decoding goes
on until then, so a stall leaves no empty stage at the decoder's output,
and the waiting group enters the split at the first edge at which the
split takes groups again.

Behind the split, remote IDs pass through an egress FIFO of eight records
to the ``ro_`` output register. The FIFO takes the remote IDs of a group
only while it holds four records or fewer. With ``ro_ready`` held low and
lists that each give one remote ID, the path therefore fills as below
before the unit stops.

===========================  =======
Stage                        Records
===========================  =======
``ro_`` output register      1
Egress FIFO                  5
Split                        2
Decoder output register      1
Total                        9
===========================  =======

When ``ro_ready`` then rises at edge R and more such lists remain to be
decoded, the nine records are transferred at the edges R to R + 8. This
holds however slowly the lists behind them decode, for example with empty
lists between them.

-----------
4 Registers
-----------

4.1 Register map
~~~~~~~~~~~~~~~~

The registers sit on the 32-bit AXI4-Lite port at the byte offsets below.
Address bits 1 and 0 are ignored. All registers belong to the core domain
and are reset by the core reset.

=======  ===============  ======  ===========  ===========================================================
Offset   Name             Access  Reset        Content
=======  ===============  ======  ===========  ===========================================================
0x000    CONTROL          W       0x0000_0000  Commands (section 4.2), reads as 0
0x004    STATUS           R, W1C  0x0000_0001  State, sticky errors and sweep result (section 4.2)
0x008    RANGE_BASE       RW      0x0000_0000  Bits 31:11 stored, bits 10:0 read as 0
0x00C    LEVEL            RW      0x0000_0000  Level carried by the frontier records
0x010    SOURCE_COUNT     RW      0x0000_0040  Bits 6:0, number of active sources
0x014    UPDATE_COUNT     R       0x0000_0000  Next-bitmap writes of updates (not of sweeps or clears)
0x018    REMOTE_SENT      R       0x0000_0000  Transfers on ``ro_``
0x01C    REMOTE_RECEIVED  R       0x0000_0000  Transfers on ``ri_``, dropped records included
0x020    FRONTIER_COUNT   R       0x0000_0000  Transfers on ``fr_``
0x024    ERROR_COUNT      R       0x0000_0000  Malformed lists and segments, plus dropped remote records
=======  ===============  ======  ===========  ===========================================================

A write of SOURCE_COUNT is compared as a 32-bit value, with the bytes that
have no strobe taken from the register, and a value above 64 is stored as
64. The active sources are the low SOURCE_COUNT bits of the mask.
UPDATE_COUNT counts one per read-modify-write, so updates merged in a
queue count once. The counters are 32 bits wide and wrap. The CLEAR pass
zeroes them (section 5.4).

The map and the reset values are the same in releases 1.0 and 1.1. STATUS
bit 5, new in release 1.1, resets to 0.

4.2 CONTROL and STATUS
~~~~~~~~~~~~~~~~~~~~~~

The fields of CONTROL and STATUS are given below.

=========  ===  ================  ======  =======  ============================================================
Register   Bit  Field             Access  Release  Meaning
=========  ===  ================  ======  =======  ============================================================
CONTROL    0    CLEAR             W       1.0      Write 1 to start a clear pass
CONTROL    1    SWEEP             W       1.0      Write 1 to start a level sweep
STATUS     0    IDLE              R       1.0      Expansion path empty and no command pending or running
STATUS     1    BUSY              R       1.0      A command pending or running
STATUS     2    DECODE_ERROR      W1C     1.0      A malformed list or segment was seen
STATUS     3    REMOTE_ERROR      W1C     1.0      A remote record with a non-local ID was dropped
STATUS     4    COMMAND_ERROR     W1C     1.0      A command was ignored
STATUS     5    SWEEP_EMPTY       R       1.1      The last sweep pass made no frontier record
=========  ===  ================  ======  =======  ============================================================

The Release column gives the first release that has the field. The other
bits of both registers read as 0, and in release 1.0 this includes STATUS
bit 5.

A CONTROL write with both bits set, or any command while BUSY is high, is
ignored and sets COMMAND_ERROR. A CONTROL write with neither bit set does
nothing.

SWEEP_EMPTY is new in release 1.1. It gives the result of the last sweep
pass and lets software end a search without reading FRONTIER_COUNT around
each sweep. At the end of a sweep pass it is set to 1 if the pass made no
frontier record and to 0 if it made at least one. A pass makes no frontier
record when no vertex of the slice has a non-zero new-frontier mask
``next & ~seen & active`` over the active sources (section 5.3). A sweep
with SOURCE_COUNT = 0 has no active source and therefore sets the bit.
Because a pass makes at most 2,048 records, SWEEP_EMPTY is 1 exactly when
FRONTIER_COUNT after the pass equals its value when the command was taken.
The bit is cleared when a CLEAR or SWEEP command is taken, and it reads 0
while BUSY is high. The edges at which it changes are given in section 4.4.

4.3 Access rules
~~~~~~~~~~~~~~~~

Only the bytes whose strobe is 1 are written, and CONTROL acts only when
the strobe of byte 0 is 1. Writes to read-only registers and to bits that
are not stored are ignored with OKAY. An offset above 0x024 is unmapped. A
read of it returns 0 with SLVERR, and a write to it is ignored with
SLVERR. All other accesses end with OKAY.

4.4 Access timing
~~~~~~~~~~~~~~~~~

The AW and W channels are accepted independently, with readies driven from
registers, and the write is made when both have been taken. At most one
write and one read are in flight. Bus edges are the rising edges of
``axi_clk``, each of which is also a core edge. The events of a write and
a read are placed as follows, where A is a bus edge and the edges are
counted in core cycles.

==============================================  ==========================================
Event                                           Edge
==============================================  ==========================================
Second of AW and W taken                        Bus edge A
Register written, command taken                 Core edge C = A + 1
``s_axi_bvalid`` high                           From the next bus edge, A + 2
AR taken                                        Bus edge A
Value returned                                  As it stood in the core cycle ending at A
==============================================  ==========================================

A read therefore includes the events captured at core edges up to A - 1.
A read whose AR is taken at the same bus edge as the second half of a
write to the same register returns the old value.

The counters change at the core edges below. T is the core edge of the
event, which for a transfer is the edge at which valid and ready are both
high. The last four counters take their events from registered pulses, so
they count one edge after the event.

=================  ==============================================  ==============================
Counter            Event                                           Counted at
=================  ==============================================  ==============================
UPDATE_COUNT       Next-bitmap write of an update                  Edge at which the next SRAM
                                                                   captures the write (E0 + 4
                                                                   for a remote record taken at
                                                                   E0 without contention, as in
                                                                   section 6)
REMOTE_SENT        Transfer on ``ro_``                             T + 1
REMOTE_RECEIVED    Transfer on ``ri_``                             T + 1
FRONTIER_COUNT     Transfer on ``fr_``                             T + 1
ERROR_COUNT        Decode error, or remote record dropped at its   T + 1
                   transfer
=================  ==============================================  ==============================

A read whose AR is taken at bus edge A thus includes the next writes
captured up to core edge A - 1 and the transfers and errors up to core
edge A - 2.

STATUS.SWEEP_EMPTY, new in release 1.1, changes at the core edges below.
C is the edge at which a command is taken, and E is the edge at which BUSY
falls at the end of its pass.

============================================  ==================  =================================
Event                                         SWEEP_EMPTY         Edge
============================================  ==================  =================================
CLEAR or SWEEP command taken                  0                   C
End of a sweep pass with no frontier record   1                   E
End of a sweep pass with a frontier record    0                   E
End of a clear pass                           Kept, so 0          E
Command ignored (section 4.2)                 Kept                None
Write to STATUS                               Kept                None
Bus reset alone                               Kept                None
Core reset                                    0                   First edge in reset (section 8.2)
============================================  ==================  =================================

SWEEP_EMPTY and BUSY change at the same edge E, so the first STATUS read
that shows BUSY low after a sweep also shows that pass's SWEEP_EMPTY. The
last frontier record of the pass is counted in FRONTIER_COUNT before E, so
the same read also returns the final FRONTIER_COUNT.

---------------------------
5 Commands, sweep and clear
---------------------------

5.1 Idle and busy
~~~~~~~~~~~~~~~~~

The expansion path consists of both segment buffers (an open or stored
segment counts), the decoder, the local and remote split, the remote egress
FIFO and the ``ro_`` output register, the remote-in skid buffer and
register, the crossbar lanes, the eight bank queues and the bank
pipelines. STATUS.IDLE is high when that path is empty and no command is
pending or running. STATUS.BUSY is high from the edge at which a command
is taken until the end of its pass. The frontier output path is not part of
the expansion path.

The segment port's skid buffer is not part of the path. The first window
of a segment waits there only behind the segment before it, while the
segment buffer that it needs holds a stored segment, which the path
counts, or while a command runs and the segment is new (section 5.2). It
leaves one edge after it was taken, after the segment before it ends or is
cut short, after that segment buffer is freed, or after the pass ends,
whichever is last. The path counts the segment before it while that
segment is open, but not the dropped rest of a malformed segment (section
9). A read whose AR is taken at bus edge A may therefore show IDLE = 1
while a window waits in the segment port's skid buffer: one taken at core
edge A - 1, one behind the dropped rest of a malformed segment, or the
first window of a new segment held through a pass that ended at A - 1.

5.2 Command sequence
~~~~~~~~~~~~~~~~~~~~

A CLEAR or SWEEP command taken at core edge C passes through three phases.

=======  =================================================================  ===============================
Phase    Behaviour                                                          Ends when
=======  =================================================================  ===============================
DRAIN    New segments are refused. The open segment, stored segments and    The path is empty
         remote records keep flowing, and the decoder keeps running.
CLOSE    ``ri_ready`` is driven to 0                                        The path is empty again
RUN      The clear or sweep pass runs with both inputs closed               The pass has ended
=======  =================================================================  ===============================

A segment whose first window is taken at C or later is new. A segment
whose first window was taken before C is the open segment, wherever its
windows wait, the segment port's skid buffer included. In DRAIN the open
segment's first window leaves the skid buffer as soon as a segment buffer
is free and its other windows are taken. DRAIN ends only after the open
segment has been stored and decoded, except where its first window was
taken at C - 1 behind the dropped rest of a malformed segment (section
5.1). There DRAIN may end at C + 1, and the segment is stored and decoded
in CLOSE. Either way its updates are part of the pass.
In releases 1.0 to 1.3 a segment whose first window still waits in the
skid buffer at C is held there until the pass ends, as a new segment is.

In DRAIN up to two windows of a new segment may be taken into the segment
port's two-entry skid buffer, after which ``seg_ready`` falls. No window of
a new segment is decoded before the pass ends. At the end of RUN both
inputs reopen and BUSY falls. The edge at which this happens is not fixed,
and software polls STATUS for it. In release 1.1 the read that shows BUSY
low after a sweep also gives its result in SWEEP_EMPTY (section 4.4).

5.3 Sweep
~~~~~~~~~

A sweep visits the vertex indices 0 to 2,047 in ascending order. For index
i it reads word ``i[10:3]`` of both the seen and the next bitmap of bank
``i[2:0]`` and computes the result and the new words as below, where
``active`` holds the low SOURCE_COUNT bits set.

===============  =======================================
Quantity         Value
===============  =======================================
Result r         ``next & ~seen & active``
New seen word    ``seen | (next & active)``
New next word    0
===============  =======================================

When r is non-zero, the frontier record {LEVEL, r, RANGE_BASE[31:11],
i[10:0]} is sent on ``fr_``. Records leave in ascending order of i. A read
is issued only when an output credit is free, and there are at least
seven, so no record is dropped and a low ``fr_ready`` only slows the
sweep.

The pass ends once its last record has left on ``fr_``. In release 1.1
STATUS.SWEEP_EMPTY then gives whether any index gave a non-zero r
(section 4.2).

5.4 Clear
~~~~~~~~~

A clear pass writes 0 to word w of all 16 bitmaps, for w from 0 to 255.
At its first edge it also zeroes the counters and the sticky error bits
of STATUS. RANGE_BASE, LEVEL and SOURCE_COUNT keep their values.

In release 1.1 STATUS.SWEEP_EMPTY is cleared already at the edge at which
the CLEAR command is taken. The end of the clear pass does not change it,
so it reads 0 until a later sweep pass ends.

5.5 Pass timing
~~~~~~~~~~~~~~~

For a command taken at core edge C on an idle unit with no traffic on
``ri_`` and ``fr_ready`` held high, the pass runs at these edges.

==============================================  ==========
Operation                                       Core edge
==============================================  ==========
Sweep read of index i (0 to 2,047)              C + 4 + i
Sweep record of index i in ``fr_`` register     C + 8 + i
Clear write of word w (0 to 255)                C + 4 + w
Counters and sticky errors zeroed               C + 4
==============================================  ==========

A sweep record of index i is offered on ``fr_valid`` in the cycle that
follows edge C + 8 + i, so its earliest transfer is at C + 9 + i. A dense
level therefore sweeps in about 2,060 cycles and a clear pass takes 256.

---------
6 Latency
---------

The two latencies of the unit are fixed. Both are stated without contention,
meaning that no older work waits in the bank's queue and ``fr_ready`` is
high. They are the same for all banks.

==============  =========================================================  ====================  =======  =======
Latency         From                                                       To                    Planned  Bound
==============  =========================================================  ====================  =======  =======
Remote update   Edge E0 at which a record is taken at the ``ri_`` pins     Next SRAM write       E0 + 4   E0 + 7
Sweep           Edge S at which the SRAMs capture a sweep read address     ``fr_`` register      S + 4    S + 6
==============  =========================================================  ====================  =======  =======

The testbench reports the worst observed value of each latency, in
cycles, as the figures ``remote_latency_cycles`` and
``sweep_latency_cycles``.

--------------------
7 Operating sequence
--------------------

Software drives the 32 units of a tile with the rules below. They are part
of the specification, since the hardware alone cannot keep them.

1. After each core reset, and before each batch of sources, CLEAR is
   issued to all units of the tile together, with no remote records in
   flight. Clearing all units at once keeps the tile's sums of
   REMOTE_SENT and REMOTE_RECEIVED comparable.

2. A batch starts, after the clear, by sending each source vertex as a
   neighbour with its mask bit, followed by a sweep with LEVEL = 0.
   The sweep sets seen for the sources, which would otherwise return as new
   frontier two levels later, and reports them as the level-0 frontier. A
   source list holds a mask with bit s set, no intervals and one residual.
   For source vertex 30 with bit 0 the list is
   ``01 00 00 00 00 00 00 00 00 01 1E``.

3. Each level then sends the lists of the frontier vertices, waits for the
   barrier and sweeps with LEVEL set to the next level.

4. A sweep is started only when all units show IDLE and the tile's sum of
   REMOTE_SENT equals its sum of REMOTE_RECEIVED. Records still in the
   router would otherwise land after the sweep.

5. No segment of the next level is sent to any unit until the sweeps of
   all units have finished (BUSY low). Meanwhile the stream engine keeps
   accepting frontier records, without which the sweeps cannot finish. An
   update that reached a unit before its sweep would be reported one level
   early.

6. The search ends after a level whose sweeps made no frontier record in
   any unit. In release 1.1 this is seen as SWEEP_EMPTY set in every unit
   once all units show BUSY low. In release 1.0 software compares each
   unit's FRONTIER_COUNT before and after its sweep.

7. A neighbour list longer than a segment allows is split into several
   lists that repeat its mask.

8. RANGE_BASE, LEVEL and SOURCE_COUNT are written only while the unit is
   idle (section 10).

-------------------
8 Clocks and resets
-------------------

8.1 Bus clock and phase
~~~~~~~~~~~~~~~~~~~~~~~

The bus clock ``axi_clk`` is made inside the block from ``clk`` by the
clock gate ``clock_gate`` (a wrapper of the integrated clock-gate cell),
enabled by the core register ``axi_enable``. Its period is two core cycles
and it is high for one core phase: 2.0 ns and 0.5 ns in the 1.0 GHz grade,
1,818 ps and 454.5 ps in the 1.1 GHz grade (release 1.2). ``axi_enable`` is
1 in the core cycles whose ending edge is a rising edge of the bus clock.

The input ``axi_phase`` is high in the core cycles whose ending edge is
also a rising edge of the tile's bus clock (500 MHz, or 550 MHz in the
1.1 GHz grade). It must alternate in
each core cycle while ``clk`` runs, resets included. It is registered
each cycle as ``phase_q``, and ``axi_enable`` follows the rules below,
where P is the edge of section 8.2 at which a core reset begins.

=============================================  ============================
Condition                                      Next value of ``axi_enable``
=============================================  ============================
From edge P of a core reset until its release  ``phase_q``
Bus reset asserted                             ``phase_q``
Otherwise                                      ``!axi_enable && phase_q``
=============================================  ============================

The divider therefore leaves reset aligned with the tile's bus clock and
then divides by two. If ``axi_phase`` moves by one core cycle, the divider
keeps its old phase for at most one bus edge, then lengthens one bus cycle
to three core cycles and is aligned from there. A bus cycle is never
shortened.

8.2 Core reset alone
~~~~~~~~~~~~~~~~~~~~

``rst_n`` is captured by a register at the pin and passed through three
more core registers. Core logic resets synchronously. P is the core edge at
which the pin register first holds 0, and Q the edge at which it first
holds 1 again. A pulse that the pin register holds for one cycle still
gives one whole reset. A core reset runs through the edges below, where B
is the first bus edge at or after P.

=========================================================  ====================================
Event                                                      Edge
=========================================================  ====================================
Pin register first holds 0                                 P
``seg_ready``, ``ri_ready``, ``fr_valid``, ``ro_valid`` 0  Every cycle from P until the release
AXI readies loaded 0                                       B
Last AXI request that can be taken                         B
Core reset asserted                                        P + 3
Core registers first hold their reset values               P + 4
Pin register first holds 1 again                           Q
Core reset released                                        Q + 3
Core registers may first leave their reset values          Q + 4
AXI readies may rise again                                 The first bus edge after Q + 3
=========================================================  ====================================

B is P when P is a bus edge, because the AXI readies
(``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``) take the
``rst_n`` pin ahead of its register, and P + 1 otherwise. Releases 1.0 to
1.3 pass ``rst_n`` through two registers after the pin register, assert
the core reset from P and release it at Q + 2.

The readies seen at B were loaded at the bus edge before it, so an access
can still be taken at B, and it completes before the reset. A write taken
at B is made in its register at B + 1 and answered with OKAY, or SLVERR
for an unmapped offset. A read taken at B returns the register's value. No
AW, W or AR is taken at any bus edge after B until the first bus edge
after the release, whatever the master offers, so the bus cycle that straddles
the release accepts nothing. An access that is not taken by B waits for
the readies and completes normally after the release, as does one offered
in the first bus cycle after the release.

The slave's state belongs to the bus domain, and only acceptance is
blocked. A write or read response already owed when the core reset is
asserted is still returned, with OKAY, or SLVERR for an unmapped offset.
Its read data is the value that section 4.4 gives for its AR edge, and 0
for an unmapped offset.

The contents of the bitmaps are not reset, so software clears them
(section 7). STATUS leaves reset with IDLE set and all other bits 0
(0x0000_0001).

A core reset during a pass ends the pass without a result. In release 1.1
SWEEP_EMPTY takes its reset value of 0 with the other core registers, at
the first core edge after the core reset is asserted. It stays 0 until a
sweep pass ends after the release, so a STATUS read in the first bus cycle
after the release shows SWEEP_EMPTY = 0.

8.3 Bus reset alone
~~~~~~~~~~~~~~~~~~~

``s_axi_aresetn`` is captured by a register on ``axi_clk`` at the pin and
passed through one more bus register. The bus reset is asserted from the
bus edge at which the pin register first holds 0 (B1) and released when
the second register holds 1. While the bus reset is asserted the core
keeps running (streams, passes and counters continue) and the registers
keep their values.

The AXI port accepts nothing while the bus reset is asserted, and its
readies are 0 from B1. ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 from B1
until a request is taken after the release. A response owed when the bus
reset is asserted is dropped. A write whose second half is taken at the
bus edge before B1 is still made in its register, and its response is
dropped. In releases 1.0 to 1.3 ``s_axi_bvalid`` and ``s_axi_rvalid`` are
0 only from the bus edge after B1.

In release 1.1 this includes STATUS.SWEEP_EMPTY. A sweep pass that ends
while only the bus reset is asserted sets SWEEP_EMPTY at its end as in
section 4.4, and the first STATUS read after the release returns that
value with BUSY low.

8.4 Both resets
~~~~~~~~~~~~~~~

When both resets are asserted, both sets of rules apply. The AXI port
accepts nothing until the later of the two releases, as section 8.2 sets
for the core release, and a response owed when the bus reset is asserted
is dropped, as section 8.3 sets. The divider loads its phase while either
condition of section 8.1 holds.

8.5 Scan shift
~~~~~~~~~~~~~~

With ``scan_en`` = 1 the block is in shift mode. ``clk`` carries the
100 MHz scan clock, all clock gates pass the clock, and the SRAM
wrappers hold the macros' chip enable low, so the bitmaps and segment
buffers are neither read nor written.

-----------------
9 Malformed input
-----------------

A malformed list or segment sets STATUS.DECODE_ERROR and counts once in
ERROR_COUNT, however many faults it holds. Decoding stops at the error
point, and the rest of the segment is dropped up to and including its
``seg_last`` window. Updates before the error point are applied and not
rolled back. These are the IDs of every earlier list of the segment and,
in the failing list, the IDs of each interval and residual that lies
wholly before the error point. The faults inside a list and their error
points are listed below.

========================================================  ==========================================
Fault                                                     Error point
========================================================  ==========================================
Varint of more than 5 bytes                               That varint
Varint value above 0xFFFF_FFFF                            That varint
Residual ID above 0xFFFF_FFFF                             That residual
Interval whose last ID is above 0xFFFF_FFFF               That interval, so none of its IDs is
                                                          applied
Interval length 0                                         That interval
Segment ends inside a list, the mask included             The end of the segment
========================================================  ==========================================

An interval counts as before the error point only when both of its
varints are.

The faults of a segment's framing keep some of its windows, as below.

========================================================  ==========================  ===================================
Fault                                                     Windows kept                Rest of the input
========================================================  ==========================  ===================================
``seg_keep`` on the last window zero or not from byte 0   All but the last window     Last window discarded whole
Segment longer than 256 windows                           The first 256               Flagged at window 257, which is
                                                                                      discarded with all windows
                                                                                      through ``seg_last``
``seg_first`` while a segment is open                     All taken before the new    The new segment starts normally
                                                          ``seg_first``
========================================================  ==========================  ===================================

The windows kept are decoded as a segment that ends after them. Every list
that lies wholly inside them is applied. A list cut off at their end is
treated as a segment that ends inside a list, so the IDs before the cut are
applied. The segment counts one error in either case. From window 257 on an
over-long segment is no longer open, so a ``seg_first`` that comes before
its ``seg_last`` starts a new segment with no further error.

Two more inputs are refused without a decode error. A remote record whose
ID is not local is dropped, sets REMOTE_ERROR and counts in ERROR_COUNT. A
window without ``seg_first`` while no segment is open is dropped silently,
so the remainder of a segment cut off by a core reset is discarded until
the next window that carries ``seg_first``. No other input is malformed.

----------------------
10 Where requests meet
----------------------

Where two requests reach one word, bank or register in the same or
neighbouring cycles, the outcome is as below. Updates commute, so apart
from these cases no order is kept between lanes, banks and the remote
input.

================================================  ============================================================================
Case                                              Outcome
================================================  ============================================================================
Two updates of one word in a row                  Both masks are ORed into next. A bank alternates reads and writes, so
                                                  it does not read a word while an earlier update of it is between its read
                                                  and its write.
Update of a word already queued                   ORed into the queued entry, and written once
Update of the queue head in its pop cycle         Not merged into the leaving entry. It queues as a new entry and is
                                                  written separately.
Decoded and remote updates to one bank            At most two are queued per bank per cycle. A lane that loses is held and
                                                  queued later, not dropped. Their order is free.
Sweep or clear command during traffic             DRAIN, CLOSE and RUN as in section 5.2
First window of a segment and a command           A segment whose first window is taken before the command's edge C is
                                                  decoded before the pass, and one whose first window is taken at C or
                                                  later after it (section 5.2)
Remote record in the cycle a pass starts          Not taken, because ``ri_ready`` is 0 from CLOSE. It is taken after the pass.
CLEAR or SWEEP while BUSY                         Ignored, COMMAND_ERROR set, SWEEP_EMPTY kept
Command taken at the edge E at which a pass ends  Ignored, COMMAND_ERROR set, because BUSY is still 1 in the cycle that
                                                  ends at E
STATUS read at the edge a pass ends               BUSY and SWEEP_EMPTY change at one edge, so the read returns both old
                                                  values or both new values (new in release 1.1)
AXI access as either reset starts or during it    As in sections 8.2 to 8.4
Read and write of one register together           The read returns the old value (section 4.4)
W1C of a sticky bit as its error recurs           The order is free, and the bit may end set or clear. A decode or remote
                                                  error is still counted in ERROR_COUNT.
Counted event at the edge CLEAR zeroes            The order is free. The event may be counted or lost.
Configuration write while not idle                A write of RANGE_BASE, LEVEL or SOURCE_COUNT takes effect at its edge C.
                                                  Which updates or records in flight see the old value is free, so
                                                  software avoids it.
``fr_ready`` low during a sweep                   Sweep reads wait for credits, and no record is dropped
================================================  ============================================================================
