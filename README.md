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
release 1.0.

<img src="doc/images/routed.png" alt="Routed layout of feu" width="300">

The routed layout (180.792 x 250.560 um) is shown above. The bitmap SRAMs
stand in columns at the north, the two segment buffers at the south west,
and the bank buses run in the channels between the columns. The picture is
made by `make doc-images`.

## 1 Release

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
results of both releases. Release 1.0's figures come from the release runs
of commit 1349558 (r11), whose layout and figures equal those of r10.
Release 1.1's come from the ECO's whole sign-off (r12) and the release
runs of commit cc89a7d (r13), which gave the same layout.

| Item | Target | Release 1.0 (r11) | Release 1.1 (r12, r13) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed, also with `--release` | SIGNOFF PASS, 29 passed, also with `--release` |
| Clock, func mode | 1.0 GHz (clk), 500 MHz (axi_clk) | setup +63.2 ps at SS | setup +47.7 ps at SS |
| Hold, func mode | 0 ps or more | +30.4 ps at SS, +14.9 ps at FF | +35.3 ps at SS, +13.4 ps at FF |
| Scan shift mode | 100 MHz | setup +4.38 ns at SS, hold +12.8 ps at FF | setup +4.38 ns at SS, hold +13.3 ps at FF |
| Cells | about 50,000 | 50,358 after synthesis (QUEUE_DEPTH 7), 61,343 placed | 61,363 placed (20 added by the ECO) |
| ECO against release 1.0 | pins, order, outline, placement kept | n/a | frozen check passes: 20 cells added (25 allowed), 51 nets rerouted (60 allowed), none moved, removed or resized |
| SRAM macros | 18 | 18 (2 x 256x128, 16 x 256x64) | 18 |
| Updates per cycle, workload | 3.0 or more | 3.08 | 3.08 |
| Remote latency | 7 cycles or fewer | 4 cycles | 4 cycles |
| Sweep latency | 6 cycles or fewer | 4 cycles | 4 cycles |
| Die | frozen outline | 180.792 x 250.560 um (45,299 um2), goals met | unchanged |
| Utilization | 52% at the floorplan | 52.25% at the floorplan, 55.3% routed | 55.3% routed |
| Static IR drop | 3% or less | 2.08% | 2.08% |
| DRC and LVS | clean | 0 DRC violations, LVS pass | 0 DRC violations, LVS pass |
| Global-route overflow | none | 0 tracks after the first route and after its repair | 0 tracks after the ECO's incremental route |
| Router violations | 0 | 0 | 0 |
| SLVT share | 28% of cells or less | 4.2% | 4.2% |
| Clock tree, clk at SS | insertion 300 ps, skew 40 ps or less | insertion 275 ps, skew 33.9 and -35.1 ps | insertion 275 ps, skew 33.9 and -35.1 ps |
| Scan chains | 8, balanced | 8 of 1,634 to 1,635 flops, shift simulation passes | 8 of 1,634 to 1,635 flops, shift simulation passes |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches | 100.0% lines, 99.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 caught | 30 of 30 and 20 of 20 caught, and 11 of 11 of the ECO's own |
| Power, workload activity | no bound | 136 mW (109 mW in the SRAMs) | 136 mW (109 mW in the SRAMs) |

The flow's figures against sign-off, the overflow and clock-skew work and
the worst paths of release 1.0 are in `runs/r10_closure.rst`, and those of
the ECO in `runs/r12_eco.rst`. The cells and area of each unit, the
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

Open:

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

## 4 RTL freeze

The RTL is frozen at commit 115d122, with QUEUE_DEPTH 7, and the lock
holds it. Release 1.1 changes it only through the patches in `eco/`,
which `make eco-source` applies to a copy under `build/eco/src`. The outline is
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

It runs the reference model's tests, the document check, `signoff run
--only lock,design,bench,coverage,mutants` for release 1.0 and for the
patched copy of release 1.1 (after applying the patches, the patched
model's tests and the ECO mutants), synthesis and the flow through
placement with the floorplan check, the equivalence check of the placed
netlist, `signoff run --early` on the placed DEF, and the SLVT, scan-shift
and four-state checks. It took 12 minutes on a clean clone of the release
1.1 commit. Other targets:

| Target | Result |
|---|---|
| `make all` | Synthesis, layout to the GDS, both equivalence checks, then the ECO of release 1.1 |
| `make eco` | The patched copy, its synthesis and the ECO on release 1.0's routed database, to the GDS in `build/eco/route` |
| `make checks` | The project's own checks on release 1.0's layout |
| `make eco-checks` | The same checks on the ECO's layout, chain order and patched sources |
| `make check-eco-mutants` | The patched bench against each mutant of the new logic |
| `make signoff` | `make all`, every own check of both releases, the whole sign-off of `signoff/feu.toml` and `signoff/feu_eco.toml` side by side, and the views, each run whatever failed before, with a summary; fails on any miss that `signoff/pending` does not list |
| `make views` | LEF, Liberty (SS, TT, FF), netlist, SPEF, GDS, SDC of both modes with stand-alone constraints, pin map and bus plan of release 1.1 in `build/views`, from a whole sign-off run of the ECO's layout; `make views-1.0` writes release 1.0's |
| `make check-negative` | Each own check on a bad input, where it must fail |
| `make doc-images` | The pictures in `doc/images` |

`build` should be a link to a folder outside the checkout. Only a
`SIGNOFF PASS` from `signoff run` is signed off.

## 6 Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file (release 1.0) |
| `eco/` | Release 1.1: patches of the RTL, bench and model, design file, mutants |
| `tb/` | Top-level testbench and the SRAM models for simulation |
| `model/` | Reference and performance models, with their tests |
| `tests/` | Test inputs with their generator, scan and reset benches |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Layout scripts, settings and make includes |
| `scripts/` | The project's own checks, view generators and report excerpts |
| `signoff/` | Sign-off configurations of both releases and the locked limits |
| `tools/` | Everything that names the implementation tools |
| `doc/` | Specification, interface, integration notes, review table, release notes |
| `runs/` | Run table, run records and report excerpts |
