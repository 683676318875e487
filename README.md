# Raasay-FEU: frontier expansion unit

Raasay-FEU is the frontier expansion unit of a graph accelerator's
breadth-first search. It takes compressed neighbour lists from a stream
engine in 16-byte windows, decodes them into vertex updates for up to 64
search sources at once, and writes them into eight banks of next and seen
bitmaps. Updates for vertices of other units leave as remote records, and
those of other units come in the same way. On a sweep command it reads the
bitmaps and emits one frontier record for each newly reached vertex. A
500 MHz AXI4-Lite port holds the registers. The block is one flat ASAP7
layout at 1.0 GHz with about 50,000 cells, 18 SRAM macros and eight scan
chains. Release 1.1 adds STATUS.SWEEP_EMPTY, which tells firmware that a
sweep found no new vertex, as a functional ECO on the routed layout of
release 1.0. Release 1.2 is a speed grade of 1.1 GHz of release 1.1, laid
out afresh on the same outline and pins, so that a tile can take either
grade. Release 1.3 lays out release 1.1's function afresh at 1.0 GHz
with the standard cells' power and area recovered (`feu_lp`), on the same
outline and pins. Release 1.4 (`feu_sp`) is the tape-out base: release
1.3's method laid out afresh with spare cells for metal-only changes,
clock-tree leaves on buffers only, shift constraints that time every scan
input, and four faults at the ports mended (the streams and AXI requests
at the start of a core reset, BVALID and RVALID at a bus reset, and a
segment begun before a command).

<img src="doc/images/routed.png" alt="Routed layout of feu" width="300">

The routed layout (180.792 x 250.560 um) is shown above. The bitmap SRAMs
stand in columns at the north, the two segment buffers at the south west,
and the bank buses run in the channels between the columns. The picture is
made by `make doc-images`. The grade of release 1.2 is in
`doc/images/routed_1100.png`, made by `make doc-images-1.2`: the same
macros and pins, with its logic spread further into the south-east. The
layout of release 1.3 is in `doc/images/routed_lp.png`, and that of
release 1.4 in `doc/images/routed_sp.png`, with its spare groups marked
(wires hidden) in `doc/images/spare_cells_sp.png` (`make doc-images-1.4
doc-images-spares`).

## 1 Release

Release 1.4 is commit 7ffcb8f. It is the tape-out base: release 1.3's
method laid out afresh with 799 spare cells in 71 groups for metal-only
changes, clock-tree leaves on buffers only and shift constraints that time
every scan input, on the outline, pins, pin order, macros, layers, port
budgets and functional constraints of release 1.0 (plan, section 15). Its
RTL mends four faults at the ports, which releases 1.0 to 1.3 keep: the
stream ports and an AXI request at the start of a core reset, BVALID and
RVALID at a bus reset, and a segment begun before a command (interface,
sections 2.2, 5.2, 8.2 and 8.3; design review, rows C7 to C10). The core
reset is now asserted three core edges after the pin register first holds
0 and released three edges after it first holds 1 again. Its configuration
is `signoff/feu_sp.toml` with settings in `flow/feu_sp` and shift
constraints in `constraints/feu_sp`, and it builds in `build/feu_sp`.

