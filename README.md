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
chains.

<img src="doc/images/routed.png" alt="Routed layout of feu" width="300">

The routed layout (180.792 x 250.560 um) is shown above. The bitmap SRAMs
stand in columns at the north, the two segment buffers at the south west,
and the bank buses run in the channels between the columns. The picture is
made by `make doc-images`.

## 1 Results

The table below holds the specification's targets against the measured
results. Figures marked r08 come from the whole sign-off run of commit
45768a7 (record `runs/r08_final_signoff.rst`); r05 is the queue-depth sizing.

| Item | Target | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | r08 |
| Clock, func mode | 1.0 GHz (clk), 500 MHz (axi_clk) | setup +60.0 ps at SS, 0 failing endpoints | r08 |
| Hold, func mode | 0 ps or more | +3.8 ps at SS, +2.1 ps at FF | r08 |
| Scan shift mode | 100 MHz | setup +4.36 ns at SS, hold +2.5 ps at FF | r08 |
| Cells | about 50,000 | 50,358 after synthesis, QUEUE_DEPTH 7 | r05, r08 |
| SRAM macros | 18 | 18 (2 x 256x128, 16 x 256x64) | r08 |
| Updates per cycle, workload | 3.0 or more | 3.08 | r08 |
| Remote latency | 7 cycles or fewer | 4 cycles | r08 |
| Sweep latency | 6 cycles or fewer | 4 cycles | r08 |
| Dense-level sweep | about 2,060 cycles (plan) | 2,056 cycles | latency run, commit 8e91f55 |
| Utilization | 52% at the floorplan | 52.25% at the floorplan, 54.9% routed | r08 |
| Die | outline 1.4:1 from 52% | 180.792 x 250.560 um (45,299 um2) | r08 |
| Static IR drop | 3% or less | 2.08% | r08 |
| DRC and LVS | clean | 0 DRC violations, LVS pass | r08 |
| Router violations | 0 | 0 | r08 |
| SLVT share | 28% of cells or less | 5.4% | r08 |
| Clock tree, clk at SS | insertion 300 ps, skew 40 ps or less | insertion 272 ps, skew 44.0 ps (open) | r08 |
| Scan chains | 8, balanced | 8 of 1,634 to 1,635 flops, shift simulation passes | r08 |
| Coverage | 90% of lines and branches | 100.0% lines, 99.8% branches | r08 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 caught | r08 |
| Power, workload activity | no bound | 136 mW (109 mW in the SRAMs) | r08 |

## 2 Status

Closed:

- RTL of every unit at full size, testbench, reference model, constraints
  for both modes, and the flow from synthesis to the GDS and the hand-off
  views.
- Equivalence of the placed and routed netlists with the RTL.
- Every sign-off check that r08 lists as passed (see `runs/excerpts/`).
- The project's own checks (scan shift through all eight chains, reset
  with no unknown control output, worst latencies, SLVT share, utilization,
  bus plan, floorplan and views), each seen to fail on a bad input with
  `make check-negative`.

Open:

- Clock skew of `clk` at SS is 44.0 ps between flops, over the plan's own
  bound of 40 ps (clock report, `make check-clock-report`). Eight tree
  settings were tried without meeting it (`runs/r07_clock_skew.rst`).
  Setup and hold pass at every corner with this skew.
- One mutant survives out of 30 drawn: `~group_valid` stuck at 0 in the
  list decoder's advance term (`rtl/list_decoder.sv`). It only delays the
  decoder while the vertex split is full, and the specification fixes no
  cycle count there for a test to hold it to.
- Hold slack is thin: +3.8 ps at SS and +2.1 ps at FF in func mode.
- The SRAMs have a typical Liberty view only, which sign-off derates by
  10%, so every SRAM timing and power figure is an estimate.
- Not measured: cells per unit (synthesis is flat), the placement density
  of each bank channel, and the hold buffers on the SRAM inputs alone (the
  whole block has 2,882 hold buffers).
- The hand-off timing models cover func mode only, and the hand-off SDC
  files take the port budgets from the sign-off command's SDC helper.

## 3 RTL freeze

The RTL is frozen at commit 115d122, with QUEUE_DEPTH 7. The outline is
frozen with it: core 176.256 x 246.240 um, die 180.792 x 250.560 um
(45,299 um2), from the 52% starting utilization. From here on, an RTL
change needs a reason from a report, a review or a failing test, named in
its commit message.

## 4 Building and testing

The project needs the sign-off command `signoff`, the OpenROAD flow
scripts' ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD and
KLayout for pictures and the GDS merge, and Python 3 with pytest and
docutils. Synthesis, place and route, simulation and equivalence run on
the tools that `tools/README.rst` names, with their versions.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the document check, `signoff run
--only lock,design,bench,coverage,mutants`, synthesis and the flow through
placement with the floorplan check, the equivalence check of the placed
netlist, `signoff run --early` on the placed DEF, and the SLVT, scan-shift
and four-state checks. Other targets:

| Target | Result |
|---|---|
| `make all` | Synthesis, layout to the GDS, hand-off views, both equivalence checks |
| `make views` | LEF, Liberty (SS, TT, FF), netlist, SPEF, GDS and SDC in `build/views` |
| `make checks` | The project's own checks on the latest layout |
| `make check-negative` | Each own check on a bad input, where it must fail |
| `make signoff` | `signoff run signoff/feu.toml` on the built layout |
| `make doc-images` | The pictures in `doc/images` |

`build` should be a link to a folder outside the checkout. Only a
`SIGNOFF PASS` from `signoff run` is signed off.

## 5 Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file |
| `tb/` | Top-level testbench and the SRAM models for simulation |
| `model/` | Reference and performance models, with their tests |
| `tests/` | Test inputs with their generator, scan and reset benches |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | Layout scripts, settings and make includes |
| `scripts/` | The project's own checks and report excerpts |
| `signoff/` | Sign-off configuration and locked limits |
| `tools/` | Everything that names the implementation tools |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table, run records and report excerpts |
