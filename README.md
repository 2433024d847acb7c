# Sokcho-DM

Sokcho-DM is the PQ display mapping engine of our 8K TV SoC. It sits between
the compositor and the panel color-management block, takes R'G'B' pixels in
12-bit PQ over AXI4-Stream video, converts them to ICtCp, maps I with a
per-frame tone curve fitted from the frame statistics plus local detail from
8x8 block means, trims the saturation and sends L'M'S' to the panel block.
It is one flat ASAP7 block on a 1.125 GHz pixel clock with a fixed latency of
15 cycles and five SRAMs. Releases 1.0 and 1.1 (`sokcho_dm`) carry one pixel
lane, 1.125 Gpixel/s for the 4K120 products, in about 44,000 placed cells.
Release 2.0 is the two-lane derivative `sokcho_dm_x2` for the 8K60 products,
2.25 Gpixel/s in about 61,600 placed cells, laid out as a block of its own.
Release 2.1 adds a commit-done interrupt to it by a change of metal and vias
alone, made from the spare cells that release 2.0 carries. Release 3.0 is the
one-lane block at 1.25 GHz, 1.25 Gpixel/s for the 4K120 products that use the
CTA-861 timing, built from source as a drop-in for release 1.1 in about
44,900 placed cells. Release 4.0 is the two-lane block at reduced power: its
SRAM clocks and nine register groups are gated, which brings it from 46.7 to
31.2 mW on the workload as a drop-in for release 2.1, built from source in
about 62,500 placed cells. Release 5.0, `sokcho_dm_4k`, is the one-lane block
for the 4K SoC with line memories for 3840-pixel lines: six smaller SRAMs,
each behind its own clock gate, in a new outline of 181 x 92 um (a fifth
smaller than release 1.1's), about 44,300 placed cells and 24.3 mW.

![Routed layout of release 5.0: the six SRAMs named (the block sums low and high stacked in the north-west corner, mean rows 0 to 3 along the north edge), standard cells coloured by pipeline stage with a legend, the x range of each stage below the die, SLVT cells in black (there are none), and a ring around each of the six SRAM clock gates in the pin channels](runs/4k_layout.png)

The specification is in `doc/plan.rst` (design, arithmetic, pipeline,
memories, floorplan, clocks and power) and `doc/interface.rst` (ports,
registers and their timing rules). The design review is
`doc/design_review.rst`, the notes for the top-level owner are
`doc/integration.rst`, and `runs/` keeps the table of runs and their
records.

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 5.0 | 9973d20 | The 4K block with half-depth line memories `sokcho_dm_4k`: release 1.1's function and ports with six `fakeram7_128x64` behind clock gates, `GEOMETRY` up to 120 words and `LINE_WORDS`, a new base with its own outline and pins | `runs/release_5.0.rst`, `runs/4k.rst` |
| 4.0 | 8295162 | The two-lane block at reduced power: release 2.1's function, ports, `ID`, outline and pins with its SRAM clocks and nine register groups gated, a new base built from source | `runs/release_4.0.rst`, `runs/x2_lp.rst` |
| 3.0 | 36a85cf | The 1.25 GHz grade of the one-lane block: release 1.1's function, ports, `ID`, outline and pins at a pclk of 800 ps, a new base built from source | `runs/release_3.0.rst`, `runs/speed_grade_1g25.rst` |
| 2.1 | 9a1f7e3 | Release 2.0 with `COMMIT_DONE` (`STATUS[9]`, `IRQ_ENABLE[9]`, `ID` 0x5344_4D13), a metal-only ECO on 17 of its spare cells | `runs/release_2.1.rst`, `runs/x2_commit_done.rst` |
| 2.0 | a649467 (tag `v2.0`) | The two-lane derivative `sokcho_dm_x2` for 8K60: release 1.1's function at two lanes, `ID` 0x5344_4D12, a new base with its own outline, floorplan and spare cells | `runs/release_2.0.rst`, `runs/x2_derivative.rst` |
| 1.1 | 299b3b9 | Release 1.0 with the interrupt enable (`IRQ_ENABLE`, `ID` 0x5344_4D02) as a functional ECO on its routed database | `runs/release_1.1.rst`, `runs/eco_irq_enable.rst` |
| 1.0 | e50edca (tag `v1.0`) | The design as first signed off | `runs/release_1.0.rst` |

Release 1.0's RTL, flow scripts and sign-off configuration
(`signoff/sokcho_dm.toml`) stay as they were, so every later commit still
rebuilds and signs off release 1.0. Release 1.1 is the ECO in
`eco/irq_enable/`: patches of the RTL, model, bench and case generator that
make applies to a copy under `build/eco_irq_enable/`, and a script that
brings the patched netlist into release 1.0's routed database (plan, Release
1.1). Its configuration is `signoff/sokcho_dm_eco1.toml`, with the same
locked limits, a frozen table against release 1.0's layout and goals on the
size of the change. From a clean clone at the release 1.1 commit,
`make signoff SIGNOFF_ARGS=--release` gives **SIGNOFF PASS** for both
configurations with the release bars, and every own check passes on both
layouts.

Release 2.0 is built from release 1.0's RTL, model, bench and case generator
with release 1.1's patches and its own (`x2/`), applied to a copy under
`build/x2/`. Its top has two lanes as its only setting, and `x2/x2.mk` runs
every step of this Makefile on its own build folder with its own floorplan
script, spare cells and settings (plan, Release 2.0). Its configuration is
`signoff/sokcho_dm_x2.toml`, which includes the specification's limits for
the derivative and its own feed points. From a clean clone at the release
2.0 commit, `make signoff SIGNOFF_ARGS=--release` gives **SIGNOFF PASS** for
all three configurations with the release bars, every own check passes on
all three layouts, and the hand-off views of all three pass their checks.
Releases 1.0 and 1.1 rebuilt there to their recorded routed DEFs (sha256
`893a7c7cdb35...` and `a9c82409bd18...`), and the derivative to
`47ae0c6d2133...`. From a clean clone at the release 2.1 commit (9a1f7e3),
`make signoff SIGNOFF_ARGS=--release` gives **SIGNOFF PASS** for all four
configurations in 129 minutes, every own check passes on all four layouts, the
hand-off views of all four pass their checks, and release 2.1's routed DEF
is `f7c66bbab9cf...`. From a clean clone at the release 3.0 commit (36a85cf),
`make signoff SIGNOFF_ARGS=--release` gives **SIGNOFF PASS** for all five
configurations in 110 minutes, every own check passes on all five layouts,
the hand-off views of all five pass their checks, the four earlier releases
rebuild to their recorded routed DEFs, and release 3.0's routed DEF is
`decd2b9d49ff...` (`runs/release_3.0.rst`). From a clean clone at b02cd9a,
`make signoff SIGNOFF_ARGS=--release` gives **SIGNOFF PASS** for all six
configurations in 119 minutes, the five earlier releases rebuild to their
recorded routed DEFs, and the hand-off views of all six pass their checks.
Every own check passed on the five earlier layouts, and on release 4.0's all
but the scan shift in Verilator, whose cell models lacked the SRAM gates'
ICGx8DC. The release 4.0 commit (8295162) adds that model; from a clean
clone of it, `make lp-signoff SIGNOFF_ARGS=--release` gives **SIGNOFF PASS**
and every own check passes on release 4.0's layout, whose routed DEF is
`fd1107195123...` as at b02cd9a (`runs/release_4.0.rst`).

