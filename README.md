# Sokcho-DM

Sokcho-DM is the PQ display mapping engine of our 8K TV SoC. It sits between
the compositor and the panel color-management block, takes R'G'B' pixels in
12-bit PQ over AXI4-Stream video, converts them to ICtCp, maps I with a
per-frame tone curve fitted from the frame statistics plus local detail from
8x8 block means, trims the saturation and sends L'M'S' to the panel block.
It is one flat ASAP7 block on a 1.125 GHz pixel clock with a fixed latency of
15 cycles and five SRAMs. Releases 1.0 and 1.1 (`sokcho_dm`) carry one pixel
lane, 1.125 Gpixel/s for the 4K120 products, in about 44,100 placed cells.
Release 2.0 is the two-lane derivative `sokcho_dm_x2` for the 8K60 products,
2.25 Gpixel/s in about 62,000 placed cells, laid out as a block of its own.
Release 2.1 adds a commit-done interrupt to it, first as a change of metal
and vias alone on release 2.0's spare cells and now laid out from its source
with release 2.0's outline and pins. Release 3.0 is the
one-lane block at 1.25 GHz, 1.25 Gpixel/s for the 4K120 products that use the
CTA-861 timing, built from source as a drop-in for release 1.1 in about
44,900 placed cells. Release 4.0 is the two-lane block at reduced power: its
SRAM clocks and nine register groups are gated, which brings it from 46.7 to
30.9 mW on the workload as a drop-in for release 2.1, built from source in
about 62,100 placed cells. Release 5.0, `sokcho_dm_4k`, is the one-lane block
for the 4K SoC with line memories for 3840-pixel lines: six smaller SRAMs,
each behind its own clock gate, in a new outline of 181 x 92 um (a fifth
smaller than release 1.1's), about 44,400 placed cells and 24.5 mW.

![Routed layout of release 5.0: the six SRAMs named (the block sums low and high stacked in the north-west corner, mean rows 0 to 3 along the north edge), standard cells coloured by pipeline stage with a legend, the x range of each stage below the die, SLVT cells in black (there are none), and a ring around each of the six SRAM clock gates in the pin channels](runs/4k_layout.png)

The specification is in `doc/plan.rst` (design, arithmetic, pipeline,
memories, floorplan, clocks and power) and `doc/interface.rst` (ports,
registers and their timing rules). The design review is
`doc/design_review.rst`, the notes for the top-level owner are
`doc/integration.rst`, and `runs/` keeps the table of runs and their
records.

## Releases

| Release | Built at | First released | What it is | Record |
|---|---|---|---|---|
| 5.0 | 5523239 | 9973d20 | The 4K block with half-depth line memories `sokcho_dm_4k`: release 1.1's function and ports with six `fakeram7_128x64` behind clock gates, `GEOMETRY` up to 120 words and `LINE_WORDS`, a new base with its own outline and pins | `runs/release_5.0.rst`, `runs/4k.rst` |
| 4.0 | 5523239 | 8295162 | The two-lane block at reduced power: release 2.1's function, ports, `ID`, outline and pins with its SRAM clocks and nine register groups gated, a new base built from source | `runs/release_4.0.rst`, `runs/x2_lp.rst` |
| 3.0 | 5523239 | 36a85cf | The 1.25 GHz grade of the one-lane block: release 1.1's function, ports, `ID`, outline and pins at a pclk of 800 ps, a new base built from source | `runs/release_3.0.rst`, `runs/speed_grade_1g25.rst` |
| 2.1 | 5523239 | 9a1f7e3 | Release 2.0 with `COMMIT_DONE` (`STATUS[9]`, `IRQ_ENABLE[9]`, `ID` 0x5344_4D13), first a metal-only ECO on 17 of its spare cells, now laid out from its source with release 2.0's outline and pins | `runs/release_2.1.rst`, `runs/x2_commit_done.rst` |
| 2.0 | 5523239 | a649467 (tag `v2.0`) | The two-lane derivative `sokcho_dm_x2` for 8K60: release 1.1's function at two lanes, `ID` 0x5344_4D12, a new base with its own outline, floorplan and spare cells | `runs/release_2.0.rst`, `runs/x2_derivative.rst` |
| 1.1 | 5523239 | 299b3b9 | Release 1.0 with the interrupt enable (`IRQ_ENABLE`, `ID` 0x5344_4D02) as a functional ECO on its routed database | `runs/release_1.1.rst`, `runs/eco_irq_enable.rst` |
| 1.0 | 5523239 | e50edca (tag `v1.0`) | The design as first signed off | `runs/release_1.0.rst` |

Every release is built at 5523239 from one source, which mends the register
port for a request raised just after a short register clock reset (interface,
Resets; `runs/register_port_reset.rst`). That commit lays out each release
again: releases 1.0, 2.0, 2.1, 3.0, 4.0 and 5.0 from their source, and
release 1.1 by its ECO on the new layout of release 1.0. Release 2.1's
metal-only ECO could not stay, since the new release 2.0 and the patched RTL
are synthesized apart and fill the unread rows of a table unalike, which
sign-off's register-by-register proof rejects; its stage is kept in
`eco/commit_done/metal_eco.mk`, outside the build and CI, and runs at commit
05125e1. Every
release keeps the ports, `ID`, outline, pins and pin order with which it was
first released, so its abstract is unchanged. The commits in the column
"First released" build the first layouts, whose register port carries the
fault. The records of each release tell how it was first built and signed
off.

Release 1.0 is built from `rtl/` with the flow scripts of `flow/` and the
constraints of `constraints/`, its pins moved onto their first places
(`flow/pins.txt`). Its configuration is `signoff/sokcho_dm.toml`. Release 1.1
is the ECO in `eco/irq_enable/`: patches of the RTL, model, bench and case
generator that make applies to a copy under `build/eco_irq_enable/`, and a
script that brings the patched netlist into release 1.0's routed database
(plan, Release 1.1). Its configuration is `signoff/sokcho_dm_eco1.toml`, with
the same locked limits, a frozen table against release 1.0's layout and goals
on the size of the change.

Release 2.0 is built from release 1.0's RTL, model, bench and case generator
with release 1.1's patches and its own (`x2/`), applied to a copy under
`build/x2/`. Its top has two lanes as its only setting, and `x2/x2.mk` runs
every step of this Makefile on its own build folder with its own floorplan
script, pin places (`x2/pins.txt`), spare cells and settings (plan, Release
2.0). Its configuration is `signoff/sokcho_dm_x2.toml`, which includes the
specification's limits for the derivative and its own feed points.

Release 2.1 is built from the patches in `eco/commit_done/` (the
derivative's RTL, model, bench and case generator), applied after release
2.0's to a copy under `build/x2_commit_done/`, and laid out with release
2.0's flow, floorplan, pins and spare cells (plan, Release 2.1). Its
configuration is `signoff/sokcho_dm_x2_eco1.toml`, with the derivative's
locked limits and feed points and a frozen table that keeps release 2.0's
ports, pins, pin order and outline.

Release 4.0 is built from release 2.1's source (release 1.0's RTL, model,
bench and case generator with the patches of releases 1.1, 2.0 and 2.1) with
its own patch (`x2lp/rtl.patch`), applied to a copy under `build/x2_lp/`, and
`x2lp/x2lp.mk` runs every step of this Makefile on that folder with the
derivative's settings, release 2.1's pins from `x2lp/pins.txt`, the five SRAM
gates fixed at their pin channels, half the M5 and M6 tracks over the west
mean SRAM held back in global routing (`x2lp/route_adjustments.tcl`) and the
port hold repair of release 3.0 (plan, Release 4.0). Its configuration is `signoff/sokcho_dm_x2_lp.toml`,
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

The figures below come from the release run of 5523239
(`runs/register_port_reset.rst`), in which the base's configuration gave
**SIGNOFF PASS** with the release bars, and from the checks on that layout;
the trial, the clock gating checks, the picture and the hand-off ran on the
same layout in the working build at 6d247d3. Release 1.1's figures beside it
come from the same runs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power on the workload | at most 27.0 mW, each SRAM counted by its view and 2 mW | 24.52 mW: SRAM views 1.31, fixed 12.00, standard cells 11.22 (release 1.1: 37.2) | sign-off `power`, `make power-groups`, 5523239 |
| Static IR drop | at most 3% per rail | 1.17% (8.2 mV) | sign-off, 5523239 |
| Function | release 1.1's bench with the base's cases on its RTL and netlists | all twelve runs and 24 gate-level items pass; latency 15 cycles, 1.125 Gpixel/s | sign-off `bench`, `gatesim`, `goals`, 5523239 |
| Line depth cases | `GEOMETRY` limit on the whole field, `LINE_WORDS`, word 119 and slot 0's overwrite read | pass; the five damaged copies of the plan fail | `make 4k-bench`, `make 4k-bench-fails` in CI |
| SRAM clock gates | an edge in exactly the `func` cycles with `ce_in` high | six macros, no failure at RTL, on both netlists and in the mutant runs; a late enable and a tied test enable fail | sign-off `bench`, `gatesim`, `mutants`, 5523239; `make 4k-bench-fails` in CI |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +51.1 ps (TT +267.2, FF +306.4) | sign-off, 5523239 |
| Hold (SS, TT, FF) | no violation | +24.6, +11.7, +6.7 ps | sign-off, 5523239 |
| Placed timing before routing | within 5% of the period (-44 ps) | +56.1 ps at SS, stage 8 worst | `make 4k-trial`, 6d247d3 |
| Clock gating checks | no violation | placed +294.9 ps setup at SS; routed +160.4 ps setup at SS, +51.4 ps hold at FF | `make 4k-trial`, `make 4k-gate-checks`, 6d247d3 |
| Per-stage routed setup spread | within 120 ps of the worst | 77.9 ps (stage 14) | `make 4k-signoff` (routed slack), 5523239 |
| SLVT share | at most 35% of cells, by repair only | 0% in every stage | `make 4k-picture`, 6d247d3 |
| pclk insertion and skew | 350 ps and 80 ps at SS, registers and gated SRAM pins | 217 ps and 26 ps at SS, 132 ps and 21 ps at FF | `make 4k-signoff` (clock check), 5523239 |
| Mean pclk arrival at the registers | reported for the top | 180.4 ps at SS, 107.7 ps at FF | `make 4k-signoff` (clock check), 5523239 |
| Outline | 2:1 at 53% of (cells with scan flops + SRAMs), fixed at the first floorplan | 181.44 x 91.80 um die, 179.28 x 89.64 um core; 53.8% at the floorplan | `make 4k-trial`, 6d247d3 |
| Pins | release 1.1's sides and order on the new edges | 199 pins from `4k/pins.txt`, sides checked | `make 4k-signoff` (routed check), 5523239 |
| Placed cells | at most 100,000 | 44,351, of them 135 spares (release 1.1: 44,129) | sign-off, 5523239 |
| Coverage, mutants | at least release 1.1's | 99.74% and 98.79%; 29 of 30, 20 of 20 (the survivor as on release 1.1, killed by the bench's gate checker) | sign-off, 5523239; `make 4k-bench-fails` in CI |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 529 or 530 and 91; 17 of 17 shift clean in both simulators | `make 4k-signoff`, 5523239 |
| Port hold reference | the flow's within the routed repair's 6 ps hold margin of sign-off's | 0.0 ps on `pclk` and on `cfg_clk` | `make 4k-signoff` (port hold reference), 5523239 |
| Hand-off views | each checked against the block | models within 2.3 ps of flat timing | `make 4k-handoff`, 6d247d3 |

