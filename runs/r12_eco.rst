====================================================
r12: SWEEP_EMPTY as a functional ECO on release 1.0
====================================================

1. Change
=========

Release 1.1 adds STATUS bit 5, SWEEP_EMPTY, which is set at the edge at
which BUSY falls at the end of a sweep pass that sent no frontier record,
and cleared when a command is taken (interface, sections 4.2 and 4.4). The
RTL change is eco/rtl.patch: two registers in ``level_sweep``
(``record_seen_q`` and ``sweep_empty``) and one term of the STATUS read in
``csr_axi``. The ECO plan is the Raasay-FEU Release 1.1: SWEEP_EMPTY ECO
document.

The ECO stage opened release 1.0's routed database as make rebuilt it. The
stage's log starts with the hash of the start DEF, which is that of r10's
final DEF, byte for byte::

    start DEF: 4d245547bad491b4db1105371048c25db092da59667bcb33c95c4533753ba091  build/route/final.def

2. Cells and nets touched
=========================

The netlist patch adds the 20 cells below, with the cells that the routed
netlist holds after repair. Each was placed at the centre of the pins it
joins and legalized with every start cell locked, which moved none of them
more than 3.1 um.

===========================  ====================  ===========  ============================================
Instance                     Cell                  Place (um)   Function
===========================  ====================  ===========  ============================================
u_level_sweep.record_seen_q  SDFHx1_ASAP7_75t_R    18.3, 88.3   new register: a record was sent in this pass
u_level_sweep.sweep_empty    SDFHx1_ASAP7_75t_R    18.0, 85.3   new register: SWEEP_EMPTY
eco_core_reset               NOR3xp33_ASAP7_75t_R  19.4, 71.0   core reset released
eco_idle                     AND2x2_ASAP7_75t_R    24.9, 98.8   state IDLE
eco_not_taken                OAI21xp5_ASAP7_75t_R  24.1, 98.0   no command taken
eco_clear_pass               INVx1_ASAP7_75t_R     23.6, 100.7  clear pass
eco_pass_end                 NOR5xp2_ASAP7_75t_R   24.8, 98.3   sweep pass ends
eco_pass_end_n               OR5x1_ASAP7_75t_R     24.7, 98.5   no sweep pass end
eco_seen_or_sent             NAND2xp5_ASAP7_75t_R  19.5, 90.2   record seen or sent
eco_seen_next                AND3x1_ASAP7_75t_R    20.6, 86.1   next record_seen_q
eco_empty                    INVx1_ASAP7_75t_R     14.5, 78.8   SWEEP_EMPTY
eco_unseen_kept              AND2x2_ASAP7_75t_R    19.8, 84.8   no record, out of reset
eco_empty_kept               AND2x2_ASAP7_75t_R    17.3, 80.5   SWEEP_EMPTY, out of reset
eco_empty_next               AO33x2_ASAP7_75t_SL   20.6, 90.7   next sweep_empty
eco_address_high             NOR5xp2_ASAP7_75t_R   4.6, 67.0    araddr[11:7] zero
eco_address_low              NOR4xp25_ASAP7_75t_R  5.8, 70.5    araddr[6:3] zero
eco_bus_ready                NOR3xp33_ASAP7_75t_R  8.0, 74.0    bus reset released, arready
eco_status_read              AND5x1_ASAP7_75t_R    7.4, 71.3    STATUS read of a set bit
eco_status_bit               AND2x2_ASAP7_75t_R    7.0, 74.0    bit 5 taken
eco_read5                    OR2x2_ASAP7_75t_R     5.8, 76.1    new s_axi_rdata[5] input
===========================  ====================  ===========  ============================================

