==================================================
Raasay-FEU Frontier Expansion Unit: Release Notes
==================================================

---------------
1 Release 1.0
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
2 Contents
------------

The deliverables are listed below. The views are written by ``make views``
into ``build/views`` and are not kept in the repository. The integration
notes, section 9, give what each view covers and leaves out.

=============================  ===============================================
Deliverable                    Where
=============================  ===============================================
RTL and parameters             ``rtl/``, ``design.json``
Specification and interface    ``doc/interface.rst``, ``doc/plan.rst``
Testbench and models           ``tb/``, ``model/``, ``tests/``
Constraints                    ``constraints/func.sdc``, ``constraints/shift.sdc``
Layout flow and settings       ``flow/``, ``tools/``
GDS, LEF, netlist, SPEF        ``feu.gds``, ``feu.lef``, ``feu.v``, ``feu.spef``
Timing models                  ``feu_ss.lib``, ``feu_tt.lib``, ``feu_ff.lib``
Stand-alone constraints        ``feu_func_CORNER.sdc``, ``feu_shift_CORNER.sdc``
Pin map and bus plan           ``feu_pins.csv``, ``feu_bus_plan.csv``
Integration notes              ``doc/integration.rst``
=============================  ===============================================

-----------
3 Figures
-----------

The main figures of the release run are listed below against the
specification's targets.

=======================================  ========================  ==========================
Figure                                   Target                    Release 1.0
=======================================  ========================  ==========================
Clock, func mode                         1.0 GHz, 500 MHz bus      setup +63.2 ps at SS
Hold, func mode, SS and FF               0 ps or more              +30.4 ps, +14.9 ps
Scan shift, setup SS and hold FF         100 MHz                   +4.38 ns, +12.8 ps
Cells after synthesis, placed            about 50,000              50,358, 61,343
Die                                      frozen outline            180.792 x 250.560 um
Static IR drop                           3% or less                2.08%
Power at the workload's activity         no bound                  136 mW, 109 mW in SRAMs
clk insertion and skew at SS             300 ps, 40 ps             275 ps, 33.9 ps
Global-route overflow                    none                      0 tracks
DRC, LVS, router violations              clean                     0, pass, 0
Updates per cycle, latencies             3.0, 7 and 6 cycles       3.08, 4 and 4 cycles
Coverage, mutants                        90%, 26 of 30             100% and 99.8%, 30 of 30
=======================================  ========================  ==========================

---------------
4 Estimates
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
5 Open items
------------

The items below are open in release 1.0, each with its figure and reason.

- The bank queues' registers are placed in the bank channels rather than
  at the centre, where the plan (section 6.2) and review finding R1 put
  them: channels A, B and C stand at 32.7%, 39.6% and 41.0% density
  against the plan's estimate of about 25%, and channel B holds 771
  registers of the queues of banks 0 and 3, channel C 1,231 of banks 5
  and 6. The flow sets no region for the queues. Timing, routing and the
  bus plan pass with it, and the return registers of bank 3 sit in
  channel A, which was not looked into.
- The routed-design ECO repairs hold to 10 ps and adds 1,310 hold buffers,
  4,596 in all (7.5% of the placed cells). A smaller margin was not
  weighed against it.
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