Release 2.1 is the ECO in `eco/commit_done/`: patches of the derivative's
RTL, model, bench and case generator, applied after release 2.0's to a copy
under `build/x2_commit_done/`, and a stage that connects spare cells of
release 2.0's routed database and reroutes only the nets it touches (plan,
Release 2.1). Its configuration is `signoff/sokcho_dm_x2_eco1.toml`, with the
derivative's locked limits and feed points, a frozen table that keeps
release 2.0's ports, pins, outline, placement, clock tree (but the two new
sinks) and base layers, and goals of zero cells added, removed, resized or
moved and at most 417 nets rerouted.

Release 4.0 is built from release 2.1's source (release 1.0's RTL, model,
bench and case generator with the patches of releases 1.1, 2.0 and 2.1) with
its own patch (`x2lp/rtl.patch`), applied to a copy under `build/x2_lp/`, and
`x2lp/x2lp.mk` runs every step of this Makefile on that folder with the
derivative's settings, release 2.1's pins from `x2lp/pins.txt`, the five SRAM
gates fixed at their pin channels and the port hold repair of release 3.0
(plan, Release 4.0). Its configuration is `signoff/sokcho_dm_x2_lp.toml`,
which includes the specification's limits for the base and its own feed
points, holds the latency at 15 cycles, keeps release 2.1's ports, pins, pin
order and outline by a frozen table against release 2.1's routed DEF, and
carries the SRAM clock checker with the macro models, so that sign-off's
bench, gate-level and mutant runs hold each macro's clock to its `ce_in`.

Release 5.0 is built from release 1.0's RTL, model, bench and case generator
with release 1.1's patches and its own (`4k/`: the RTL patch, and the model,
case and bench patches written from the interface section apart from it),
applied to a copy under `build/4k/`, and `4k/4k.mk` runs every step of this
Makefile on that folder with the base's constraints (`4k/func.sdc`,
`4k/shift.sdc`), its floorplan with the outline fixed at its first
derivation, release 1.1's pins moved onto its edges (`4k/pins.txt`), the six
SRAM gates fixed in the pin channels, spare cells as release 3.0 places them
and the port hold repair of release 3.0 (plan, Release 5.0). Its
configuration is `signoff/sokcho_dm_4k.toml`, which includes the
specification's limits for the base and its own feed points, holds the
latency at 15 cycles, and carries the SRAM clock checker with the macro
model. It has no frozen table, since its outline and pins are new.

Release 3.0 is built from release 1.0's RTL, model, bench and case generator
with release 1.1's patches, applied to a copy under `build/1g25/`, and
`1g25/grade.mk` runs every step of this Makefile on that folder with the
grade's settings: its constraints at 800 ps, release 1.1's pins from
`1g25/pins.txt`, spare cells as release 2.0 places them, and a routed repair
that counts port hold from sign-off's clock reference (plan, Release 3.0).
The trial at 800 ps closed in LVT with repair alone, so the grade has no RTL
patch of its own. Its configuration is `signoff/sokcho_dm_1g25.toml`, which
includes the specification's limits for the grade and its own feed points,
holds the latency at 15 cycles and keeps release 1.1's ports, pins, pin order
and outline by a frozen table against release 1.1's routed DEF.

## Targets and results

### Release 5.0, the 4K block with half-depth line memories