The new registers joined the core clock leaves ``clknet_leaf_80_clk`` and
``clknet_leaf_81_clk``. ``record_seen_q`` went into chain 2 after
``u_csr_axi.remote_sent_count_q[26]`` (1.0 um away) and ``sweep_empty``
into chain 1 after ``u_clock_reset.axi_enable`` (9.0 um away), so that the
chains hold 1,634 or 1,635 flops, as in release 1.0. Repair changed the
threshold voltage of one new cell only (``eco_empty_next`` to SLVT) and
added no buffer. On its placement estimates it left the input of
``sweep_empty`` short of its 20 ps margin (``RSZ-0062``), and the routed
wires gave 37.8 ps in the flow and 50.4 ps at sign-off. The stage
destroyed and routed again the wires of 50 nets: the 20 new ones and 30 of
release 1.0 (24 joined signals, two clock leaves, two scan inputs and two
scan-enable nets). The list is ``build/eco/route/eco_nets.txt``. The
incremental global route left no overflow, and the detailed route ended
with no violation.

3. Bounds of the frozen check
=============================

Synthesis of the patched RTL with the frozen settings spends 10 cells on
the change, as ``scripts/eco_added_cells.py`` counts them: the two
registers, five gates that feed only them, and three gates between
``sweep_empty`` and ``s_axi_rdata[5]``. The rest of their input cones is
logic that synthesis shares with release 1.0's, such as the state decode
and the address decode of the read port. Those nets have generated names in
the routed database, so the patch builds its own decode from registers and
ports, with 10 more gates. Repair may add at most one buffer at each of the
five pins that the change creates or extends (the two new D pins, the D pin
of ``s_axi_rdata[5]`` and the two successors' scan inputs). That gives 25
cells. Every start cell is held from repair, so none is resized, removed or
moved. The patch joins or makes 50 nets, each repair buffer makes one more,
and the router may move a few neighbours of a rerouted net, taken as 10%.
That gives 60 nets.

The frozen check's figures against these bounds are listed below.

=============  =====  ===
Figure         Bound  r12
=============  =====  ===
cells_added    25     20
cells_removed  0      0
cells_resized  0      0
cells_moved    0      0
nets_rerouted  60     51
=============  =====  ===

The check counts 51 rerouted nets, one more than the 50 whose wires the
stage destroyed. Which net the router also changed was not looked into.
The whole sign-off of this layout with ``--record`` ended in ``SIGNOFF
PASS feu_eco: 29 passed`` (``excerpts/r12_signoff.txt``), with every goal
met and the lock compared, and wrote the 15 figures of feu_eco into
``runs/signoff.csv``.

4. Timing before and after
==========================

The table below gives the sign-off figures of release 1.0 (r10, as the
release run r11 repeated them) and of the ECO (this run).

========================  ==========  ==========
Figure                    r10         r12
========================  ==========  ==========
Setup, func SS            +63.2 ps    +47.7 ps
Setup, func FF            +251.3 ps   +249.6 ps
Hold, func SS             +30.4 ps    +35.3 ps
Hold, func FF             +14.9 ps    +13.4 ps
Setup, shift SS           +4.38 ns    +4.38 ns  
Hold, shift SS            +27.7 ps    +31.2 ps
Hold, shift FF            +12.8 ps    +13.3 ps
Clock skew (sign-off)     36.9 ps     36.9 ps
Clock latency (sign-off)  268.5 ps    268.6 ps
Timed endpoints           57,594      57,602
========================  ==========  ==========

The worst setup path of the block now ends at the new registers, as
``excerpts/r12_worst_paths.txt`` shows::

    setup SS, group clk, slack +47.7 ps
        start    g_bank[6].u_bitmap_bank.station_valid_q$_DFF_P_
        end      u_level_sweep.record_seen_q$_DFFE_PP_
        clock    launch 278.3 ps, capture 234.4 ps, skew -43.9 ps, shared path credit 8.6 ps
        data     851.0 ps through 14 cells

    setup SS, group clk, slack +50.4 ps
        start    g_bank[6].u_bitmap_bank.station_valid_q$_DFF_P_
        end      u_level_sweep.sweep_empty$_DFFE_PP_

Both run through the sequencer's path-empty term into the next-state nets
of ``state_q`` and then through two new gates. The leaf that the new
registers joined is 44 ps earlier than the bank register's, which costs
most of the 15.5 ps lost against release 1.0. The paths through the new
logic on the flow's own extraction are in ``build/eco/route/eco_paths.rpt``.
Their worst hold at FF is +21.0 ps (``record_seen_q`` into the scan input
of ``remote_sent_count_q[25]``), and the read path from ``s_axi_arvalid``
to ``s_axi_rdata[5]`` holds by +27.3 ps.

Hold at FF in func mode fell by 1.5 ps on a path that the ECO did not
touch (``seg_data[114]`` to ``u_seg_ingress.skid_data[242]``). Sign-off
times each input from a register clock pin at the mean arrival of the
tree, and with two more sinks it took another pin as that reference
(``skid_data[12]``, 1.7 ps earlier than ``station_mask_q[12]`` in r10), so
the port's hold moved and its path did not.

5. Other sign-off figures
=========================

=======================  =============  =============
Figure                   r10            r12
=======================  =============  =============
Placed cells             61,343         61,363
Cell area                9,757.1 um2    9,759.4 um2
Wire length              533,777 um     534,058 um
Vias                     670,447        670,722
Static IR drop           2.08%          2.08%
Power                    136.0 mW       136.0 mW
DRC, router violations   0, 0           0, 0
Lines, branches covered  100.0%, 99.8%  100.0%, 99.8%
Mutants caught           100%, 100%     100%, 100%
=======================  =============  =============

6. Own checks on the ECO's layout
=================================

``make eco-checks`` ran the nine own checks on the ECO's layout, chain
order, patched RTL and patched bench, and each passed, as below. ``make
check-eco-mutants`` caught all 11 mutants of eco/mutants.

::

    scan_shift: PASS 8 chains shifted, each compared over its length plus 256 bits
    xprop: PASS 1200 samples known from edge 2 (core) and 6 (bus) to edge 304
    latency: BENCH PASS
    slvt_share: PASS 4.2% SLVT (2586 of 61363 standard cells, limit 28%)
    clock_report: PASS clk SS insertion 275.3 ps, skew 33.9 and -35.1 ps (bounds 300 and 40 ps)
    bus_plan: PASS 16 buses, routed, 194 repeaters, 387 hold buffers, worst slack 336.0 ps
    check_floorplan: PASS 116 items in build/eco/route/final.def
    unit_figures: PASS 61363 placed standard cells, channel C densest at 41.0% (limit 55%)
    groute_overflow: PASS 0 tracks over capacity after the incremental route, limit 0
    eco_mutants: PASS 11 of 11 mutants caught, unmutated copy passes

7. What failed on the way
=========================

The first versions of the stage failed or fell short as listed below, each
with its fix.

- The extractor refused the database once new pins had joined routed nets
  (``RCX-0577``, 53 faults). The start wires are now extracted before any
  edit, and the new nets are timed without wires until they are routed.
- Sign-off's reader refused the router's database (newer schema), so the
  frozen check's start is release 1.0's routed DEF, which is the same
  layout.
- New nets named like new cells (``eco_address_high``) stopped the
  sign-off's netlist reader in the structure and equiv checks. Nets are now
  named ``eco_net_`` and the signal.
- The first gate structure left the flow's setup at SS at 23.3 ps, the new
  ``sweep_empty`` input five gates behind the state register's next-state
  nets. With at most two gates behind them (section 2.2 of the ECO plan)
  the flow read 37.8 ps.
- The first stitching put both flops into chains 2 and 3 by distance
  alone, which leaves the chains 2 flops apart (design review, E1). Each
  flop now goes into one of the shortest chains.
- The frozen check failed on the clock tree's two new sinks until the
  [frozen] table excepted them (design review, E4).
- The bus-plan check refused the ECO's database, which holds two registers
  that release 1.0's netlist lacks. It now takes the new registers of the
  patched synthesis as added.
- The ECO's incremental global route prints no congestion table, so the
  overflow hook read nothing from its log. It now reads the incremental
  route's overflow lines after the stage's net count.

8. Not checked
==============

- Sign-off drew none of its 50 mutants in the changed lines. The 11
  mutants of eco/mutants stand for them, and the patched bench catches
  every one (``make check-eco-mutants``).
- The truth-table check of the review (row E9) was made on the first gate
  structure. The rebuilt gates rest on the sign-off equiv check alone.
