==================================================
Raasay-FEU Frontier Expansion Unit: Release Notes
==================================================

---------------
1 Release 1.4
---------------

Release 1.4 of ``feu`` is commit 7ffcb8f, the tape-out base. It is
release 1.3's method laid out afresh with 799 spare cells in 71 groups
for metal-only changes, clock-tree leaves on buffers only and shift
constraints that time every scan input (plan, section 15), on the RTL of
release 1.1 with four faults at the ports mended. It drops into the tile
of releases 1.0 to 1.3: the same outline, pins, pin order, macros, layers,
port budgets and functional constraints. The configuration is ``feu_sp``
(``signoff/feu_sp.toml``, settings in ``flow/feu_sp``, shift constraints
in ``constraints/feu_sp``), and it builds in ``build/feu_sp``.

The mended faults, which releases 1.0 to 1.3 keep, are listed below
(design review, rows C7 to C10).

=====================================  =====================================================
Fault in releases 1.0 to 1.3           Release 1.4
=====================================  =====================================================
Stream ports open in the first cycle   ``seg_ready``, ``ri_ready``, ``fr_valid`` and
of a core reset                        ``ro_valid`` are 0 from the pin register's first 0
AXI request taken in the first bus     The core reset is asserted three core edges after
cycle of a core reset, and lost        the pin register's first 0, so an access taken at
                                       the readies' last bus edge lands first
BVALID and RVALID high in the first    Both are 0 from the bus edge at which the bus
bus cycle of a bus reset               reset's pin register first holds 0
Segment begun before a command held    The open segment flows in DRAIN and is in the pass
past the pass
=====================================  =====================================================

For the integrator, the core reset's release comes one core edge later
than before (interface, section 8.2), and the chain order, the timing
models, the SPEF, the clock insertion and the spare-cell table are new
(integration notes, section 14). A test program takes the chain order and
the spare table from the views of release 1.4 (``make views-1.4``).

The release was built and judged on clean clones, as below. The runs are
recorded as r24 in ``runs/r24_reset_drain.rst``, with the layouts that
decided the changes to the chain order and the spare sites.

=====================================================  ===============================================
Step                                                   Result
=====================================================  ===============================================
``make -j3 signoff SIGNOFF_ARGS=--record`` (761b11a)   both sign-offs passed, every own check passed
                                                       but the clock report (listed) and the unit
                                                       figures (listed after the run)
``signoff run signoff/feu_sp.toml --release``          SIGNOFF PASS, 30 passed (7ffcb8f)
``make ci`` with an empty HOME                         passed in 21 minutes beside the ``--release`` run
=====================================================  ===============================================

Both goals of the locked limits are met: 23.45 mW of standard-cell power
(goal 24.2 mW) and 9,367.3 um2 of cell area (goal 9,370 um2). Two own
checks are open: the skew between flops of clk at SS is 44.5 and -46.5 ps
against the plan's 40 ps, and the hold repair placed 2,304 buffers
against the plan's 2,300. Release 1.4 is therefore signed off by
``signoff`` but not by every own check.

---------------
2 Release 1.3
---------------

Release 1.3 of ``feu`` is commit d87204b, a new layout of release 1.1's
function (``rtl/`` with the patches of ``eco/``) at 1.0 GHz, with the
standard cells' power and area recovered (plan, section 14). It drops into
the tile of releases 1.0 and 1.1: the same outline, pins, pin order,
macros, layers, port budgets and constraints. The clock tree was built
anew with smaller leaves, the scan chains were stitched again in the order
of the tree, cells with slack were moved to RVT, and hold is repaired with
the kit's delay cells rather than buffers. The configuration is
``feu_lp`` (``signoff/feu_lp.toml``, settings in ``flow/feu_lp``), and it
builds in ``build/feu_lp``. Releases 1.0, 1.1 and 1.2 are unchanged and
still rebuild byte for byte.

For the integrator, the chain order, the timing models, the SPEF and the
clock insertion are new (integration notes, section 13): a test program
takes the chain order from the views of release 1.3 (``make views-1.3``).
The power at the workload's activity is 132.8 mW, of which 23.7 mW in the
standard cells (release 1.1: 136.0 and 26.9 mW).

The release was built and judged on clean checkouts of commit d87204b, as
below. The runs are recorded as r21 in ``runs/r21_release.rst``, the
breakdown of release 1.1 as r17, the trial layouts as r18, the first
layout and sign-offs of feu_lp as r19 and the hold repair's delay cells,
with the sign-off that recorded release 1.3's figures, as r20.

