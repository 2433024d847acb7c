# Sokcho-DM

Sokcho-DM is the PQ display mapping engine of our 8K TV SoC. It sits between
the compositor and the panel color-management block, takes R'G'B' pixels in
12-bit PQ over AXI4-Stream video, converts them to ICtCp, maps I with a
per-frame tone curve fitted from the frame statistics plus local detail from
8x8 block means, trims the saturation and sends L'M'S' to the panel block.
It is one flat ASAP7 block on a 1.125 GHz pixel clock with a fixed latency of
15 cycles, five SRAMs and one pixel lane, about 49,000 placed cells.

![Routed layout, commit 513c9f5: the block sums SRAM in the north-west corner, the four mean SRAMs along the north edge](runs/layout.png)

The specification is in `doc/plan.rst` (design, arithmetic, pipeline,
memories, floorplan, clocks and power) and `doc/interface.rst` (ports,
registers and their timing rules). The design review is
`doc/design_review.rst`, the notes for the top-level owner are
`doc/integration.rst`, and `runs/` keeps the table of runs and their
records.

## Targets and results

The whole sign-off run gives **SIGNOFF PASS** at commit 513c9f5, and the
project's own checks pass on the same layout. All figures below come from
that run (`make signoff`) unless the run column names another. The run was
repeated at commit 7042918 with the same figures: SIGNOFF PASS with 29
checks, the record among them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pixels per lane and cycle | at least 1.0 | 1.0 | bench `workload`, 513c9f5 |
| Throughput | recorded | 1.125 Gpixel/s (one lane) | bench `workload`, 513c9f5 |
| Latency, input to output register | constant, at most 28 | 15, constant in every run | bench, 513c9f5 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +41.1 ps | sign-off, 513c9f5 |
| Hold (SS, TT, FF) | no violation | +11.6 ps (FF) | sign-off, 513c9f5 |
| pclk insertion and skew | 350 ps and 80 ps | 203 ps and 24 ps at SS, 125 ps and 20 ps at FF | `make clock-check`, 513c9f5 |
| Per-stage routed setup spread | within 120 ps of the worst | 104 ps (stage 15) | `make routed-slack`, 513c9f5 |
| Placed cells | about 50,000, at most 100,000 | 48,950 | sign-off, 513c9f5 |
| Outline | 2:1, 53% at the start, fixed at RTL freeze | 200.88 x 100.44 um core, 56.9% when routed | sign-off, 513c9f5 |
| SLVT share | at most 35% of cells | 0% | `make routed-slack`, 513c9f5 |
| Static IR drop | at most 3% per rail | 1.40% (9.8 mV), 37.1 mW | sign-off, 513c9f5 |
| Signal layers | M1 to M7; M8, M9 for the SoC | M2 to M7 used, nothing on M8 or M9 | sign-off, 513c9f5 |
| Coverage | 90% of lines and branches | 99.7% and 98.8% | sign-off, 513c9f5 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off, 513c9f5 |
| Scan chains | 16 on pclk, 1 on cfg_clk | 17 of 17 shift clean | `make scan-sim`, 513c9f5 |
| Outputs after reset | none unknown | all known | `make reset-sim`, 513c9f5 |

SRAM timing, power and IR drop rest on the typical-only SRAM views and the
2 mW a macro of the specification, so they are estimates. The design is flat,
so there is no hierarchy to time flat.

## Test command

    make ci

`make ci` runs the flow through placement and its constraint, macro and
supply gates and their failing case, the floorplan and scan target check and
its failing case, the
equivalence proof of the placed netlist against the RTL, the early sign-off
run on the placed layout, and the sign-off checks `lock`, `design`, `bench`,
`coverage` and `mutants`. It ends with a line `N passed, N failed`.
`.ci/run` installs what it needs and runs it. `make signoff` rebuilds from a
clean checkout to GDS, runs the whole sign-off and then the project's own
checks (per-stage slack and SLVT share, floorplan and pins on the routed
layout, scan shift, reset, each with a case that must fail), which take
about 25 minutes together. `make handoff` writes the views for the top under
`build/handoff/`: GDS, netlist, SPEF, the SDC of both modes, an abstract LEF
and SS and FF timing models, each read back and checked.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts. Synthesis, place and route, simulation
and equivalence run on the team's tools, named and described in
`tools/README.rst`; OpenROAD draws the pictures, KLayout merges the GDS and
Verilator runs the bench as sign-off does. Python 3 runs the reference model
and the case generator.

## Building

`make synth`, `make floorplan`, `make place`, `make clock-tree`, `make route`,
`make gds` and `make final` build each stage under `build/`, which may be a
link to a cache folder. A stage is rebuilt only when the content of its
inputs changes. `python3 tests/gen_cases.py` writes the bench's cases from
the model, `python3 model/pq_tables.py --measure --rtl rtl` remakes the PQ
table modules, and `make power-sources` the feed points that
`signoff/power_sources.toml` holds.

## RTL freeze

The RTL is frozen at commit 402d1b5, the last commit that changed `rtl/`,
with the outline fixed at 372 rows of 3,720 sites (plan, Floorplan). A later
RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and review table, the reference model, the RTL at
one lane, the testbench (nine runs), the constraints of both modes, the flow
to GDS, a whole sign-off run that passes, the scan shift, reset, clock,
per-stage and floorplan checks, and the hand-off views.

Open and known weaknesses:

- The timing models were checked by reading them back, not against a top.
  They leave out exceptions given with `-to`, so `scan_out` has arcs, and
  no model of shift mode is written.
- One mutant survives: the test enable of curve bank 0's clock gate stuck at
  1. The bank's registers also carry their write enable, so it costs only
  power and no port shows it.
- `rtl` proves all but 95 of 26,202 compare points (PQ encode outputs), which
  rest on 20,000 random cycles. The equivalence proof in CI takes an unknown
  value of the RTL (a table read past its end) as any value.
- The flow times SS and FF; TT hold comes only from sign-off (+13.7 ps).
- Two assertions of the local detail can fire from a random start state in
  the cycles before the reset has acted; the bench starts from a known
  state, and gate-level runs carry no assertions.
- A Verilator build of the scan shift bench failed every chain where the
  simulator passed; no target uses Verilator for it, and this was not looked
  into.
