# Sokcho-DM

Sokcho-DM is the PQ display mapping engine of our 8K TV SoC. It sits between
the compositor and the panel color-management block, takes R'G'B' pixels in
12-bit PQ over AXI4-Stream video, converts them to ICtCp, maps I with a
per-frame tone curve fitted from the frame statistics plus local detail from
8x8 block means, trims the saturation and sends L'M'S' to the panel block.
It is one flat ASAP7 block on a 1.125 GHz pixel clock with a fixed latency of
15 cycles, five SRAMs and one pixel lane, about 44,000 placed cells.

![Routed layout of release 1.0 (commit e50edca): the block sums SRAM in the north-west corner, the four mean SRAMs along the north edge, stage registers highlighted](runs/layout.png)

The specification is in `doc/plan.rst` (design, arithmetic, pipeline,
memories, floorplan, clocks and power) and `doc/interface.rst` (ports,
registers and their timing rules). The design review is
`doc/design_review.rst`, the notes for the top-level owner are
`doc/integration.rst`, and `runs/` keeps the table of runs and their
records.

## Release 1.0

Release 1.0 is commit e50edca (tag `v1.0`). From a clean clone at that commit,
`make signoff SIGNOFF_ARGS=--release` gives **SIGNOFF PASS** with the release
bars and nothing open (29 checks, the record of `runs/signoff.csv` among
them), every own check passes, `make handoff` builds and checks every view,
and CI passes (`runs/release_1.0.rst`). Later commits change records and
documents only; a change to the design comes as an ECO stage or a derivative
with its own configuration.

## Targets and results