=====================================================  ======================================
Step                                                   Result
=====================================================  ======================================
``make -j3 signoff`` (all four configurations)         every step passed, one listed
``signoff run signoff/feu_lp.toml --release``          SIGNOFF PASS, 30 passed
``make ci`` with an empty HOME                         passed in 15 minutes alone (fd4870b)
=====================================================  ======================================

Both recovery goals of the locked limits are met: 23.68 mW of
standard-cell power (goal 24.2 mW, release 1.1 26.85 mW) and 9,258.9 um2
of cell area (goal 9,370 um2, release 1.1 9,759.4 um2). Every own check
passes on its layout, with 1,914 hold buffers against the plan's target of
2,300 (release 1.1: 4,596). The listed step of ``make -j3 signoff`` is the
grade's clock report of release 1.2.

---------------
3 Release 1.2
---------------

Release 1.2 of ``feu`` is commit e360c29, a speed grade of 1.1 GHz of
release 1.1 for the accelerator's faster bin. It holds release 1.1's
function (``rtl/`` with the patches of ``eco/``), synthesized and laid out
afresh for a core clock of 909 ps and a bus clock of 1,818 ps, on the
outline, pins, pin order, macros, layers and port budgets of release 1.0,
so that the tile can take either grade (plan, section 13). The grade has
its own constraints (``constraints/feu_1100``), settings (``flow/feu_1100``),
design file (``design_feu_1100.json``) and sign-off configuration
(``signoff/feu_1100.toml``), and builds in ``build/feu_1100``. Releases 1.0
and 1.1 are unchanged and still rebuild byte for byte.

The release was built and judged on clean checkouts, as below: the make
run on one of commit e360c29, and the release run on one of commit
6e6a03b, which adds the grade's record of the first. The runs are recorded
as r16 in ``runs/r16_release.rst``, the first layout of the grade as r14
and its closure trials as r15.

=====================================================  ======================================
Step                                                   Result
=====================================================  ======================================
``make -j3 signoff SIGNOFF_ARGS=--record`` (all        every step passed, one listed
three configurations)
``signoff run signoff/feu_1100.toml --release``        SIGNOFF PASS, 30 passed
``make ci`` with an empty HOME                         passed in 28 minutes beside two sign-offs
=====================================================  ======================================

One own check is open: the grade's hold skew between flops is -40.4 ps
against the plan's 40 ps (section 9). Everything else passed, the whole
sign-off included.

---------------
4 Release 1.1
---------------

Release 1.1 of ``feu`` is commit cc89a7d. It adds STATUS bit 5,
SWEEP_EMPTY, which is set at the end of a sweep pass that produced no
frontier record, so that firmware can end a search without reading
FRONTIER_COUNT before and after every sweep (interface, sections 4.2 and
4.4). The change was made as a functional ECO on the routed database of
release 1.0 (Raasay-FEU Release 1.1: SWEEP_EMPTY ECO). The RTL, testbench
and reference model of release 1.0 are kept as they are, and eco/ holds the
change as patches, so that ``make`` still rebuilds release 1.0 byte for
byte and then the ECO on it.

The release was built and judged on clean checkouts of that commit, as
below. The first ``make signoff`` lost the ECO's sign-off to the machine's
memory, and its second run in the same checkout passed every step. The
runs are recorded as r13 in ``runs/r13_release.rst``, and the ECO itself in
``runs/r12_eco.rst``.

=====================================================  ======================================
Step                                                   Result
=====================================================  ======================================
``make signoff`` (both releases)                       every step passed, both SIGNOFF PASS
``signoff run signoff/feu_eco.toml --release``         SIGNOFF PASS, 30 passed
``make ci`` with an empty HOME                         passed in 12 minutes
=====================================================  ======================================

Pins, pin order, outline and the place of every cell of release 1.0 are
unchanged, as the sign-off's frozen check shows. The ECO added 20 cells
and routed 51 nets again. Setup at SS fell from +63.2 to +47.7 ps, because
the new registers sit behind the sequencer's next-state logic. The other
figures are those of release 1.0 within a few ps (section 7).

---------------
5 Release 1.0
---------------