The figures below come from the release 5.0 run from a clean clone at the
release commit 9973d20, in which all seven configurations gave **SIGNOFF
PASS** with the release bars, every own check passed on all seven layouts
and the six earlier routed DEFs were the recorded ones (`runs/release_5.0.rst`),
and from the checks on that layout (`runs/4k.rst`, with release 1.1 beside
it).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power on the workload | at most 27.0 mW, each SRAM counted by its view and 2 mW | 24.33 mW: SRAM views 1.31, fixed 12.00, standard cells 11.02 (release 1.1: 36.9) | sign-off `power`, `make power-groups`, 9973d20 |
| Static IR drop | at most 3% per rail | 1.17% (8.2 mV on VSS), 0.66% on VDD | sign-off, 9973d20 |
| Function | release 1.1's bench with the base's cases on its RTL and netlists | all twelve runs and 24 gate-level items pass; latency 15 cycles, 1.125 Gpixel/s | sign-off `bench`, `gatesim`, `goals`, 9973d20 |
| Line depth cases | `GEOMETRY` limit on the whole field, `LINE_WORDS`, word 119 and slot 0's overwrite read | pass; the five damaged copies of the plan fail | `make 4k-bench`, `make 4k-bench-fails`, 9973d20 |
| SRAM clock gates | an edge in exactly the `func` cycles with `ce_in` high | six macros, no failure at RTL, on both netlists and in the mutant runs; a late enable and a tied test enable fail | sign-off `bench`, `gatesim`, `mutants`, `make 4k-bench-fails`, 9973d20 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +44.7 ps (TT +262.6, FF +301.6) | sign-off, 9973d20 |
| Hold (SS, TT, FF) | no violation | +8.0, +12.8, +8.5 ps | sign-off, 9973d20 |
| Placed timing before routing | within 5% of the period (-44 ps) | +56.1 ps at SS, stage 12 worst | `make 4k-trial`, 9973d20 |
| Clock gating checks | no violation | placed +324.9 ps setup at SS; routed +182.5 ps setup at SS, +52.3 ps hold at FF | `make 4k-trial`, `make 4k-gate-checks`, 9973d20 |
| Per-stage routed setup spread | within 120 ps of the worst | 91.4 ps (stage 14) | `make 4k-routed-slack`, 9973d20 |
| SLVT share | at most 35% of cells, by repair only | 0% in every stage | `make 4k-picture`, 9973d20 |
| pclk insertion and skew | 350 ps and 80 ps at SS, registers and gated SRAM pins | 217 ps and 27 ps at SS, 131 ps and 20 ps at FF | `make 4k-clock-check`, 9973d20 |
| Mean pclk arrival at the registers | reported for the top | 183.0 ps at SS, 108.2 ps at FF | `make 4k-clock-check`, 9973d20 |
| Outline | 2:1 at 53% of (cells with scan flops + SRAMs), fixed at the first floorplan | 181.44 x 91.80 um die, 179.28 x 89.64 um core; 53.7% at the floorplan | `make 4k-check`, 9973d20 |
| Pins | release 1.1's sides and order on the new edges | 199 pins from `4k/pins.txt`, sides checked | `make 4k-routed-check`, `make 4k-pin-places`, 9973d20 |
| Placed cells | at most 100,000 | 44,351, of them 135 spares (release 1.1: 44,029) | sign-off, 9973d20 |
| Coverage, mutants | at least release 1.1's | 99.74% and 98.79%; 29 of 30, 20 of 20 (the survivor as on release 1.1, killed by the bench's gate checker) | sign-off, `make 4k-bench-fails`, 9973d20 |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 529 or 530 and 91; 17 of 17 shift clean in both simulators | `make 4k-signoff`, 9973d20 |
| Port hold reference | the flow's within the routed repair's 6 ps hold margin of sign-off's | 0.0 ps on `pclk`, 0.4 ps on `cfg_clk` | `make 4k-port-hold-reference`, 9973d20 |
| Hand-off views | each checked against the block | models within 2.8 ps of flat timing | `make 4k-handoff`, 9973d20 |

### Release 4.0, the 8K block at reduced power