The figures below come from the release run at e50edca, which equal those of
the whole sign-off run at 9bd5ec6 (`runs/signoff_closure.rst`) on the same
routed layout. The first sign-off pass, at commit 513c9f5, is kept in
`runs/signoff_pass.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pixels per lane and cycle | at least 1.0 | 1.0 | bench `workload`, e50edca |
| Throughput | recorded | 1.125 Gpixel/s (one lane) | bench `workload`, e50edca |
| Latency, input to output register | constant, at most 28 | 15 in every run, RTL and gate level | bench and gate-level runs, e50edca |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +46.3 ps | sign-off, e50edca |
| Hold (SS, TT, FF) | no violation | +26.1, +14.3, +9.7 ps | sign-off, e50edca |
| pclk insertion and skew | 350 ps and 80 ps | 201 ps and 23 ps at SS, 123 ps and 18 ps at FF | `make clock-check`, e50edca |
| Per-stage routed setup spread | within 120 ps of the worst | 84 ps (stage 5) | `make routed-slack`, e50edca |
| Placed cells | about 50,000, at most 100,000 | 43,963 | sign-off, e50edca |
| Outline | 2:1, 53% at the start, fixed at RTL freeze | 203.04 x 102.60 um die (20,831.9 um2), 54.9% when routed | sign-off, e50edca |
| SLVT share | at most 35% of cells | 0% | `make routed-slack`, e50edca |
| Static IR drop | at most 3% per rail | 1.48% (10.3 mV), 36.9 mW | sign-off, e50edca |
| Signal layers | M1 to M7; M8, M9 for the SoC | M2 to M7 used, nothing on M8 or M9 | sign-off, e50edca |
| Coverage | 90% of lines and branches | 99.7% and 98.8% | sign-off, e50edca |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off, e50edca |
| Scan chains | 16 on pclk, 1 on cfg_clk | 17 of 17 shift clean in both simulators | `make scan-sim`, `make scan-sim-verilator`, e50edca |
| Outputs after reset | none unknown | all known | `make reset-sim`, e50edca |
| Hand-off views | each checked against the block | models within 2.3 ps of flat timing, abstract equal to the DEF | `make handoff`, e50edca |

SRAM timing, power and IR drop rest on the typical-only SRAM views and the
2 mW a macro of the specification, so they are estimates. The design is flat,
so there is no hierarchy to time flat.

## Test command

    make ci

`make ci` runs the flow through placement and its constraint, macro and
supply gates and their failing case, the floorplan and scan target check and
its failing case, the equivalence proof of the placed netlist against the
RTL, the early sign-off run on the placed layout, the sign-off checks `lock`,
`design`, `bench`, `coverage` and `mutants`, the bench's own checkers (clock
gating, PQ encode table index, local detail reads) and the damaged RTL copies
that each must fail, and `make handoff`. It ends with a line
`N passed, N failed`. `.ci/run` installs what it needs and runs it.

`make signoff` rebuilds from a clean checkout to GDS, runs the whole sign-off
and then the project's own checks (per-stage slack and SLVT share, floorplan
and pins on the routed layout, scan shift in both simulators, reset, each
with a case that must fail), about 21 minutes together. `make handoff` writes
the views for the top under `build/handoff/` (GDS, LEF, netlist, SPEF, the SDC
of both modes, timing models of both modes at SS and FF, and the per-stage
slack table) and checks each against the routed block; the list is in the
integration notes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts. Synthesis, place and route, simulation
and equivalence run on the team's tools, named and described in
`tools/README.rst`; OpenROAD draws the pictures, KLayout merges the GDS and
Verilator runs the bench as sign-off does and the scan shift bench a second
time. Python 3 runs the reference model, the case generator and the reports
on the layout.

## Building

`make synth`, `make floorplan`, `make place`, `make clock-tree`, `make route`,
`make eco`, `make gds` and `make final` build each stage under `build/`, which
may be a link to a cache folder. The ECO stage repairs on extracted wires and
lists what it changed. `make worst-paths`, `make cell-growth`,
`make stage-picture` and `make picture` report on the layout,
`make exception-table` counts the endpoints that each timing exception
covers (plan, Timing exceptions), and
`make bench-checks` runs the bench with its checkers. A stage is rebuilt only when the content of its
inputs changes. `python3 tests/gen_cases.py` writes the bench's cases from
the model, `python3 model/pq_tables.py --measure --rtl rtl` remakes the PQ
table modules, and `make power-sources` the feed points that
`signoff/power_sources.toml` holds.

## RTL freeze

The RTL was frozen at commit 402d1b5, with the outline fixed at 372 rows of
3,720 sites (plan, Floorplan), which the specification's limits now hold as a
die-area goal. The one later change, commit 83bfa7b, removed two assertions
of the local detail and the flags that only they read (review of the routed
design, C-7); the synthesized netlist did not change. A later RTL change
needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and review tables, the reference model, the RTL at
one lane, the testbench (nine runs) and its checkers, the constraints of both
modes, the flow to GDS with its ECO stage, a whole sign-off run that passes,
the scan shift (both simulators), reset, clock, per-stage and floorplan
checks, and the hand-off views checked against the block. The findings of
the review of the routed design (C-1 to C-8) are closed as its table says,
with the exceptions below.

Open and known weaknesses:

- One mutant survives: the test enable of curve bank 0's clock gate stuck at
  1. The bench's gate checker catches it in the RTL (`make bench-checks-fails`),
  but sign-off refuses a bench that binds into the design and runs its
  mutants on a flat netlist, so sign-off counts 29 of 30.
- The bench's checkers (clock gating, the PQ encode index below 384, local
  detail reads only after writes) run in CI through the team's simulator, not
  in sign-off's bench. The gate checker does not fail a gate that blocks an
  enabled edge, and the bench never runs with `scan_en` high.
- `rtl` proves all but 93 of 26,202 compare points (PQ encode outputs), which
  rest on 20,000 random cycles. The equivalence proof in CI takes an unknown
  value of the RTL (a table read past its end) as any value; the bench's
  encode checker holds the bound that makes this safe.
- The flow times SS and FF; TT comes only from sign-off (hold +14.3 ps).
- The timing models were checked against the block timed flat, not inside a
  real top. Two exceptions cannot be carried by a model and are given in the
  integration notes for the top to add.
- The first global routing of scan nets after placement is not what is
  routed, since the chains are put in leaf order only at the clock tree.