Release 1.0 of ``feu`` is commit 1349558. It holds the RTL frozen at
commit 115d122 (QUEUE_DEPTH 7), the testbench and reference models, the
constraints of the func and shift modes, the flow from synthesis to the
GDS, and the hand-off views with the integration notes. The layout is the
one of run r10, which the release commit rebuilds byte for byte from its
own files.

The release was built and judged on clean checkouts of that commit, as
below. The run is recorded as r11 in ``runs/r11_release.rst``.

============================================  ======================================
Step                                          Result
============================================  ======================================
``make signoff``                              every step passed, SIGNOFF PASS
``signoff run signoff/feu.toml --release``    SIGNOFF PASS, 29 passed
``make ci`` with an empty HOME                passed in 14 minutes
============================================  ======================================

------------
6 Contents
------------

The deliverables are listed below. The views of release 1.4 are written
by ``make views-1.4`` into ``build/views-1.4``, and those of release 1.0,
the layout that release 1.4 is held to, by ``make views`` into
``build/views``. They are not kept in the repository. The views of
releases 1.1 to 1.3 are written at their release commits. The integration
notes, section 9, give what each view covers and leaves out, and sections
11 to 14 what each later release changes for the top.

=============================  ===============================================
Deliverable                    Where
=============================  ===============================================
RTL and parameters             ``rtl/``, ``design.json``
Changes since release 1.0      ``eco/`` (patches, design file, mutants), ``doc/eco.rst``
Specification and interface    ``doc/interface.rst``, ``doc/plan.rst``
Testbench and models           ``tb/``, ``model/``, ``tests/``
Constraints                    ``constraints/func.sdc``, ``constraints/shift.sdc``
Release 1.4 settings           ``constraints/feu_sp/``, ``flow/feu_sp/``, ``signoff/feu_sp.toml``
Layout flow and settings       ``flow/``, ``tools/``
GDS, LEF, netlist, SPEF        ``feu.gds``, ``feu.lef``, ``feu.v``, ``feu.spef``
Timing models                  ``feu_ss.lib``, ``feu_tt.lib``, ``feu_ff.lib``
Stand-alone constraints        ``feu_func_CORNER.sdc``, ``feu_shift_CORNER.sdc``
Pin map and bus plan           ``feu_pins.csv``, ``feu_bus_plan.csv``
Spare cells (release 1.4)      ``feu_spare_cells.csv``, ``feu_spare_cells.rst``
Integration notes              ``doc/integration.rst``
=============================  ===============================================

-----------
7 Figures
-----------

The main figures of the release runs are listed below against the
specification's targets, those of release 1.1 from runs r12 and r13 and
those of release 1.2 from run r16. Release 1.2's targets are those of its
own limits, with a 909 ps core clock.

=======================================  ========================  ==========================  ==========================  ==========================
Figure                                   Target                    Release 1.0                 Release 1.1                 Release 1.2
=======================================  ========================  ==========================  ==========================  ==========================
Clock, func mode                         1.0 or 1.1 GHz, bus /2    setup +63.2 ps at SS        setup +47.7 ps at SS        setup +43.7 ps at SS
Hold, func mode, SS and FF               0 ps or more              +30.4 ps, +14.9 ps          +35.3 ps, +13.4 ps          +35.4 ps, +13.8 ps
Scan shift, setup SS and hold FF         100 MHz                   +4.38 ns, +12.8 ps          +4.38 ns, +13.3 ps          +4.39 ns, +8.7 ps
Cells after synthesis, placed            about 50,000              50,358, 61,343              48,657, 61,363              50,366, 61,511
SLVT share, hold buffers                 28% or less, no bound     4.2%, 4,596                 4.2%, 4,596 and 0 new       5.3%, 4,493
Die                                      frozen outline            180.792 x 250.560 um        unchanged                   unchanged
Static IR drop                           3% or less                2.08%                       2.08%                       2.28%
Power at the workload's activity         no bound                  136 mW, 109 mW in SRAMs     136 mW, 109 mW in SRAMs     149.5 mW, 119.8 mW in SRAMs
clk insertion and skew at SS             300 ps, 40 ps             275 ps, 33.9 ps             275 ps, 33.9 ps             267 ps, -40.4 ps (open)
Global-route overflow                    none                      0 tracks                    0 tracks (incremental)      0 tracks
DRC, LVS, router violations              clean                     0, pass, 0                  0, pass, 0                  0, pass, 0
Updates per cycle, latencies             3.0, 7 and 6 cycles       3.08, 4 and 4 cycles        3.08, 4 and 4 cycles        3.08, 4 and 4 cycles
Coverage, mutants                        90%, 26 of 30             100% and 99.8%, 30 of 30    100% and 99.8%, 30 of 30    100% and 99.8%, 30 of 30
Against release 1.0's layout             feu_eco.toml, feu_1100    n/a                         20 cells, 51 nets           ports, pins, order, outline
=======================================  ========================  ==========================  ==========================  ==========================