The figures below come from the release 4.0 runs from clean clones at
b02cd9a (all six configurations **SIGNOFF PASS** with the release bars) and at
the release commit 8295162 (the base's sign-off and own checks), which gave
the same layout and figures, and from the checks on that layout
(`runs/release_4.0.rst`, `runs/x2_lp.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power on the workload | at most 35.0 mW, each SRAM counted by its view and 2 mW | 31.20 mW: SRAM views 1.37, fixed 10.00, standard cells 19.84 (release 2.1: 46.70) | sign-off `power`, `make power-groups`, 8295162 |
| Static IR drop | at most 3% per rail | 0.81% (5.6 mV) | sign-off, 8295162 |
| Function | release 2.1's bench unchanged on the base's RTL and netlists | all twelve runs and 24 gate-level items pass | sign-off `bench`, `gatesim`, 8295162 |
| Cycle for cycle with release 2.1 | every output port in every cycle | no difference in any of the twelve runs (124,080 edges in the workload); the synthesized netlist EQUIVALENT to release 2.1's RTL, gates read as enables | `make lp-bench`, `make lp-equivalence-release-2.1`, 8295162 |
| SRAM clock gates | an edge in exactly the `func` cycles with `ce_in` high | five macros, no failure at RTL, on both netlists and in the mutant runs; a late enable and a tied test enable fail | sign-off `bench`, `gatesim`, `mutants`, `make lp-bench-fails`, 8295162 |
| Register clock gates | each group loads in exactly release 2.1's cycles | all 16 gates (9 new, 7 older), no failure; a late enable and a tied test enable fail | `make lp-bench`, `make lp-bench-fails`, 8295162 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +52.5 ps (TT +218.4, FF +267.9) | sign-off, 8295162 |
| Hold (SS, TT, FF) | no violation | +20.9, +10.6, +7.9 ps | sign-off, 8295162 |
| Placed timing before routing | within 5% of the period (-44 ps) | +67.2 ps at SS, stage 1 of lane 0 worst | `make lp-trial`, 8295162 |
| Clock gating checks | no violation | placed +119.1 ps setup at SS; routed +73.2 ps setup at SS, +60.2 ps hold at FF | `make lp-trial`, `make lp-gate-checks`, 8295162 |
| Per-stage routed setup spread, each lane | within 120 ps of the worst | 75.0 ps (stage 5, lane 1) | `make lp-routed-slack`, 8295162 |
| SLVT share | at most 35% of cells, by repair only | 0% in every stage | `make lp-picture`, 8295162 |
| pclk insertion and skew | 350 ps and 80 ps at SS, registers and gated SRAM pins | 272 ps and 55 ps at SS, 164 ps and 35 ps at FF | `make lp-clock-check`, 8295162 |
| Mean pclk arrival at the registers | release 2.1's 212.7 ps within 10 ps at SS | 215.7 ps (+3.0) at SS, 126.6 ps (+2.0) at FF | `make lp-clock-check`, 8295162 |
| Outline, pins | release 2.1's die, pins, pin order | 220.32 x 111.24 um, frozen check passes; abstract equal to release 2.1's in size, pins and layers | sign-off `frozen`, `make lp-handoff`, 8295162 |
| Placed cells | at most 100,000 | 62,514, of them 155 spares | sign-off, 8295162 |
| Coverage, mutants | at least release 2.1's (99.7% and 98.8%; 29 of 30, 20 of 20) | 99.7% and 98.77% (the same five branches uncovered, of 405 in place of 422); 29 of 30, 20 of 20 | sign-off, 8295162 |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 616 or 617 and 91; 17 of 17 shift clean in both simulators | `make lp-signoff`, 8295162 |
| Hand-off views | each checked against the block | models within 2.9 ps of flat timing | `make lp-handoff`, 8295162 |

### Release 3.0, the 1.25 GHz grade

The figures below come from the grade's whole sign-off at 8980903 and the
checks on the same layout (routed DEF `decd2b9d49ff...`,
`runs/speed_grade_1g25.rst`). The release 3.0 run from a clean clone at
36a85cf gave the same layout and figures, with **SIGNOFF PASS** for all five
configurations (`runs/release_3.0.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, latency | at least 1.249 Gpixel/s at one lane; 15 cycles as release 1.1 | 1.25 Gpixel/s, 15 in every run, RTL and gate level | sign-off, 8980903 |
| Function | release 1.1's bench unchanged on the grade's RTL and netlists | all eleven runs and 22 gate-level items pass | sign-off `bench`, `gatesim`, `make 1g25-bench`, 8980903 |
| Setup at 0.800 ns (SS, OCV 5%) | no violation | +34.9 ps (TT +179.1, FF +215.6) | sign-off, 8980903 |
| Hold (SS, TT, FF) | no violation | +21.1, +11.8, +8.3 ps | sign-off, 8980903 |
| Placed timing before routing | within 5% of the period (-40 ps) | +53.2 ps at SS, stage 8 worst | `make 1g25-trial`, 8980903 |
| Standard cells at synthesis | at most 6,682 um2 with scan flops, LVT | 6,513 um2, 53.2% at the floorplan | `make 1g25-trial`, 8980903 |
| Per-stage routed setup spread | within 120 ps of the worst | 92.5 ps (stage 13) | `make 1g25-routed-slack`, 8980903 |
| SLVT share | at most 35% of cells, by repair only | 0% in every stage | `make 1g25-picture`, 8980903 |
| pclk insertion and skew | 350 ps and 80 ps at SS | 207 ps and 21 ps at SS, 129 ps and 19 ps at FF | `make 1g25-clock-check`, 8980903 |
| Mean pclk arrival at the registers | release 1.1's 173.7 ps within 10 ps at SS | 177.8 ps (+4.1) at SS, 106.5 ps (+4.2) at FF | `make 1g25-clock-check`, 8980903 |
| Power, static IR drop | at most 45 mW; at most 3% per rail | 40.4 mW; 1.59% (11.1 mV) | sign-off, 8980903 |
| Outline, pins | release 1.1's die, pins, pin order | 203.04 x 102.60 um, frozen check passes; abstract equal to release 1.1's in size, pins and layers | sign-off `frozen`, `make 1g25-handoff`, 8980903 |
| Placed cells | at most 100,000 | 44,904, of them 150 spares | sign-off, 8980903 |
| Coverage, mutants | 90%; at least 29 of 30 and 20 of 20 | 99.7% and 98.8%; 29 of 30, 20 of 20 | sign-off, 8980903 |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 530 or 531 and 91; 17 of 17 shift clean in both simulators | `make 1g25-scan-sim`, `make 1g25-scan-sim-verilator`, 8980903 |
| Hand-off views | each checked against the block | models within 2.3 ps of flat timing | `make 1g25-handoff`, 8980903 |

### Release 2.1, commit done on the derivative

The figures below come from the ECO stage and its whole sign-off with
`--release` at 1c62e93 (`runs/x2_commit_done.rst`), and the release 2.1 run
from a clean clone at 9a1f7e3 gave the same layout (routed DEF `f7c66bba...`)
and figures, with **SIGNOFF PASS** for all four configurations
(`runs/release_2.1.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function | `COMMIT_DONE`, `IRQ_ENABLE[9]`, `ID` 0x5344_4D13 as the interface gives | twelve bench runs pass, each new check failing on a damaged copy | `make cd-bench`, `make cd-bench-fails`, sign-off, 1c62e93 |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off `frozen`, 1c62e93 |
| Nets rerouted | at most 417 (from the synthesized cones) | 43 | sign-off `frozen`, 1c62e93 |
| Spares used | at most 3 flops and 30 gates, half the group free | 2 flops and 15 gates; 14 of 16 flops and 49 of 64 gates free | `make cd-spares`, 1c62e93 |
| Masks | metal and via layers only | M1 to M7 and V1 to V6 differ, every base layer equal | `make cd-masks`, 1c62e93 |
| Equivalence | routed netlist equal to the patched RTL | EQUIVALENT (two proofs); sign-off `equiv` and `rtl` pass | `make cd-equivalence`, sign-off, 1c62e93 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation; change's paths at least about +22 ps | +43.1 ps; change's paths +167.2 ps | sign-off, ECO stage, 1c62e93 |
| Hold (SS, TT, FF) | no violation | +22.7, +11.5, +8.0 ps | sign-off, 1c62e93 |
| pclk insertion and skew | 350 ps and 80 ps | 246 ps and 28 ps at SS, 151 ps and 24 ps at FF | `make cd-steps` (clock check), 1c62e93 |
| Per-stage routed setup spread, each lane | within 120 ps of the worst | 98 ps (stage 5, lane 0), 71 ps in lane 1 | `make cd-steps` (routed slack), 1c62e93 |
| Static IR drop, power | at most 3% per rail | 1.42% (9.9 mV), 46.7 mW | sign-off, 1c62e93 |
| Coverage, mutants | 90%; at least 29 of 30 and 20 of 20 | 99.7% and 98.8%; 29 of 30, 20 of 20 | sign-off, 1c62e93 |
| Latency, throughput | 15 cycles, 2 pixels a cycle | 15, 2.2497 Gpixel/s | sign-off, 1c62e93 |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 616 or 617 (chains 4 and 5 now 617) and 91; 17 of 17 shift clean in both simulators | `make cd-steps`, 1c62e93 |
| Hand-off views | each checked against the block | models within 2.7 ps of flat timing, abstract equal to release 2.0's in size and pins | `make cd-handoff`, 1c62e93 |

### Release 2.0, the two-lane derivative

The figures below come from the release 2.0 run at a649467
(`runs/release_2.0.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lanes, pixels per lane and cycle | 2, at least 1.0 | 2, 1.0 | bench `workload`, a649467 |
| Throughput | at least 2.249 Gpixel/s | 2.2497 Gpixel/s | bench `workload`, a649467 |
| Latency, input to output register | constant, at most 28 cycles; 15 as release 1.x | 15 in every run, RTL and gate level | bench and gate-level runs, a649467 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +43.1 ps | sign-off, a649467 |
| Hold (SS, TT, FF) | no violation | +22.7, +11.5, +8.0 ps | sign-off, a649467 |
| pclk insertion and skew | 350 ps and 80 ps | 246 ps and 28 ps at SS, 151 ps and 24 ps at FF | `make x2-signoff` (clock check), a649467 |
| Per-stage routed setup spread, each lane | within 120 ps of the worst | 98 ps (stage 5, lane 0) | `make x2-signoff` (routed slack), a649467 |
| Placed cells | at most 100,000 | 61,596, of them 155 spares | sign-off, a649467 |
| Outline | 2:1, 53% at the first floorplan, fixed since | 220.32 x 111.24 um die (24,508.4 um2), 53.6% at the floorplan, 56.3% routed | sign-off, a649467 |
| SLVT share | at most 35% of cells | 0.0% (1 cell) | `make x2-signoff`, a649467 |
| Static IR drop | at most 3% per rail | 1.42% (9.9 mV), 46.7 mW | sign-off, a649467 |
| Signal layers | M1 to M7; M8, M9 for the SoC | M2 to M7 used, nothing on M8 or M9 | sign-off, a649467 |
| Coverage | 90% of lines and branches | 99.7% and 98.8% | sign-off, a649467 |
| Mutants | at least release 1.1's 29 of 30 and 20 of 20 | 29 of 30, 20 of 20 | sign-off, a649467 |
| Scan chains | 16 on pclk and 1 on cfg_clk, within one flop | 616 or 617 and 91; 17 of 17 shift clean in both simulators | `make x2-signoff`, a649467 |
| Outputs after reset | none unknown | all known | `make x2-signoff` (reset), a649467 |
| Hand-off views | each checked against the block | models within 2.7 ps of flat timing, abstract equal to the DEF | `make x2-handoff`, a649467 |

### Release 1.1

The figures below come from the release 1.1 run at 299b3b9, whose layout
is release 1.0's with the ECO on it (`runs/release_1.1.rst`). Release 1.0's
own figures are in `runs/release_1.0.rst` and beside these in
`runs/eco_irq_enable.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pixels per lane and cycle | at least 1.0 | 1.0 | bench `workload`, 299b3b9 |
| Throughput | recorded | 1.125 Gpixel/s (one lane) | bench `workload`, 299b3b9 |
| Latency, input to output register | 15 cycles, as in release 1.0 | 15 in every run, RTL and gate level | bench and gate-level runs, 299b3b9 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +46.3 ps | sign-off, 299b3b9 |
| Hold (SS, TT, FF) | no violation | +26.2, +14.3, +9.7 ps | sign-off, 299b3b9 |
| pclk insertion and skew | 350 ps and 80 ps | 201 ps and 23 ps at SS, 123 ps and 18 ps at FF | `make clock-check` on the ECO layout, 299b3b9 |
| Per-stage routed setup spread | within 120 ps of the worst | 84 ps (stage 5) | `make routed-slack` on the ECO layout, 299b3b9 |
| Placed cells | about 50,000, at most 100,000 | 44,029 | sign-off, 299b3b9 |
| Outline | 2:1, fixed at RTL freeze | 203.04 x 102.60 um die (20,831.9 um2), 54.9% when routed | sign-off, 299b3b9 |
| SLVT share | at most 35% of cells | 0% | `make routed-slack` on the ECO layout, 299b3b9 |
| Static IR drop | at most 3% per rail | 1.48% (10.3 mV), 36.9 mW | sign-off, 299b3b9 |
| Signal layers | M1 to M7; M8, M9 for the SoC | M2 to M7 used, nothing on M8 or M9 | sign-off, 299b3b9 |
| Coverage | 90% of lines and branches | 99.7% and 98.8% | sign-off, 299b3b9 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off, 299b3b9 |
| ECO size | bounds from the synthesized cones: 246 added, 181 removed, 867 nets | 68 cells added, 2 removed, 0 moved or resized, 128 nets rerouted | sign-off's frozen check, release run at 299b3b9 |
| Frozen | ports, pins, pin order, outline, placement and clock tree of release 1.0 | unchanged but for the 2 removed inverters and 9 added flops listed | sign-off's frozen check, 299b3b9 |
| Scan chains | 16 on pclk, 1 on cfg_clk | 17 of 17 shift clean in both simulators, chain 4 at 538 flops | `make scan-sim`, `make scan-sim-verilator` on the ECO layout, 299b3b9 |
| Outputs after reset | none unknown | all known | `make reset-sim` on the ECO layout, 299b3b9 |
| Hand-off views | each checked against the block | models within 2.3 ps of flat timing, abstract equal to the DEF and to release 1.0's in size and pins | `make eco-handoff`, 299b3b9 |

SRAM timing, power and IR drop rest on the typical-only SRAM views and the
2 mW a macro of the specification, so they are estimates. The design is flat,
so there is no hierarchy to time flat.

Each power figure above is sign-off's, and it counts every SRAM by both its
own Liberty view and the specification's fixed 2 mW. The view charges a
fixed energy at its clock pin on every clock edge, which makes almost all of
its 3.2 mW an SRAM (3.5 mW at 1.25 GHz). Of release 1.1's 36.9 mW, the five
views take 15.8 mW, the fixed figures 10 mW and the standard cells 11.1 mW.
Release 4.0 gates each SRAM's clock by its chip enable, so its five views
draw 1.4 mW. The integration notes (Outline, pins and supply) split the
figure of every release in the same way, from the release 4.0 run.

## Test command

    make ci

`make ci` runs the flow through placement and its constraint, macro and
supply gates and their failing case, the floorplan and scan target check and
its failing case, the equivalence proof of the placed netlist against the
RTL, the early sign-off run on the placed layout, the sign-off checks `lock`,
`design`, `bench`, `coverage` and `mutants`, the bench's own checkers (clock
gating, PQ encode table index, local detail reads) and the damaged RTL copies
that each must fail, and `make handoff`. For release 1.1 it then applies the
ECO's patches and runs the bench with its checkers and sign-off's function
checks on the patched copy, builds the ECO stage and proves its netlist equal
to the patched RTL, and builds and checks the ECO's hand-off views. For
release 2.0 it runs the derivative's bench with its checkers and the damaged
copies that each must fail, sign-off's function checks on the derivative, its
flow through placement with the gates and their failing case, the floorplan
check with its failing case, the early sign-off run and the equivalence proof
of its placed netlist. For release 2.1 it runs the patched copy's bench with
its checkers and the damaged copies that each must fail and sign-off's
function checks on it, and, after the derivative's steps, routes the
derivative, builds the metal-only ECO on it, runs the spare check with its
failing case and proves the ECO's netlist equal to the patched RTL. For
release 3.0 it runs the grade's bench with its checkers and sign-off's
function checks on its copy, its flow through placement with the gates and
their failing case, the floorplan check with its failing cases (a mirrored
SRAM, and standard cells grown past the utilization band), the early
sign-off run, the equivalence proof of its placed netlist, and the
comparison of its SDCs with release 1.0's with its failing case. For
release 4.0 it runs the base's bench with the SRAM clock checker and the
lock-step comparison against release 2.1's renamed RTL, their damaged copies
and the rename's failing case, sign-off's function checks on its copy, its
flow through placement with the gates and their failing case, the floorplan
check with its failing cases (a mirrored SRAM, a lane's pins moved, and an
SRAM gate moved into its channel), the early sign-off run and the
equivalence proof of its placed netlist. For release 5.0 it runs the base's
bench with the SRAM clock checker, the damaged copies of its new cases and
gates, sign-off's function checks on its copy, its flow through placement
with the gates and their failing case, the floorplan check with its failing
cases (a mirrored SRAM, a pixel input moved, an SRAM gate moved), the early
sign-off run and the equivalence proof of its placed netlist, after the
grade's steps in the same job. The derivative's steps, release 2.1's bench,
the steps of releases 3.0 and 5.0 and of the low-power base run beside release
1.x's, since they build in folders of their own. It ends with a line
`N passed, N failed` over 59 steps. At 35c1e4e, with the bench's present
reset checks, they gave 59 passed, 0 failed in 21.7 minutes on a clean clone
with an empty `HOME`. At ef884ce, which builds as the release 5.0 commit
9973d20 does, they gave 59 passed, 0 failed in 20.5 minutes (25.1 minutes at
1271778, with the six lists all at once). At the release 4.0 commit 8295162 the 50 steps of then gave 50
passed, 0 failed in 18.1 minutes.
`.ci/run` installs what it needs and runs it.

`make signoff` rebuilds from a clean checkout to GDS, runs the whole sign-off
of release 1.0 and then the project's own checks (per-stage slack and SLVT
share, floorplan and pins on the routed layout, scan shift in both
simulators, reset, each with a case that must fail), and then the same for
release 1.1: the ECO stage, its sign-off configuration and the same checks
with the clock check on its layout, and then for release 2.0: the
derivative's flow to GDS, its configuration and the same checks on its
layout (`make x2-signoff` alone), and then for release 2.1: the ECO stage,
its configuration, the same checks on its layout, the spare check and the
mask comparison, each with its failing case (`make cd-signoff` alone, 32
minutes at 1c62e93), and then for release 3.0: the grade's flow to GDS, its
configuration and the same checks on its layout, with the clock check holding
the mean pclk arrival to release 1.1's (`make 1g25-signoff` alone), and then
for release 4.0: the base's flow to GDS, its configuration and the same checks
on its layout, with the clock check holding the mean pclk arrival to release
2.1's and tabling the gated SRAM clocks (`make lp-signoff` alone), and then
for release 5.0: the base's flow to GDS, its configuration and the same checks
on its layout, with the floorplan check's failing case and the port reference
check with its own (`make 4k-signoff` alone). The four
configurations took 129 minutes in the release 2.1 run at 9a1f7e3, all five
110 minutes in the release 3.0 run at 36a85cf, and all six 119 minutes in the
release 4.0 run at b02cd9a, and all seven 150 minutes in the release 5.0 run
at 9973d20, on 8 threads. Such times vary by machine: a review run of release
1.1 took 71 minutes where the release 1.1 run had taken 41. `make handoff` writes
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
lists what it changed. For release 1.1, `make eco-source` applies the
patches, `make eco-synth` and `make eco-layout` build the functional ECO,
`make eco-final` its views, `make eco-difference` prints the bounds on the
change from the synthesized cones, and `make eco-equivalence`,
`make eco-bench`, `make eco-steps`, `make eco-handoff` and `make eco-picture`
check and draw it. `make worst-paths`, `make cell-growth`,
`make stage-picture` and `make picture` report on the layout,
`make exception-table` counts the endpoints that each timing exception
covers (plan, Timing exceptions), and
`make bench-checks` runs the bench with its checkers. For release 2.0,
`make x2-source` applies the patches and writes the cases, any target of the
Makefile runs on the derivative as `make x2-TARGET` (`x2-synth`, `x2-place`,
`x2-final`, `x2-routed-slack`, `x2-routed-equivalence`, `x2-handoff`,
`x2-exception-table` and so on), and `make x2-bench`, `make x2-bench-fails`, `make x2-function`,
`make x2-lane-pictures` and `make x2-congestion-picture` are its own. For
release 2.1, `make cd-source` applies the patches, `make cd-synth` synthesizes
the patched RTL, `make cd-difference` prints the bounds on the change,
`make cd-layout` runs the ECO stage, `make cd-final` writes its views, and
`make cd-equivalence`, `make cd-bench`, `make cd-bench-fails`,
`make cd-function`, `make cd-steps` (or one check as `make cd-step-NAME`),
`make cd-spares`, `make cd-masks`, `make cd-handoff` and `make cd-pictures`
check and draw it; each check that the project wrote has a `-fails` twin.
For release 3.0, `make 1g25-source` applies the patches and writes the
cases, any target of the Makefile runs on the grade as `make 1g25-TARGET`
(`1g25-synth`, `1g25-place`, `1g25-final`, `1g25-routed-slack`,
`1g25-clock-check`, `1g25-routed-equivalence` and so on), and
`make 1g25-trial`, `make 1g25-bench`, `make 1g25-function`,
`make 1g25-signoff`, `make 1g25-handoff`, `make 1g25-picture`,
`make 1g25-pin-places`, `make 1g25-check-utilization-fails` and
`make 1g25-port-hold-reference-fails` are its own. For release 4.0,
`make lp-source` applies the patches and writes the cases, any target of the
Makefile runs on the base as `make lp-TARGET` (`lp-synth`, `lp-place`,
`lp-final`, `lp-routed-slack`, `lp-clock-check`, `lp-worst-paths` and so on),
and `make lp-load-shares`, `make lp-load-costs`, `make lp-trial`,
`make lp-early-power`, `make lp-gate-checks`, `make lp-reference`,
`make lp-bench`, `make lp-bench-fails`, `make lp-function`,
`make lp-equivalence-release-2.1`, `make lp-check-gate-fails`,
`make lp-signoff`, `make lp-handoff`, `make lp-picture` and
`make lp-pin-places` are its own. For release 5.0, `make 4k-source`
applies the patches and writes the cases, any target of the Makefile runs on
the base as `make 4k-TARGET` (`4k-synth`, `4k-place`, `4k-final`,
`4k-routed-slack`, `4k-clock-check`, `4k-worst-paths` and so on), and
`make 4k-trial`, `make 4k-early-power`, `make 4k-gate-checks`,
`make 4k-congestion-picture`, `make 4k-bench`, `make 4k-bench-fails`,
`make 4k-function`, `make 4k-sdc-check`, `make 4k-sdc-check-fails`,
`make 4k-signoff`, `make 4k-handoff`, `make 4k-picture` and
`make 4k-pin-places` are its own. `make power-groups POWER_SIGNOFF=build/signoff/NAME`
splits a sign-off run's power by group.
`make port-hold-reference` (`make x2-port-hold-reference`,
`make 1g25-port-hold-reference`) prints the clock arrival that the port
budgets count from, as sign-off and as the flow time it. A stage is rebuilt only when the content of its
inputs changes. `python3 tests/gen_cases.py` writes the bench's cases from
the model, `python3 model/pq_tables.py --measure --rtl rtl` remakes the PQ
table modules, and `make power-sources` the feed points that
`signoff/power_sources.toml` holds (`make x2-power-sources` those of
`signoff/sokcho_dm_x2.power_sources.toml`).

## RTL freeze

The RTL was frozen at commit 402d1b5, with the outline fixed at 372 rows of
3,720 sites (plan, Floorplan), which the specification's limits now hold as a
die-area goal. The one later change, commit 83bfa7b, removed two assertions
of the local detail and the flags that only they read (review of the routed
design, C-7); the synthesized netlist did not change. A later RTL change
needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and review tables, the reference model, the RTL at
one lane, the testbench (nine runs in release 1.0) and its checkers, the constraints of both
modes, the flow to GDS with its ECO stage, a whole sign-off run that passes,
the scan shift (both simulators), reset, clock, per-stage and floorplan
checks, and the hand-off views checked against the block. Release 1.1 adds
the interrupt enable ECO with its eleven-run bench, its own sign-off
configuration and the same checks on its layout. The findings of the review
of the routed design (C-1 to C-8) and of the review of release 1.0 (R-1,
R-2) are closed as their tables say, with the exceptions below.

Release 2.0 adds the two-lane derivative: its source and twelve-run bench
(the new run written from the interface text, apart from the patch and
before reading it), its floorplan with regions for the shared tables and each lane's
later stages, spare cells, its own feed points, a whole sign-off that passes
with its own checks, and its hand-off views. The review of release 1.1 (V-1,
V-2) and of the derivative's plan (DX-1 to DX-8) are closed as their tables
say.

Release 2.1 adds the commit-done interrupt as a metal-only ECO: the interface
section, the patches, the bench checks written from the interface text
apart from the patch and each seen to fail on a damaged copy, the ECO stage
on 17 spare cells, its sign-off configuration with frozen base layers, the
spare check, the mask comparison, the two-step equivalence proof, the own
checks on its layout and its hand-off views. The review of its plan (M-1 to
M-5) and of release 2.0 (Y-1 to Y-4) are closed as their tables say, Y-1 with
the margin kept as an allowance (below). Release 1.x's bench now compares
with `===` (Y-2); release 1.0's and 1.1's function checks and gate-level runs
gave the recorded figures again. Z-1 is closed: each meeting row of commit
done has a check of its own, every sweep must meet its event, and the
mid-commit resets are held to their stages of the load.

Release 3.0 adds the 1.25 GHz grade of the one-lane block: its constraints,
its build folder and make rules, the trial at 800 ps read before routing,
release 1.1's pins in its floorplan, spare cells, a routed repair that takes
its port hold margin from sign-off's clock reference, the clock check's mean
arrival against release 1.1's, a whole sign-off that passes with its own
checks, and its hand-off views with the abstract held to release 1.1's. The
review of its plan (S-1 to S-4) is closed as its table says, and Y-1 is
closed for the grade: its flow derives the port hold margin from the layout
itself.

Release 4.0 adds the two-lane block at reduced power: the load shares that
chose its gates, its patch with the SRAM and register clock gates, its build
folder and make rules, release 2.1's pins and the fixed SRAM gates in its
floorplan, the trial with the clock gating checks and an early power
estimate, the proof against release 2.1's RTL, the SRAM clock checker in
sign-off's runs and the lock-step run beside release 2.1's RTL with their
damaged copies, the power by group of releases 2.1 and 4.0, a whole sign-off
that passes with its own checks, and its hand-off views with the abstract
held to release 2.1's. The review of its plan (P-1 to P-5) and of release 3.0
(F-1, F-2) are closed as their tables say. The survivor carried since release
1.0, curve bank 0's test enable stuck at 1, fails the base's lock-step gate
check.

Release 5.0 adds the 4K block with half-depth line memories: the interface
section with `LINE_WORDS` and how software tells the line depth of every
release, its RTL patch, the bench, model and case patches written from the
interface section apart from it, the new macro's model with the SRAM clock
checker, the damaged copies of the new cases and gates, its own constraints,
build folder and make rules, the trial synthesis and outline, its floorplan
and pins, the congestion map that set the channel width, the trial with the
clock gating checks and an early power estimate, a whole sign-off that passes
with its own checks, its hand-off views, and the comparison with release 1.1.
The review of its plan (H-1 to H-3) and of release 4.0 (G-1, G-2) are closed
as their tables say: `make 1g25-signoff` builds release 1.1's layout first,
and releases 4.0 and 5.0 hold the port reference to the routed repair's 6 ps
hold margin among their own checks (release 4.0: 0.9 ps at SS, 0.8 ps at FF).

The bench's reset checks hold the interface's reset timing (from b12a786),
and a copy whose reset tree is one stage deeper is among the damaged copies
that the bench must fail. The bench passes `lock`, `design`, `bench` and
`gatesim` on the released netlists of all seven configurations
(`runs/bench_reset_timing.rst`). The interface and plan give the reset
timing, the tone fit's timing and six points that were left open as the
design has them (8f51d88).

Open and known weaknesses:

- Release 5.0: the channel width was set from the open router's congestion
  map of the globally routed layout and from our router's own figures
  (overflow of its first routes and the tightest area), since our router
  writes no map of a route that ends without overflow.
- Release 5.0: on its layout the flow's `pclk` reference register is
  sign-off's at both corners, so the cause that release 4.0's record gave
  (one register for both corners) could not show there; no flow change was
  tried.
- Release 5.0: sign-off's bench takes at most twelve runs, so the line depth
  cases run inside `geometry` and the full-width frame in `full_width`.
- Release 5.0: the SRAMs' saving is the macro view's, as on release 4.0. The
  outline is not yet among the specification's limits as a die-area goal.

- Release 4.0: the branch share of coverage is 98.77% against release 2.1's
  98.82%. The same five branches stay uncovered, but the gated groups lost
  their load-enable branches, so there are 405 in place of 422; the locked
  bench cannot be changed to reach them.
- Release 4.0: `make lp-port-hold-reference` finds the flow's reference
  register 0.9 ps from sign-off's at SS and 0.8 ps at FF, within the 6 ps
  bound that now holds it, but over release 3.0's 0.5 ps, which release 3.0
  keeps.
- Release 4.0: the SRAMs' saving (15.8 to 1.4 mW) is the macro view's, which
  charges energy on every clock edge and none without; on silicon it follows
  the vendor's energy for a cycle without `ce_in`.
- Release 4.0: the lock-step run and the register gates' checks run in our own
  simulator on the RTL only, not in sign-off's runs or on the netlists, and no
  cycle in shift mode is judged. The mean ring's 256 capture flops, which load
  in every cycle, stay ungated (plan, Release 4.0).

- Release 3.0: the trial's column for the earlier release is release 1.0's
  placement, synthesized for 889 ps; release 1.1's RTL was not synthesized
  for 889 ps and placed on its own, since release 1.1 was an ECO.
- Release 3.0: the port hold margin (2.6 ps on this layout) is derived at the
  routed repair from one session's arrivals; the hold difference that it
  covers was measured on this layout alone.

- Release 2.0: the lanes' clusters are kept by placement regions and judged
  by the lane pictures and tables of the run record, not by a check; the
  floorplan check holds only each lane's pins apart.
- Release 2.0: the flow repairs hold on the input ports with 15 ps beyond the
  budget, a margin found from one sign-off run (-5.1 ps at FF without it).
  `make x2-port-hold-reference` shows that the flow's and sign-off's clock
  references differ by at most 1.4 ps on the kept layout, so the margin
  covers that by 13.2 ps or more, but the first run's 13.4 ps gap is not
  explained and the margin stays an allowance (runs/port_hold_reference.rst).
- Release 2.1: in release 2.0's tree the interrupt flop and the `STATUS` flops
  sit on two ungated leaves, not one as the plan assumed; the new flops join
  the `STATUS` flops' leaf.
- Release 2.1: the proof of the ECO's routed netlist goes through the patched
  RTL's synthesized netlist in two steps, and both proofs, like sign-off's
  `equiv`, read copies in which the two new registers carry one name in both
  netlists (plan, Equivalence with spare names). A single proof of the routed
  netlist against the RTL gave no answer in 15 to 18 minutes.
- Release 2.1: the meeting checker, which judges the meeting rows of commit
  done (an `IRQ_ENABLE` write in the setting cycle, a withdrawal in the take
  cycle, a W1C while a commit loads, a `COMMIT` write in the load cycle) and
  holds every sweep to meeting its event, binds into the register file. It
  runs in `make cd-bench` and CI, but not in sign-off's bench, which takes no
  binds; the mid-commit resets' stages are checked at the ports in both. The
  checker takes the cycle of a status event of bits 1 to 7 from the register
  file's inputs, since the interface gives it for `OUTPUT_STALL` alone.
- One mutant survives: the test enable of curve bank 0's clock gate stuck at
  1. The bench's gate checker catches it in the RTL (`make bench-checks-fails`),
  and on release 4.0 so does the lock-step gate check (`make lp-bench-fails`),
  but sign-off refuses a bench that binds into the design and runs its
  mutants on a flat netlist, so sign-off counts 29 of 30.
- The bench's checkers (clock gating, the PQ encode index below 384, local
  detail reads only after writes) run in CI through the team's simulator, not
  in sign-off's bench. The gate checker does not fail a gate that blocks an
  enabled edge, and the bench never runs with `scan_en` high.
- `rtl` proves all but 93 of 26,202 compare points (PQ encode outputs), which
  rest on 20,000 random cycles; on the derivative all but 645 of 30,405 (the
  mean SRAMs' write data among them), which rest on the same, and on release
2.1 all but 640 of 30,411. The separate
  equivalence proof of the derivative's routed netlist against its RTL is
  whole (`make x2-routed-equivalence`). The equivalence proof in CI takes an unknown
  value of the RTL (a table read past its end) as any value; the bench's
  encode checker holds the bound that makes this safe.
- The flow times SS and FF; TT comes only from sign-off (hold +14.3 ps, +11.5
  ps on the derivative).
- The timing models were checked against the block timed flat, not inside a
  real top. Two exceptions cannot be carried by a model and are given in the
  integration notes for the top to add.
- The first global routing of scan nets after placement is not what is
  routed, since the chains are put in leaf order only at the clock tree.
- Release 1.0 has no spare cells, so release 1.1's ECO changes the base
  layers; release 2.0 carries them, and release 2.1 uses 17 of its 155.
- The interface's meeting rows where a write falls in the same pixel cycle
  as an event are reached by sweeping the write across the event one pixel
  cycle a step, since the register port's crossing does not let the bench
  pick the cycle. Every sweep must meet its event, but sweeps 7, 10 and 11
  do so in one step only, so a change of the bench's timing can fail them on
  that check and call for a wider sweep. The sweeps of the host's rule after
  a register clock reset (5 and 6) step the reset, not a pixel cycle, and
  have no such check.
- The nine ECO flops load one clock leaf, so `s_axis_tready` leaves 4.0 ps
  later at SS than in release 1.0 (296.6 ps of slack).