On a clean clone of commit 761b11a, `make -j3 signoff
SIGNOFF_ARGS=--record` rebuilt release 1.0's layout byte for byte (final
DEF 4d245547) and feu_sp's (fe784c1e), and both whole sign-offs passed,
feu_sp's with `SIGNOFF PASS feu_sp: 29 passed` and both goals met; commit
7ffcb8f holds its figures. Every own check passed but two of feu_sp's,
which `signoff/pending` lists: the clock report (skew 44.5 and -46.5 ps
against 40 ps) and the unit figures (2,304 hold buffers against the
plan's 2,300), the second listed only after that run, whose summary
therefore failed. On another clean clone of commit 7ffcb8f, with the build folder of the first clone, `signoff run
signoff/feu_sp.toml --release` ended in `SIGNOFF PASS feu_sp: 30 passed`,
with the recorded figures matched. Release 1.4 is signed off by
`signoff`, and two own checks are open (section 3). The runs are recorded in
`runs/r24_reset_drain.rst`, and the earlier layouts of the RTL before the
mends in `runs/r22_sp_layouts.rst` and `runs/r23_sp_signoff.rst`.

At this commit `make` builds two layouts: release 1.0's, which the
tape-out base is held to, and release 1.4's. The patches in `eco/` now
carry release 1.4's changes besides release 1.1's, so the configurations
of releases 1.1 to 1.3 (`signoff/feu_eco.toml`, `signoff/feu_1100.toml`
and `signoff/feu_lp.toml`, with `flow/eco_layout.mk`, `flow/eco_change.tcl`,
`flow/feu_1100.mk`, `flow/feu_lp.mk` and their settings) stay in the tree
outside the build and CI. They run at their release commits below, and all
five configurations run together at commit 4d53c02.

Release 1.3 is commit d87204b. It is release 1.1's function laid out
afresh at 1.0 GHz with a smaller clock tree, scan chains stitched again in
the tree's order, Vt recovery and hold repair by delay cells, on the
outline, pins, pin order, macros,
layers, port budgets and constraints of release 1.0 (plan, section 14).
Its configuration is `signoff/feu_lp.toml` with settings in `flow/feu_lp`,
and it builds in `build/feu_lp`. On a clean checkout of it with an empty
build folder, `make -j3 signoff` ran the four configurations in 1 hour 51
minutes (beside the `--release` run below): every step passed but the grade's
clock report, which `signoff/pending` lists at that commit, and the final DEFs of
releases 1.0, 1.1 and 1.2 rebuilt byte for byte (4d245547, 322b8e0e,
a9c0ef9e) and feu_lp's as in r20 (e6068e6b).
On another clean checkout of it, `signoff run signoff/feu_lp.toml
--release` ended in `SIGNOFF PASS feu_lp: 30 passed`, with both recovery
goals met, and every own check passes on its layout, the plan's
hold-buffer target included. The runs are recorded in
`runs/r21_release.rst`, the breakdown in `runs/r17_lp_breakdown.rst`, the
trials in `runs/r18_lp_trials.rst`, the first layout in
`runs/r19_lp_layout.rst` and the hold repair's delay cells in
`runs/r20_lp_hold_cells.rst`.

Release 1.2 is commit e360c29. It is release 1.1's function, synthesized
and laid out afresh for a 909 ps core clock and a 1,818 ps bus clock, with
the outline, pins, pin order, macros, layers and port budgets of release
1.0 (plan, section 13). Its constraints, settings and sign-off
configuration are its own (`constraints/feu_1100`, `flow/feu_1100`,
`signoff/feu_1100.toml`), and it builds in `build/feu_1100`. On a clean
checkout of it with an empty build folder, `make -j3 signoff
SIGNOFF_ARGS=--record` passed every step of the three configurations in 3
hours, with the grade's clock report listed in `signoff/pending` at that
commit, and
rebuilt the layouts of releases 1.0 and 1.1 byte for byte (final DEFs
4d245547 and 322b8e0e). On a clean checkout of commit 6e6a03b, which adds
the grade's record, `signoff run signoff/feu_1100.toml --release` ended in
`SIGNOFF PASS feu_1100: 30 passed`. The runs are recorded in
`runs/r16_release.rst`, the first layout of the grade in
`runs/r14_grade_first_layout.rst` and its closure in
`runs/r15_grade_closure.rst`. The grade is signed off (`SIGNOFF PASS`),
and one own check is open: its hold skew between flops is 0.4 ps over the
plan's bound (section 3).

Release 1.1 is commit cc89a7d. Its RTL, testbench and model changes are
patches in `eco/`, applied to a copy of release 1.0's files, and its layout
is release 1.0's routed database with 20 cells added by the scripted ECO
stage `flow/eco_change.tcl` (plan in `doc/eco.rst`, run record
`runs/r12_eco.rst`). On a clean checkout of it, `make signoff` rebuilt both
releases from the committed files, and its second run there passed every
step for both configurations (the first lost the ECO's sign-off to the
machine's memory, with three sign-offs at once). On another,
`signoff run signoff/feu_eco.toml --release` ended in `SIGNOFF PASS
feu_eco: 30 passed`, and `make ci` passed with an empty HOME. The runs
are recorded in `runs/r13_release.rst`, and the release notes are
`doc/release_notes.rst`.

Release 1.0 is commit 1349558. On clean checkouts of it, `make signoff`
rebuilt every result from the committed files, ran every own check, the
whole sign-off and the hand-off views, and passed every step, and `signoff
run signoff/feu.toml --release` ended in `SIGNOFF PASS feu: 29 passed`
with nothing open. `make ci` passed on a clean checkout with an empty
HOME. The runs are recorded in `runs/r11_release.rst`, and the release
notes are `doc/release_notes.rst`. The layout is that of run r10, which
the release rebuilds byte for byte.

## 2 Results

The table below holds the specification's targets against the measured
results of the three releases; release 1.2's targets are those of its own
limits (`signoff/feu_1100.limits.toml`), with a 909 ps core clock. Release 1.0's figures come from the release runs
of commit 1349558 (r11), whose layout and figures equal those of r10.
Release 1.1's come from the ECO's whole sign-off (r12) and the release
runs of commit cc89a7d (r13), which gave the same layout. Release 1.2's
come from the whole sign-off with `--record` on a clean clone of commit
e360c29 (r16), whose layout (final DEF a9c0ef9e) the `--release` run
judged again.

| Item | Target | Release 1.0 (r11) | Release 1.1 (r12, r13) | Release 1.2, 1.1 GHz (r16) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed, also with `--release` | SIGNOFF PASS, 29 passed, also with `--release` | SIGNOFF PASS, 29 passed, with `--record` and `--release` |
| Clock, func mode | 1.0 GHz (clk), 500 MHz (axi_clk) | setup +63.2 ps at SS | setup +47.7 ps at SS | 1.1 GHz (909 ps) and 550 MHz: setup +43.7 ps at SS, TNS 0 |
| Hold, func mode | 0 ps or more | +30.4 ps at SS, +14.9 ps at FF | +35.3 ps at SS, +13.4 ps at FF | +35.4 ps at SS, +13.8 ps at FF |
| Scan shift mode | 100 MHz | setup +4.38 ns at SS, hold +12.8 ps at FF | setup +4.38 ns at SS, hold +13.3 ps at FF | setup +4.39 ns at SS, hold +8.7 ps at FF |
| Cells | about 50,000 | 50,358 after synthesis (QUEUE_DEPTH 7), 61,343 placed | 61,363 placed (20 added by the ECO) | 50,366 after synthesis at 909 ps, 61,511 placed |
| ECO against release 1.0 | pins, order, outline, placement kept | n/a | frozen check passes: 20 cells added (25 allowed), 51 nets rerouted (60 allowed), none moved, removed or resized | frozen check passes: ports, pins, pin order and outline of release 1.0 |
| SRAM macros | 18 | 18 (2 x 256x128, 16 x 256x64) | 18 | 18 |
| Updates per cycle, workload | 3.0 or more | 3.08 | 3.08 | 3.08 |
| Remote latency | 7 cycles or fewer | 4 cycles | 4 cycles | 4 cycles |
| Sweep latency | 6 cycles or fewer | 4 cycles | 4 cycles | 4 cycles |
| Die | frozen outline | 180.792 x 250.560 um (45,299 um2), goals met | unchanged | unchanged, goals met |
| Utilization | 52% at the floorplan | 52.25% at the floorplan, 55.3% routed | 55.3% routed | 55.5% routed (placement density 50%) |
| Static IR drop | 3% or less | 2.08% | 2.08% | 2.28% |
| DRC and LVS | clean | 0 DRC violations, LVS pass | 0 DRC violations, LVS pass | 0 DRC violations, LVS pass |
| Global-route overflow | none | 0 tracks after the first route and after its repair | 0 tracks after the ECO's incremental route | 0 tracks after the first route and after its repair |
| Router violations | 0 | 0 | 0 | 0 |
| SLVT share | 28% of cells or less | 4.2% | 4.2% | 5.3% |
| Clock tree, clk at SS | insertion 300 ps, skew 40 ps or less | insertion 275 ps, skew 33.9 and -35.1 ps | insertion 275 ps, skew 33.9 and -35.1 ps | insertion 267 ps, skew 38.2 and -40.4 ps (open, section 3) |
| Scan chains | 8, balanced | 8 of 1,634 to 1,635 flops, shift simulation passes | 8 of 1,634 to 1,635 flops, shift simulation passes | 8 of 1,634 to 1,635 flops, shift simulation passes |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 caught | 30 of 30 and 20 of 20 caught, and 11 of 11 of the ECO's own | 30 of 30 and 20 of 20 caught |
| Power, workload activity | no bound | 136 mW (109 mW in the SRAMs) | 136 mW (109 mW in the SRAMs) | 149.5 mW (119.8 mW in the SRAMs) |

### 2.1 Release 1.4

The tape-out base `feu_sp` is judged by its own limits
(`signoff/feu_sp.limits.toml`), release 1.3's. Its figures come from the
whole sign-off with `--record` in `make -j3 signoff` on a clean clone of
commit 761b11a (r24, final DEF fe784c1e), against release 1.3's of r20.
The layout of r23, before the RTL mends, is replaced.

| Item | Goal | Release 1.3 (r20) | Release 1.4 (r24) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 29 passed with `--record`, 30 with `--release` |
| Standard-cell power (`power_mw - macro_power_mw`) | 24.2 mW or less | 23.68 mW | 23.45 mW |
| Standard-cell area | 9,370 um2 or less | 9,258.9 um2 | 9,367.3 um2 |
| Cells after synthesis | about 50,000 | 50,358 (release 1.0's netlist) | 48,933 |
| Spare cells | 1% of cells, within 30 um | none | 799 (1.37%) and 71 tie cells in 71 groups, farthest cell 25.4 um |
| Clock-tree leaves on delay cells | none | 575 of 1,241 | none |
| Scan inputs timed in shift (OpenSTA, kit's Liberty) | all | 7,512 of 13,076 | 13,080 of 13,080 |
| Setup at SS, func | 0 ps or more | +48.7 ps | +50.1 ps, TNS 0 |
| Hold at SS and FF, func | 0 ps or more | +30.7 and +12.4 ps | +12.6 and +7.1 ps |
| Scan shift, setup SS and hold FF | | +4.41 ns and +12.4 ps | +3.82 ns and +7.2 ps |
| Clock tree, clk at SS | insertion 300 ps, skew 40 ps or less | 268 ps, 36.7 and -35.9 ps | 272 ps, 44.5 and -46.5 ps (open) |
| Hold buffers | 2,300 or fewer (plan) | 1,914 | 2,304 (open) |
| Global-route overflow | none | 0 | 0 after the first route and its repair |
| SLVT share | 28% or less | 2.2% | 2.8% |
| Static IR drop | 3% or less | 2.08% | 2.08% |
| Frozen against release 1.0 | ports, pins, pin order, outline | frozen check passes | frozen check passes |

### 2.2 Release 1.3

The power-recovered layout `feu_lp` is judged by its own limits
(`signoff/feu_lp.limits.toml`), which are release 1.0's with two goals
added. Its figures come from the whole sign-off with `--record` of r20 on
a build of the files of commit efd05c4 (final DEF e6068e6b), which ended
in `SIGNOFF PASS feu_lp: 29 passed`, against release 1.1's of r12. The
release runs of commit d87204b (r21) rebuilt the same DEF and gave the same
figures, and the `--release` run ended in `SIGNOFF PASS feu_lp: 30 passed`.

| Item | Goal | Release 1.1 (r12) | Release 1.3 (r20, r21) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed, also with `--release` | SIGNOFF PASS, 29 passed with `--record`, 30 with `--release` |
| Standard-cell power, workload activity (`power_mw - macro_power_mw`) | 24.2 mW or less | 26.85 mW | 23.68 mW (-11.8%) |
| Standard-cell area | 9,370 um2 or less | 9,759.4 um2 | 9,258.9 um2 (-5.1%) |
| Clock-tree buffers | | 1,349, 344.6 um2, 9.35 mW | 1,428, 141.0 um2, 6.87 mW |
| Hold buffers | 2,300 or fewer (plan) | 4,596, 368.7 um2 | 1,914, 119.2 um2 |
| Setup at SS, func | 0 ps or more | +47.7 ps | +48.7 ps, TNS 0 |
| Hold at SS and FF, func | 0 ps or more | +35.3 and +13.4 ps | +30.7 and +12.4 ps |
| Scan shift, setup SS and hold FF | | +4.38 ns and +13.3 ps | +4.41 ns and +12.4 ps |
| Clock tree, clk at SS | insertion 300 ps, skew 40 ps or less | 275 ps, 33.9 and -35.1 ps | 268 ps, 36.7 and -35.9 ps |
| SLVT share | 28% or less | 4.2% | 2.2% |
| Static IR drop | 3% or less | 2.08% | 2.08% |
| Frozen against release 1.0 | ports, pins, pin order, outline | n/a | frozen check passes |

Every own check passes on its layout (`make lp-checks`), the unit-figures
check with the plan's hold-buffer target among them, and its routed
netlist is equivalent to the patched RTL (`make lp-equiv`). The breakdown
by group is in `runs/r20_lp_hold_cells.rst` (against r19) and
`runs/r19_lp_layout.rst` (against release 1.1), and the plan in section
14.

The flow's figures against sign-off, the overflow and clock-skew work and
the worst paths of release 1.0 are in `runs/r10_closure.rst`, those of
the ECO in `runs/r12_eco.rst`, and those of the grade in
`runs/r14_grade_first_layout.rst`, `runs/r15_grade_closure.rst` and
`runs/r16_release.rst`. The cells and area of each unit, the
bank-channel densities and the hold buffers by load are in the plan,
section 12.3.

## 3 Status

Closed:

- RTL of every unit at full size, testbench, reference model, constraints
  for both modes, the flow from synthesis to the GDS, and the hand-off
  views with the integration notes.
- Equivalence of the placed and routed netlists with the RTL.
- Every sign-off check, in a whole run on a build from committed files.
- The project's own checks: scan shift through all eight chains, reset
  with no unknown control output, worst latencies and the decoder's stall
  rule, SLVT share, clock insertion and skew, bus plan, floorplan, unit
  figures and bank-channel density, global-route overflow, and the views
  with the stand-alone constraints. Each is seen to fail on a bad input
  with `make check-negative`.
- Release 1.1: STATUS.SWEEP_EMPTY specified (interface, sections 4.2 and
  4.4), modelled with a release option, reviewed (design review, rows E1
  to E12), tested by the patched bench at its edges and resets, and made
  as a scripted ECO on release 1.0's routed database. The frozen check
  holds ports, pins, pin order, outline, placement and the clock tree,
  and the ECO's goals are met. The own checks run on the ECO's layout as
  on release 1.0's (`make eco-checks`), and the eleven mutants of the new
  logic are all caught (`make check-eco-mutants`).
- Release 1.2: the 1.1 GHz grade planned (plan, section 13) and reviewed
  before its first layout (design review, rows G1 to G14), laid out at
  909 ps and signed off with `--record`. Its frozen check holds ports,
  pins, pin order and outline to release 1.0's routed layout, and its
  abstract's pins equal release 1.0's (`make views-1.2`). Every own check
  passes on its layout but the clock report (`make grade-checks`). The
  bank queues' placement, the placement density and the hold margins are
  decided with figures (plan, section 13.9, run r15).
- Release 1.3: release 1.1's standard-cell power and area broken down by
  group, with the registers' clock pins split out (`make
  power-breakdown`, r17, r19 and r20), the recovery planned (plan, section 14)
  and reviewed (design review, rows L1 to L12), and `feu_lp` laid out with
  sized clock leaves, chains restitched by clock net, Vt recovery and a
  leaf balance in the ECO, and its hold repair inserting delay cells, all
  steps off for releases 1.0 to 1.2, whose final DEFs still rebuild byte
  for byte. Its whole sign-off passes with `--record` and both recovery
  goals, every own check passes on its layout with 1,914 hold buffers
  against the plan's 2,300, and its views are written
  with the abstract's pins equal to release 1.0's and the new chain order
  (`make views-1.3`, integration notes, section 13). The configurations'
  stage rules are one template (`flow/layout_rules.mk`) that the grade and
  feu_lp instantiate.
- Release 1.3 released from clean checkouts of commit d87204b (r21):
  `make -j3 signoff` over the four configurations, with the three released
  DEFs byte for byte, and `signoff run signoff/feu_lp.toml --release`
  ending in `SIGNOFF PASS feu_lp: 30 passed`.
- Release 1.4: the tape-out base planned (plan, section 15) and reviewed
  (design review, rows S1 to S13), with spare groups placed and fixed
  after global placement, buffer-only clock leaves, the shift-mode cause
  found in the clock gate's conditional arcs and mended in its shift
  constraints, and hold repaired in shift mode. Its spare and
  shift-coverage checks pass and fail on their bad inputs (`make
  check-negative`).
- Release 1.4: the four faults at the ports mended in the patched RTL and
  covered by the resets and commands runs, which fail on the RTL before
  the mend, and by the assertion `write_outside_reset` (design review,
  rows C7 to C10; r24). The interface states the new reset timing, and
  nine open points of the interface and the plan are closed.
- Release 1.4: laid out again from the mended RTL, with chains that end at
  the flops nearest their pins and spare groups that cover the scan pins'
  wires (r24). Its whole sign-off passes with `--record`
  and both goals, and every own check on its layout passes but the two
  that `signoff/pending` lists. The views are written with the spare table
  (`make views-1.4`). All layout steps of the change are off for release
  1.0, whose final DEF rebuilt byte for byte.
- `make -j3 signoff` works from a clean clone: each file that a stage
  writes and a later one reads is that stage's declared output, and the
  sign-offs take at most as many memory slots at once as the machine holds.

Open:

- Release 1.4: the skew between flops of clk at SS is 44.5 and -46.5 ps
  against the plan's 40 ps with the buffer-only leaves, listed in
  `signoff/pending` as `sp_clock_report`. The report gives the same
  figures with SS loaded alone as with SS and TT (r25). All 10 setup
  pairs over 40 ps and 207 of the 218 hold pairs have their late flop on
  two leaves of one branch above bank 0, which arrives about 10 ps behind
  the mean register (r26). A skew repair that resizes tree cells
  (`flow/clock_skew.tcl`, off in every configuration) met the skew in
  three trial layouts (36.7 to 39.2 ps), but each had 2,416 to 2,470
  hold buffers, so release 1.4's settings and layout are unchanged (r26).
- Release 1.4: the ECO repairs hold against port budgets set on the tree
  before its leaf balance; the later stages and sign-off set them on the
  final tree. Set again after the balance, they take the ECO's worst FF
  hold from +5.1 to -0.8 ps before its repair, and its hold buffers from
  480 to 516 (r26). Sign-off passed FF hold at +7.1 ps, on an input path,
  under the ECO's 10 ps margin. The ECO was not changed.
- Release 1.4: a change's delay over its distance to a group is given in
  the plan (section 15.3), but the reach is not set by region and the
  spare table lists neither slack nor each spare flop's leaf and arrival
  (design review, S3 and S4). No metal-only change was tried on the base.
- Release 1.4: that a write taken at the AXI readies' last bus edge lands
  before the core reset is not visible at the ports; the assertion
  `write_outside_reset` checks it in simulation only. A phase move of
  `axi_phase` at the core reset's release was not tested.
- Releases 1.0 to 1.3 keep the four faults that release 1.4 mends
  (release notes, section 1).
- Release 1.4: 2,304 hold buffers against the plan's 2,300, listed in
  `signoff/pending` as `sp_unit_figures`; 1,737 on r23's layout of the
  RTL before the mends. The tree stage adds 579 of the 567 more, 524 of
  them in the hold passes of the Vt recovery's setup repair (25 in r23),
  and the two segment buffers' SRAM inputs take 193 (none in r23); why
  that repair took on 255 endpoints against 13 was not found (r25). Hold
  is met at every corner in sign-off, +7.1 ps at FF at the least.
- The layout flow times SS and FF in one session, where the ports'
  budgets, set on a reference register, mix the corners: on release 1.4's
  final database the flow reads FF hold at the inputs up to 5.3 ps better
  and at the outputs up to 17.1 ps worse than with FF alone, and its
  worst FF hold of 12.1 ps is 9.6 ps alone (r25). Sign-off times one
  corner a session and passes. The views and stand-alone constraints are
  written one corner a session. The flow was not changed.
- Release 1.4: the standard-cell area is 9,367.3 um2, 2.7 um2 under the
  goal of 9,370 um2 (r23's layout of the RTL before the mends: 9,312.2).
- The bank queues' registers stand in the bank channels beside their
  banks (32.7% to 41.0% density in release 1.0, 37.4% to 41.0% in release
  1.2), which the plan now states (sections 6.2 and 13.9). Held to the
  centre in r15 they overflowed the global route by 16,380 tracks.
- The routed-design ECO repairs hold to 10 ps at FF: 4,596 hold buffers in
  release 1.0 and 4,493 in release 1.2, most of them on the scan chains.
  Smaller margins at the earlier stages ended with more buffers (r15).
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
  The eleven own mutants of `eco/mutants` stand for them. The review's
  truth-table check of the ECO's gates was made on their first structure,
  and the gates as built rest on the sign-off's equivalence check.
- Release 1.1: the frozen check counts 51 rerouted nets where the ECO
  destroyed the wires of 50, and the extra net was not identified. Hold
  at FF in func mode moved from +14.9 to +13.4 ps on an input path that
  the ECO did not touch, because sign-off took another register as the
  reference of the port budgets (runs/r12_eco.rst, section 4).
- `make eco` also builds release 1.0's timing ECO stage, whose phony
  target of the same name the ECO's depends on.
- Release 1.2: the hold skew between flops of clk at SS is -40.4 ps
  against the plan's 40 ps (setup skew 38.2 ps), between the remote
  ingress at the south-east and the banks' gated bus registers in the
  channels, about 150 um apart on the direct remote path. Hold is repaired
  on those paths and sign-off's hold passes. More than thirty trial builds
  of the tree and the placement (r15) either missed the bound or left global-route
  overflow, and the check is listed in `signoff/pending` at release 1.2's
  commit (e360c29) as `grade_clock_report`.
- Release 1.2: `make ci` took 28 minutes in a run beside two whole
  sign-offs, over the aim of about 20. Alone on a clean clone it took 15
  minutes in r21. The grade's bench runs and its flow
  through placement with the early sign-off are in it.
- Release 1.2: the grade's placement and tree corrections were judged on
  one placement draw each; the skew of the trials spread from 36 to 58 ps
  with small changes of the placement (r15).

- Release 1.3: the chains' steps between clock nets meet hold at FF by
  hold buffers, not by their order (design review, row L2). In shift mode
  OpenSTA on the kit's Liberty leaves the gated flops' scan inputs untimed
  with the constraints of releases 1.0 to 1.3, which sign-off's copy of
  the Liberty times (rows L3 and S7). Release 1.4's shift constraints time
  them in both (plan, section 15.9).

## 4 RTL freeze

The RTL is frozen at commit 115d122, with QUEUE_DEPTH 7. Release 1.1
changes it only through the patches in `eco/`, which `make eco-source`
applies to a copy under `build/eco/src`, and releases 1.2 and 1.3 are
synthesized from that same copy. Release 1.4's reset and drain mends are
in the same patches, so the copy now holds release 1.4's RTL and bench,
while `rtl/` and `tb/` stay as release 1.0 has them. The lock holds the
RTL files that no release changes, the SRAM models and the test inputs.
The outline is
frozen with it: core 176.256 x 246.240 um, die 180.792 x 250.560 um
(45,299 um2), from the 52% starting utilization, and the limits hold it as
goals. An RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

## 5 Building and testing

The project needs the sign-off command `signoff`, the OpenROAD flow
scripts' ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD, OpenSTA
and KLayout for pictures, timing of the hand-off views and the GDS merge,
and Python 3 with pytest and docutils. Synthesis, place and route,
simulation and equivalence run on the tools that `tools/README.rst` names,
with their versions.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests and the patched model's, the
document check, and for the tape-out base: the mutants of release 1.1's
change against the patched bench, feu_sp's synthesis and flow through
placement with its spares and `signoff run --early` on the placed DEF,
the floorplan check of the placed DEF, the equivalence check of the
placed netlist, `signoff run signoff/feu_sp.toml --only
lock,design,bench,coverage,mutants`, and the SLVT, scan-shift and
four-state checks on the placed layout. It also runs release 1.0's flow
through placement with the same checks, since release 1.4 is held to
release 1.0's layout. On clean clones with an empty HOME and an empty
build folder, `.ci/run` passed in 21 minutes 3 seconds at commit 0867372
and in 19 minutes 30 seconds at commit d1eddfa, each with no other run.
Other targets:

| Target | Result |
|---|---|
| `make all` | Synthesis, layout to the GDS and equivalence checks of release 1.0 and of the tape-out base (feu_sp); `CONFIGS` takes one of them |
| `make checks` | The project's own checks on release 1.0's layout |
| `make check-eco-mutants` | The patched bench against each mutant of release 1.1's change |
| `make signoff` | `make all`, every own check of both layouts, the mutants of the patched copy, the whole sign-offs of `signoff/feu.toml` and `signoff/feu_sp.toml` in memory slots, and the views, each run whatever failed before, with a summary; fails on any miss that `signoff/pending` does not list. `CONFIGS=feu_sp` takes one. Safe under `-j` |
| `make sp` | The tape-out base of release 1.4, from its synthesis to the GDS in `build/feu_sp/route`, with the spares placed in its placement stage and hold repaired in shift mode after the ECO; `sp-place` to `sp-route` stop at a stage, and `sp-equiv` checks its routed netlist against the patched RTL |
| `make sp-checks` | The own checks on feu_sp's layout; `make sp-check-spares` and `make sp-check-shift-coverage` add the spare check and the scan inputs timed in shift |
| `make sp-trace-hold-buffers` | feu_sp's hold buffers by the stage that added them, their load and the SRAMs that they reach, from the stage databases, after `make sp-check-unit-figures` (r25) |
| `make views-1.4` | feu_sp's views in `build/views-1.4`, with its pins held to release 1.0's, its chain order and the table of its spare cells |
| `make power-breakdown POWER_RUN=DIR` | Standard-cell power and area by group from a sign-off run's instance power, with the registers' clock pins split out |
| `make views` | LEF, Liberty (SS, TT, FF), netlist, SPEF, GDS, SDC of both modes with stand-alone constraints, pin map and bus plan of release 1.0 in `build/views`, from a whole sign-off run of its layout |
| `make check-negative` | Each own check on a bad input, where it must fail |
| `make doc-images` | The pictures in `doc/images` |

Releases 1.1 to 1.3 are built at their own commits: `make eco` and `make
eco-checks` at cc89a7d, `make grade` and `make views-1.2` at e360c29, and
`make lp` and `make views-1.3` at d87204b. Naming one of their
configurations in `CONFIGS` stops make with that pointer.

`build` should be a link to a folder outside the checkout. Only a
`SIGNOFF PASS` from `signoff run` is signed off.

One whole sign-off with 4 jobs peaked at 20.7 GB, summed over its
processes (r14). `make signoff` therefore runs each sign-off and views run
in one of `SIGNOFF_AT_ONCE` slots, by default as many as the memory holds
at 21 GB each with 4 GB to spare (two on a machine of 47 GB), and logs the
peak memory of each. `make signoff SIGNOFF_AT_ONCE=1` runs them one after
another.

## 6 Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file (release 1.0) |
| `eco/` | Patches of the RTL, bench and model of releases 1.1 and 1.4, design file, mutants of release 1.1's change |
| `tb/` | Top-level testbench and the SRAM models for simulation |
| `model/` | Reference and performance models, with their tests |
| `tests/` | Test inputs with their generator, scan and reset benches |
| `constraints/` | SDC for the func and shift modes; `constraints/feu_1100` for the 1.1 GHz grade, `constraints/feu_sp` for release 1.4's shift mode |
| `flow/` | Layout scripts, settings and make includes; `flow/feu_1100`, `flow/feu_lp` and `flow/feu_sp` hold the settings of releases 1.2 to 1.4 |
| `scripts/` | The project's own checks, view generators, report excerpts and the hold-buffer trace |
| `signoff/` | Sign-off configurations of release 1.0 and the tape-out base, those of releases 1.1 to 1.3 (built at their commits), the locked limits and the open items |
| `tools/` | Everything that names the implementation tools |
| `doc/` | Specification, interface, integration notes, review table, release notes |
| `runs/` | Run table, run records and report excerpts |