Release 1.1's synthesis count is that of the patched RTL, which the
release takes only as its equivalence reference, since the layout keeps
release 1.0's cells.

---------------
8 Estimates
---------------

The figures rest on the estimates below.

- The SRAMs have a typical Liberty view only, which sign-off derates by
  10% at every corner. Every timing figure through an SRAM, and the SRAMs'
  109 mW, are estimates.
- Power takes the activity of the workload run, which has no cell delays,
  so glitch power is left out.
- The kit has one set of extraction rules, which serves the slow and the
  fast corner.
- Static IR drop is taken with ideal supplies on the eight M9 pin shapes
  of each rail.
- The cells of each unit are counted on a flat netlist. Logic between the
  registers of two units is given to the unit whose registers it feeds,
  so the crossbar's logic is counted with the bank queues (plan, section
  12.3).

------------
9 Open items
------------

The items below are open in release 1.0 and stay open in release 1.1 and
1.2, each with its figure and reason. Those of release 1.1 and 1.2 come
last.

- The bank queues' registers are placed in the bank channels beside their
  banks, and not at the centre as the plan first put them. Held to the
  centre in run r15, they overflowed the global route by 16,380 tracks,
  so the plan (sections 6.2 and 13.9) now places them in the channels,
  which stand at 32.7% to 41.0% in release 1.0 and 37.4% to 41.0% in
  release 1.2.
- The routed-design ECO repairs hold to 10 ps at FF, with 4,596 hold
  buffers in release 1.0 and 4,493 in release 1.2. A margin of 10 ps in
  place of 15 ps at the earlier stages ended with more buffers in r15, not
  fewer.
- The timing models cover func mode only, and shift mode is timed at the
  top from the netlist, the SPEF and the shift constraints. OpenSTA passes
  no clock edge through a clock gate whose test enable is held high, so
  the stand-alone shift constraints leave 581 ports untimed there and
  differ from sign-off by up to 4 ps at the outputs.
- The decoder's stall rule (interface, section 3.5) is tested on the
  remote path with lists of one remote ID, and the check asks for at least
  nine records, not exactly nine.
- The SRAMs have a typical Liberty view only, which sign-off derates by
  10%, so every SRAM timing and power figure is an estimate.
- The scan-enable nets are the slowest edges of the block (240 ps at SS
  against 320 ps). One trial layout exceeded the limit there, and the ECO
  now repairs slew with a 20% margin.
- Release 1.1: the block's worst setup path now ends at the new registers
  (+47.7 ps at SS against +63.2 ps before). Their clock leaf is 44 ps
  earlier than the bank register that starts the path, and the nearest
  leaf was taken without weighing its arrival.
- Release 1.1: sign-off drew none of its 50 mutants in the changed lines.
  The eleven own mutants of eco/mutants stand for them. The review's
  truth-table check of the ECO's gates was made on their first structure,
  and the gates as built rest on the sign-off's equivalence check.
- Release 1.1: the frozen check counts 51 rerouted nets where the ECO
  destroyed the wires of 50, and the extra net was not identified.
- Release 1.1: the hold arcs of ``s_axi_araddr[11:2]`` rose by up to
  83 ps at SS, and their hold slack at FF against the port budgets fell to
  46 ps at worst (integration notes, section 11).
- Release 1.2: the hold skew between flops of clk at SS is -40.4 ps
  against the plan's 40 ps (setup skew 38.2 ps), between the remote
  ingress at the south-east and the banks' gated bus registers in the
  channels, which the direct remote path joins some 150 um apart. Hold is
  repaired on those paths. It is listed in ``signoff/pending`` at release
  1.2's commit (e360c29) as ``grade_clock_report``, with the trials of run
  r15.
- Release 1.2: ``make ci`` took 28 minutes in a run beside two whole
  sign-offs, against the aim of about 20 minutes. The grade's part of it
  is its bench runs and its flow through placement with the early
  sign-off.