### Release 4.0, the 8K block at reduced power

The figures below come from the release run of 5523239
(`runs/register_port_reset.rst`), in which the base's configuration gave
**SIGNOFF PASS** with the release bars, and from the checks on that layout;
the trial, the clock gating checks and the hand-off ran on the same layout in
the working build at 6d247d3 (the hand-off's abstract comparison at f76111a).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power on the workload | at most 35.0 mW, each SRAM counted by its view and 2 mW | 30.93 mW: SRAM views 1.37, fixed 10.00, standard cells 19.56 (release 2.1: 46.70) | sign-off `power`, `make power-groups`, 5523239 |
| Static IR drop | at most 3% per rail | 0.85% (5.9 mV) | sign-off, 5523239 |
| Function | release 2.1's bench unchanged on the base's RTL and netlists | all twelve runs and 24 gate-level items pass | sign-off `bench`, `gatesim`, 5523239 |
| Cycle for cycle with release 2.1 | every output port in every cycle | no difference in any of the twelve runs; the synthesized netlist EQUIVALENT to release 2.1's RTL, gates read as enables | `make lp-bench` in CI, `make lp-equivalence-release-2.1`, 6d247d3 |
| SRAM clock gates | an edge in exactly the `func` cycles with `ce_in` high | five macros, no failure at RTL, on both netlists and in the mutant runs; a late enable and a tied test enable fail | sign-off `bench`, `gatesim`, `mutants`, 5523239; `make lp-bench-fails` in CI |
| Register clock gates | each group loads in exactly release 2.1's cycles | all 16 gates (9 new, 7 older), no failure; a late enable and a tied test enable fail | `make lp-bench`, `make lp-bench-fails` in CI |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +47.8 ps (TT +244.9, FF +284.8) | sign-off, 5523239 |
| Hold (SS, TT, FF) | no violation | +17.9, +9.0, +7.2 ps | sign-off, 5523239 |
| Placed timing before routing | within 5% of the period (-44 ps) | +65.4 ps at SS, stage 9 of both lanes worst | `make lp-trial`, 6d247d3 |
| Clock gating checks | no violation | placed +127.2 ps setup at SS; routed +67.6 ps setup at SS, +62.5 ps hold at FF | `make lp-trial`, `make lp-gate-checks`, 6d247d3 |
| Per-stage routed setup spread, each lane | within 120 ps of the worst | 81.3 ps (stage 4, lane 1) | `make lp-signoff` (routed slack), 5523239 |
| SLVT share | at most 35% of cells, by repair only | 0% in every stage | `make lp-picture`, 6d247d3 |
| pclk insertion and skew | 350 ps and 80 ps at SS, registers and gated SRAM pins | 273 ps and 62 ps at SS, 172 ps and 47 ps at FF | `make lp-signoff` (clock check), 5523239 |
| Mean pclk arrival at the registers | the first release 2.1's 212.7 ps within 10 ps at SS | 214.4 ps (+1.7) at SS, 128.0 ps (+3.4) at FF; release 2.1 now 197.9 ps | `make lp-signoff` (clock check), 5523239 |
| Port hold reference | the flow's within the routed repair's 6 ps hold margin of sign-off's | 0.2 ps at SS, 0.5 ps at FF | `make lp-signoff` (port hold reference), 5523239 |
| Outline, pins | release 2.1's die, pins, pin order | 220.32 x 111.24 um, frozen check passes; abstract equal to release 2.1's in size, pins and layers | sign-off `frozen`, 5523239; `make lp-handoff`, f76111a |
| Placed cells | at most 100,000 | 62,064, of them 155 spares | sign-off, 5523239 |
| Coverage, mutants | at least release 2.1's (99.7% and 98.8%; 29 of 30, 20 of 20) | 99.7% and 98.77%; 29 of 30, 20 of 20 | sign-off, 5523239 |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 616 or 617 and 91; 17 of 17 shift clean in both simulators | `make lp-signoff`, 5523239 |
| Hand-off views | each checked against the block | models within 2.6 ps of flat timing | `make lp-handoff`, f76111a |

### Release 3.0, the 1.25 GHz grade

The figures below come from the release run of 5523239
(`runs/register_port_reset.rst`), in which the grade's configuration gave
**SIGNOFF PASS** with the release bars, and from the checks on that layout;
the trial ran on the same placement in the working build at 6d247d3.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, latency | at least 1.249 Gpixel/s at one lane; 15 cycles as release 1.1 | 1.25 Gpixel/s, 15 in every run, RTL and gate level | sign-off, 5523239 |
| Function | release 1.1's bench unchanged on the grade's RTL and netlists | all eleven runs and 22 gate-level items pass | sign-off `bench`, `gatesim`, 5523239 |
| Setup at 0.800 ns (SS, OCV 5%) | no violation | +34.3 ps (TT +174.6, FF +214.3) | sign-off, 5523239 |
| Hold (SS, TT, FF) | no violation | +27.9, +16.0, +9.2 ps | sign-off, 5523239 |
| Placed timing before routing | within 5% of the period (-40 ps) | +45.5 ps at SS, stage 8 worst | `make 1g25-trial`, 6d247d3 |
| Standard cells at synthesis | at most 6,682 um2 with scan flops, LVT | 6,512 um2, 53.2% at the floorplan | `make 1g25-trial`, 6d247d3 |
| Per-stage routed setup spread | within 120 ps of the worst | 70.9 ps (stage 13) | `make 1g25-signoff` (routed slack), 5523239 |
| SLVT share | at most 35% of cells, by repair only | 0% | `make 1g25-signoff` (routed slack), 5523239 |
| pclk insertion and skew | 350 ps and 80 ps at SS | 205 ps and 24 ps at SS, 125 ps and 19 ps at FF | `make 1g25-signoff` (clock check), 5523239 |
| Mean pclk arrival at the registers | release 1.1's first layout's 173.7 ps within 10 ps at SS | 174.6 ps (+0.9) at SS, 102.6 ps (+0.3) at FF; release 1.1 now 184.1 ps | `make 1g25-signoff` (clock check), 5523239 |
| Power, static IR drop | at most 45 mW; at most 3% per rail | 40.2 mW; 1.51% (10.6 mV) | sign-off, 5523239 |
| Outline, pins | release 1.1's die, pins, pin order | 203.04 x 102.60 um, frozen check passes; abstract equal to release 1.1's in size, pins and layers | sign-off `frozen`, 5523239; `make 1g25-handoff`, 6d247d3 |
| Placed cells | at most 100,000 | 44,864, of them 150 spares | sign-off, 5523239 |
| Coverage, mutants | 90%; at least 29 of 30 and 20 of 20 | 99.7% and 98.8%; 29 of 30, 20 of 20 | sign-off, 5523239 |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 530 or 531 and 91; 17 of 17 shift clean in both simulators | `make 1g25-signoff` (scan shift), 5523239 |
| Hand-off views | each checked against the block | models within 2.3 ps of flat timing | `make 1g25-handoff`, 6d247d3 |

### Release 2.1, commit done on the derivative

The figures below come from the release run of 5523239
(`runs/register_port_reset.rst`), in which release 2.1's configuration gave
**SIGNOFF PASS** with the release bars, and from the checks on that layout.
Release 2.1 is now laid out from its source; its first layout, a metal-only
ECO on release 2.0's, is described in `runs/x2_commit_done.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function | `COMMIT_DONE`, `IRQ_ENABLE[9]`, `ID` 0x5344_4D13 as the interface gives | twelve bench runs pass, each new check failing on a damaged copy | sign-off `bench`, 5523239; `make cd-bench`, `make cd-bench-fails` in CI |
| Outline, pins | release 2.0's die, pins, pin order | 220.32 x 111.24 um, frozen check passes; abstract equal to release 2.0's in size and pins | sign-off `frozen`, 5523239; `make cd-handoff`, f76111a |
| Equivalence | final netlist equal to its synthesis and to the RTL | sign-off `equiv` and `rtl` pass | sign-off, 5523239 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +60.5 ps (TT +214.9, FF +262.0) | sign-off, 5523239 |
| Hold (SS, TT, FF) | no violation | +21.7, +12.7, +7.8 ps | sign-off, 5523239 |
| pclk insertion and skew | 350 ps and 80 ps | 232 ps and 32 ps at SS, 143 ps and 24 ps at FF; mean register arrival 197.9 ps at SS | `make cd-signoff` (clock check), 5523239 |
| Per-stage routed setup spread, each lane | within 120 ps of the worst | 91.2 ps (stage 14, lane 1), 63.3 ps in lane 0 | `make cd-signoff` (routed slack), 5523239 |
| Placed cells | at most 100,000 | 61,729, of them 155 spares, none used | sign-off, 5523239 |
| Static IR drop, power | at most 3% per rail | 1.41% (9.9 mV), 46.7 mW | sign-off, 5523239 |
| Coverage, mutants | 90%; at least 29 of 30 and 20 of 20 | 99.8% and 98.8%; 29 of 30, 20 of 20 | sign-off, 5523239 |
| Latency, throughput | 15 cycles, 2 pixels a cycle | 15, 2.2497 Gpixel/s | sign-off, 5523239 |
| SLVT share | at most 35% of cells | 0% | `make cd-signoff` (routed slack), 5523239 |
| Scan chains | 16 on pclk within one flop, 1 on cfg_clk | 616 or 617 and 91; 17 of 17 shift clean in both simulators | `make cd-signoff`, 5523239 |
| Hand-off views | each checked against the block | models within 2.6 ps of flat timing | `make cd-handoff`, f76111a |

### Release 2.0, the two-lane derivative

The figures below come from the release run of the layouts of 6d247d3
(`runs/register_port_reset.rst`), in which release 2.0's configuration gave
**SIGNOFF PASS** with the release bars, and from the checks on that layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lanes, pixels per lane and cycle | 2, at least 1.0 | 2, 1.0 | sign-off `bench`, 6d247d3 |
| Throughput | at least 2.249 Gpixel/s | 2.2497 Gpixel/s | sign-off `bench`, 6d247d3 |
| Latency, input to output register | constant, at most 28 cycles; 15 as release 1.x | 15 in every run, RTL and gate level | sign-off `bench`, `gatesim`, 6d247d3 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +52.4 ps (TT +226.4, FF +274.0) | sign-off, 6d247d3 |
| Hold (SS, TT, FF) | no violation | +17.1, +6.9, +4.8 ps | sign-off, 6d247d3 |
| pclk insertion and skew | 350 ps and 80 ps | 247 ps and 30 ps at SS, 149 ps and 22 ps at FF; mean register arrival 212.9 ps at SS | `make x2-signoff` (clock check), 6d247d3 |
| Per-stage routed setup spread, each lane | within 120 ps of the worst | 102.2 ps (stage 15, lane 1); 83.8 ps in lane 0 (stage 5) | `make x2-signoff` (routed slack), 6d247d3 |
| Placed cells | at most 100,000 | 61,955, of them 155 spares | sign-off, 6d247d3 |
| Outline | 2:1, 53% at the first floorplan, fixed since | 220.32 x 111.24 um die (24,508.4 um2), 56.3% routed | sign-off, 6d247d3 |
| SLVT share | at most 35% of cells | 0% | `make x2-signoff` (routed slack), 6d247d3 |
| Static IR drop | at most 3% per rail | 1.41% (9.9 mV), 46.4 mW | sign-off, 6d247d3 |
| Signal layers | M1 to M7; M8, M9 for the SoC | M2 to M7 used, nothing on M8 or M9 | sign-off, 6d247d3 |
| Coverage | 90% of lines and branches | 99.7% and 98.8% | sign-off, 6d247d3 |
| Mutants | at least release 1.1's 29 of 30 and 20 of 20 | 29 of 30, 20 of 20 | sign-off, 6d247d3 |
| Scan chains | 16 on pclk and 1 on cfg_clk, within one flop | 616 or 617 and 91; 17 of 17 shift clean in both simulators | `make x2-signoff`, 6d247d3 |
| Outputs after reset | none unknown | all known | `make x2-signoff` (reset), 6d247d3 |
| Hand-off views | each checked against the block | models within 2.7 ps of flat timing, abstract equal to the DEF | `make x2-handoff`, 6d247d3 |

### Release 1.1

The figures below come from the release run of the layouts of 6d247d3
(`runs/register_port_reset.rst`), in which release 1.1's configuration gave
**SIGNOFF PASS** with the release bars, and from the checks on that layout.
Its layout is release 1.0's with the ECO on it. Release 1.0's own figures
are in the same record.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pixels per lane and cycle | at least 1.0 | 1.0 | sign-off `bench`, 6d247d3 |
| Throughput | recorded | 1.125 Gpixel/s (one lane) | sign-off `bench`, 6d247d3 |
| Latency, input to output register | 15 cycles, as in release 1.0 | 15 in every run, RTL and gate level | sign-off `bench`, `gatesim`, 6d247d3 |
| Setup at 0.889 ns (SS, OCV 5%) | no violation | +86.0 ps (TT +293.3, FF +320.9) | sign-off, 6d247d3 |
| Hold (SS, TT, FF) | no violation | +14.1, +7.9, +4.6 ps | sign-off, 6d247d3 |
| pclk insertion and skew | 350 ps and 80 ps | 217 ps and 26 ps at SS, 130 ps and 18 ps at FF; mean register arrival 184.1 ps at SS | `make clock-check` on the ECO layout, 6d247d3 |
| Per-stage routed setup spread | within 120 ps of the worst | 67.2 ps (stage 5) | `make routed-slack` on the ECO layout, 6d247d3 |
| Placed cells | about 50,000, at most 100,000 | 44,129 | sign-off, 6d247d3 |
| Outline | 2:1, fixed at RTL freeze | 203.04 x 102.60 um die (20,831.9 um2), 55.0% when routed | sign-off, 6d247d3 |
| SLVT share | at most 35% of cells | 0% | `make routed-slack` on the ECO layout, 6d247d3 |
| Static IR drop | at most 3% per rail | 1.47% (10.3 mV), 37.2 mW | sign-off, 6d247d3 |
| Signal layers | M1 to M7; M8, M9 for the SoC | M2 to M7 used, nothing on M8 or M9 | sign-off, 6d247d3 |
| Coverage | 90% of lines and branches | 99.7% and 98.8% | sign-off, 6d247d3 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off, 6d247d3 |
| ECO size | bounds from the synthesized cones: 238 added, 177 removed, 855 nets | 66 cells added, 0 removed, 0 moved or resized, 117 nets rerouted | sign-off's frozen check and goals, 6d247d3 |
| Frozen | ports, pins, pin order, outline, placement and clock tree of release 1.0 | unchanged but for the 9 added flops listed | sign-off's frozen check, 6d247d3 |
| Scan chains | 16 on pclk, 1 on cfg_clk | 17 of 17 shift clean in both simulators, chain 11 at 538 flops and chain 10 at 530 | `make scan-sim`, `make scan-sim-verilator` on the ECO layout, 6d247d3 |
| Outputs after reset | none unknown | all known | `make reset-sim` on the ECO layout, 6d247d3 |
| Hand-off views | each checked against the block | models within 2.3 ps of flat timing, abstract equal to the DEF and to release 1.0's in size and pins | `make eco-handoff`, 6d247d3 |

SRAM timing, power and IR drop rest on the typical-only SRAM views and the
2 mW a macro of the specification, so they are estimates. The design is flat,
so there is no hierarchy to time flat.

Each power figure above is sign-off's, and it counts every SRAM by both its
own Liberty view and the specification's fixed 2 mW. The view charges a
fixed energy at its clock pin on every clock edge, which makes almost all of
its 3.2 mW an SRAM (3.5 mW at 1.25 GHz). Of release 1.1's 37.2 mW, the five
views take 15.8 mW, the fixed figures 10 mW and the standard cells 11.4 mW.
Releases 4.0 and 5.0 gate each SRAM's clock by its chip enable, so their
views draw 1.4 and 1.3 mW. The integration notes (Outline, pins and supply)
split the figure of every release in the same way, from the present release
runs.

## Test command

    make ci

`make ci` runs the flow through placement and its constraint, macro and
supply gates and their failing case, the floorplan and scan target check and
its failing case, the equivalence proof of the placed netlist against the
RTL, the early sign-off run on the placed layout, the sign-off checks `lock`,
`design`, `bench`, `coverage` and `mutants`, the bench's own checkers (clock
gating, PQ encode table index, local detail reads) and the damaged RTL copies
that each must fail, the register port reset bench with its failing case,
and `make handoff`. For release 1.1 it then applies the
ECO's patches and runs the bench with its checkers and sign-off's function
checks on the patched copy, builds the ECO stage and proves its netlist equal
to the patched RTL, and builds and checks the ECO's hand-off views. For
release 2.0 it runs the derivative's bench with its checkers and the damaged
copies that each must fail, sign-off's function checks on the derivative, its
flow through placement with the gates and their failing case, the floorplan
check with its failing case, the early sign-off run and the equivalence proof
of its placed netlist. For release 2.1 it runs the patched copy's bench with
its checkers and the damaged copies that each must fail, sign-off's function
checks on it, its flow through placement with the gates, the floorplan check
and the equivalence proof of its placed netlist. For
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
grade's steps in the same job. Every release's list also runs the register
port reset bench on its own copy, and the derivative's its failing case. The
derivative's steps, release 2.1's bench,
the steps of releases 3.0 and 5.0 and of the low-power base run beside release
1.x's, since they build in folders of their own. It ends with a line
`N passed, N failed` over 68 steps. At 3c406f2 they gave 68 passed, 0 failed
in 18.3 minutes on a clean clone with an empty `HOME`; the later commits
change only documents and records.
`.ci/run` installs what it needs and runs it.

