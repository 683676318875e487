=======================================
Raasay-FEU Release 1.1: SWEEP_EMPTY ECO
=======================================

--------
1 Change
--------

Release 1.1 adds STATUS bit 5, SWEEP_EMPTY, which tells software whether
the last sweep pass produced any frontier record. Its behaviour is given in
the Raasay-FEU Frontier Expansion Unit: Interface, sections 4.2 and 4.4.
The change is made as a functional ECO on the signed-off routed database of
release 1.0, so the outline, pins, pin order, clock tree and every placed
cell of release 1.0 stay where they are.

The RTL change is eco/rtl.patch. It adds two core-domain registers to
``level_sweep`` and one term to the STATUS read path of ``csr_axi``.

=================  ======  ==================================================================
Register           Reset   Next state (core reset aside)
=================  ======  ==================================================================
record_seen_q      0       0 when a command is taken, else set by ``record_sent``
sweep_empty        0       0 when a command is taken, else NOT record_seen_q at a sweep pass end
=================  ======  ==================================================================

A command is taken when ``cmd_clear`` or ``cmd_sweep`` is high, which the
register block allows only while the sequencer is idle. A pass ends at the
RUN exit of the sequencer, the edge at which BUSY falls. Every record of a
pass has left the block and has been counted by ``record_sent`` before that
edge, because the pass waits for all nine output credits, so a record and
a pass end never fall in the same cycle (assertion ``record_after_pass_end``).

The STATUS read takes ``sweep_empty`` into bit 5 of ``s_axi_rdata`` at the
bus edge that takes the address, as it takes the other core-domain bits.

---------------
2 Netlist patch
---------------

2.1 Signals joined
~~~~~~~~~~~~~~~~~~

The patch is written as gates on signals that the routed database already
has. Each is found by query, from a register of the RTL (registers keep
their names through synthesis and layout) or from a port, and never from a
generated net or instance name. The scan flops of the layout have only an
inverted output (QN), so most signals are taken inverted.

========================  ==================================================  =======================================
Signal                    Found as                                            Meaning
========================  ==================================================  =======================================
core reset                QN of the three core reset registers                ``core_rst_n`` (AND of the three)
bus reset                 QN of the two bus reset registers                   ``axi_rst_n`` (AND of the two)
state, next state         QN and D nets of ``u_level_sweep.state_q[1:0]``     IDLE 0, RUN 3
clear pass                QN of ``u_level_sweep.clear_pass_q``                current pass is a CLEAR
record sent               QN of ``u_frontier_merge.frontier_sent``            ``record_sent`` of the sequencer
read address, valid       nets after the input buffers of ``s_axi_araddr``,   ``ar_take`` with the STATUS word
                          ``s_axi_arvalid``; QN of ``s_axi_arready``
read data bit 5           D net of ``u_csr_axi.s_axi_rdata[5]``               read data before the change
========================  ==================================================  =======================================

The next-state nets of ``state_q`` give the command and pass-end events
without the command decode. A command is taken exactly when the state is
IDLE and its next state is not, and a pass ends exactly when the state is
RUN and its next state is IDLE. Both hold only while the core reset is
released, which is why the reset term stands in both registers' inputs.

2.2 Cells
~~~~~~~~~

The patch adds two scan flops and the gates below. The read-data term
carries ``ar_take`` and the bus reset, because the read-data register has
its enable and reset in its D input and holds its value otherwise.

===============  ==================================================================
Net              Function
===============  ==================================================================
core_reset       NOR3 of the core reset registers' QN
idle             AND2 of both state QN (state IDLE)
not_taken        OAI21 of the two next-state bits and idle (no command taken)
pass_end         NOR5 of both state QN, clear pass, and both next-state bits
pass_end_n       OR5 of the same five signals
seen_next        AND3 of not_taken, core_reset and NAND2 (record_seen QN, record sent QN)
empty_next       AO33 of (pass_end, record_seen QN, core_reset, not_taken) and
                 (pass_end_n, NOT sweep_empty QN, core_reset, not_taken), with
                 core_reset taken into the second input of each term by an AND2
status_word      NOR5 and NOR4 of araddr[11:3], with araddr[2]
status_bit       AND of status_word, arvalid, NOT sweep_empty QN, and NOR3 of the
                 bus reset QN and arready QN
read_data_5      OR2 of the old read-data D net and status_bit
===============  ==================================================================

The next-state bits arrive late, since the state register's own logic ends
in them, so every gate that does not need them is placed ahead of them and
at most two gates stand between them and a new register.

Synthesis of the patched RTL with the frozen settings gives the
equivalence reference. Equivalence of the routed ECO netlist with it is
proved register by register by the sign-off's equiv check, which covers
the hand-written gates.

--------------
3 Physical ECO
--------------

3.1 Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell is placed at the centre of the pins that it joins and then
legalized with every start cell locked, so that only new and resized cells
move. The filler cells are taken out before legalization and placed again
by the finish stage, and the frozen check does not count them.

The new registers are scan flops (SDFHx1) and take the names that the
patched synthesis gives them. Their clock pins join the nearest leaf net of
the ungated core clock tree. Each is stitched in after the nearest scan flop
of one of the shortest chains, so that the eight chains stay within one flop
of each other, and takes the scan enable net of that flop. The chain order
file is written again for the scan shift check.

3.2 Repair and routing
~~~~~~~~~~~~~~~~~~~~~~

Every start cell and net is set dont-touch before repair, so that setup,
hold, slew and load are repaired only on the new cells and the nets they
join, with the margins of release 1.0 (20 ps setup, 10 ps hold, 20% slew
and load). Only the nets whose pins changed are routed again: global
routing is incremental and must show no overflow before detailed routing.
The stage then fills, and writes the database, DEF, GDS and netlist under
build/eco.

----------
4 Sign-off
----------

signoff/feu_eco.toml includes the same locked limits as release 1.0 and
adds a frozen check against release 1.0's routed DEF, which keeps ports,
pins, pin order, outline, placement and the clock tree. The new registers'
clock pins are excepted from the clock tree by name. The ECO's goals bound
the frozen check's figures, derived in the run record from the change.