`make signoff` rebuilds from a clean checkout to GDS, runs the whole sign-off
of release 1.0 and then the project's own checks (per-stage slack and SLVT
share, floorplan and pins on the routed layout, scan shift in both
simulators, reset, each with a case that must fail), and then the same for
release 1.1: the ECO stage, its sign-off configuration and the same checks
with the clock check on its layout, and then for release 2.0: the
derivative's flow to GDS, its configuration and the same checks on its
layout (`make x2-signoff` alone), and then for release 2.1: its flow to
GDS, its configuration and the same checks on its layout (`make cd-signoff`
alone), and then for release 3.0: the grade's flow to GDS, its
configuration and the same checks on its layout, with the clock check holding
the mean pclk arrival to release 1.1's (`make 1g25-signoff` alone), and then
for release 4.0: the base's flow to GDS, its configuration and the same checks
on its layout, with the clock check holding the mean pclk arrival to release
2.1's and tabling the gated SRAM clocks (`make lp-signoff` alone), and then
for release 5.0: the base's flow to GDS, its configuration and the same checks
on its layout, with the floorplan check's failing case and the port reference
check with its own (`make 4k-signoff` alone). On 8 threads
the sign-off and own checks of releases 1.0, 1.1 and 2.0 took 61 minutes at
6d247d3 (beside record runs), and those of releases 2.1, 3.0, 4.0 and 5.0 76
minutes at 5523239; all seven took 150 minutes in one run in the release 5.0
run at 9973d20. Such times vary by machine. `make handoff` writes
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
release 2.1, `make cd-source` applies the patches, any target of the
Makefile runs on it as `make cd-TARGET` (`cd-synth`, `cd-final`,
`cd-routed-slack`, `cd-clock-check` and so on), and `make cd-bench`,
`make cd-bench-fails`, `make cd-function`, `make cd-signoff` and
`make cd-handoff` are its own. The metal-only ECO's targets are in
`eco/commit_done/metal_eco.mk`, which the build does not read.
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
splits a sign-off run's power by group. `make port-reset-bench` runs the
register port reset bench on release 1.0's RTL, `make eco-port-reset-bench`,
`make cd-port-reset-bench` and the prefixed forms (`x2-`, `1g25-`, `lp-`,
`4k-`) on the other releases' copies, and `make port-reset-bench-fails` on a
copy without the mend.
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
needs a reason from a report, a review or a failing test. The register port's
mend (a4f27cd) is one, with the failing test `tb/port_reset_tb.sv`.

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

The register port takes no request while a register clock reset is on its
way, so a transfer raised in the first cycle after a short `cfg_rst_n` pulse
is carried out once (interface, Resets). Our own bench for it
(`tb/port_reset_tb.sv`) fails on every configuration's RTL before the mend
and passes after it, each configuration runs it in CI on its own copy, and a
copy without the mend must fail it. Every release is laid out again with its first pins, the port buffers
fixed beside them, release 2.1 from its source, and release 4.0's global
routing holding back tracks over its west mean SRAM
(`runs/register_port_reset.rst`).

Open and known weaknesses:

- The register port reset bench runs on the RTL in CI through the team's
  simulator, not in sign-off's bench, which is the locked one, nor on the
  netlists. Its reset phases are a fixed sweep. It does not cover a
  `prst_n` pulse under two cycles, a request held across a pulse, or the
  instant at which the port stops taking requests. A double commit shows only
  when a frame's first beat falls between the two executions, which the
  frame sweep covers.
- Releases 1.0 and 1.1: sign-off's hold at FF is +4.6 ps, on `cfg_wdata[23]`
  into the register port's request latch, where the flow's repair reads
  +6.3 ps against its 6 ps margin for flat timing at the top. The flow's and
  sign-off's clock references differ there by about 1.7 ps, and this release
  has no check of that difference, as releases 4.0 and 5.0 have.
- The mean pclk arrival at the registers moved against the first layouts:
  +10.2 ps on releases 1.0 and 1.1 (184 ps at SS) and -14.8 ps on release
  2.1 (197.9 ps). Releases 3.0 and 4.0 are held within 10 ps of the first
  layouts' 173.7 and 212.7 ps. A top balanced to a first layout must take the
  new figure (integration notes).
- Release 4.0: the region where global routing holds back M5 and M6 tracks
  was set from one layout's congestion report and its detailed route; the
  first layout of release 4.0 had the same hot spot and closed without it.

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
  register 0.2 ps from sign-off's at SS and 0.5 ps at FF, within the 6 ps
  bound that holds it; release 3.0 keeps its own 0.5 ps bound.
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
- `rtl` proves all but 94 of 26,202 compare points on release 1.0 (PQ
  encode outputs), which rest on 20,000 random cycles; on the derivative all
  but 636 of 30,405 (the PQ decode and the mean SRAMs' write data among
  them), which rest on the same, and on release 2.1 all but 148 of 30,411. The separate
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
  layers; release 2.0 carries 155, which release 2.1 now leaves unused.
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
