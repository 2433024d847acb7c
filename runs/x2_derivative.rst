Two-lane derivative: first synthesis to closure
===============================================

The derivative ``sokcho_dm_x2`` (plan, Release 2.0) was built from its own
source copy in ``build/x2``. This record follows it from the first synthesis
to the layout that sign-off judged. Each figure names the step that printed
it; the flow's own timing uses SS and FF with two corners in one session.

First synthesis and outline
---------------------------

Synthesis of the patched copy::

    Note: [FLOW-040] 56638 cells, 9952 of them registers, area 11940.6; the clock of 889 ps is met with 7 ps to spare, by an estimate of the layout

The trial at two lanes before RTL freeze (db247e8) had 56,794 cells and
9,943 registers; the nine more registers are release 1.1's interrupt
enable. The floorplan derived the outline from this netlist::

    standard cells           8538.3 um2 (9952 flops counted as scan flops, +725.5 um2)
    SRAMs                    4213.4 um2
    core at 53%            24059.9 um2
    derived               404 rows, 4040 sites
    core, fixed             218.160 x 109.080 um (404 rows, 4040 sites), 23796.9 um2
    die                     220.320 x 111.240 um

That outline was fixed in the same commit as the derivative's sign-off
configuration, whose die-area goal holds it (24,508 to 24,509 um2).

Floorplan and first placement
-----------------------------

The SRAMs and edges are release 1.0's, rescaled to the outline, with the
pixel pins of each edge cut by lane. The lanes' stage clusters were judged
from the placement with ``make x2-lane-pictures``, which colours one lane's
cells by stage (a cell counts for a lane when only that lane's registers
read it). Each try below changed the floorplan script and reran placement;
all were judged at placement or global route.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Floorplan
     - What the placement showed
     - Next
   * - Pins by lane, no regions
     - Placed +72.8 ps. Stages 1 to 9 of each lane clustered on its own
       side, but the curve banks sat in the south half with lane 0, and
       lane 1's curve read (5,400 cells of stage 10) spread among them
       over x 108 to 198 um, y 8 to 55 um, across lane 0.
     - Keep the banks in the middle.
   * - Region for the curve banks, y 37 to 56 um
     - Lane 1's reads ringed the band, but the chroma half of its stages
       11 and 12 was placed at the south edge beside the saturation gains,
       which sat at the register port.
     - Put the active gains into the band.
   * - Band with the gains
     - The same, and placing the band lower (y 29 to 48 um) let the two
       lanes' stages 11 to 14 change sides east of the band: lane 0's at
       y 60 to 76 um and lane 1's at y 4 to 28 um, crossing.
     - Hold each lane's later stages on its side.
   * - Regions for each lane's stages 10 to 15, east of x = 149 um, and
       boxes for the stage 10 reads at the band's west end
     - The lanes stayed apart, but global routing failed (GRT-0116): 23% of
       the die over capacity, and 4,672 nets crossing x = 148.8 um against
       3,075 tracks, since every curve bit east of the cut ran west to the
       reads.
     - Put each lane's reads along the band.
   * - Band plus a 14 um strip on each side, lane 0's to the south, lane 1's
       to the north and up the east column
     - Lanes apart from their pins to their pins; global route overflow
       2,933 (from 79,463), 1,336 gcells over capacity, none by more than
       8 tracks.
     - Kept.

Two findings came with the regions. The placer keeps every cell that is not
a region's member out of it, whatever the region's type: a try with two
empty lane regions pushed the whole design west of x = 99 um. And clock and
repair buffers are never members: with the regions still in place at the
clock tree stage, the 3,107 bank flops got their leaf buffers from outside
the band, the tree's latency ran from 203 to 320 ps, and the routed clock
check failed (SS insertion 351.7 ps against 350, skew 144.6 ps against 80).
The placement stage now removes the regions before repair, and the tree came
out at 205 to 216 ps (CTS-0901), 28.2 ps of skew in the routed check.

The lane pictures of the kept placement (stages 1 to 9 west, 10 to 15 along
the band, lane 0 south and lane 1 north):

.. image:: x2_lane0.png

.. image:: x2_lane1.png

The routed layout:

.. image:: x2_layout.png

The router's overflow before repair, at the band's west edge, along its
south side and at the mean SRAMs' west edge:

.. image:: x2_congestion.png

Per lane, from ``make x2-lane-pictures`` (80% of each stage's cells)::

    lane 0  s01 x   3 to  22, y   3 to  21     lane 1  s01 x  29 to  39, y  63 to  93
            s09 x  54 to  69, y  14 to  33             s09 x  72 to  84, y  67 to  84
            s11 x 114 to 173, y  17 to  25             s11 x 123 to 203, y  50 to  61
            s15 x 212 to 218, y  16 to  22             s15 x 211 to 219, y  97 to 107

Closure
-------

Filler. The first routed run stopped at filler (DPL-0050, no filler for the
SLVT implant), since repair had used SLVT, which release 1.0 never did.
Filler now takes SLVT filler when an SLVT cell is present, so release 1.0's
filler is unchanged.

Setup. With the strips, global route read -23.3 ps after repair and the
routed, extracted layout +22.3 ps at SS, with no DRC. With the regions gone
before repair and the spares in, the flow read +31.0 ps, and +35.6 ps on the
kept layout, whose row gap and port margins came after.

Hold at the ports. The first sign-off run of the derivative failed hold on
input ports only, where the flow had read +8.3 ps at FF::

    fail hold/func/SS: -0.002018 ns (at least 0), scan_in[14] to u_registers.curve_readback_q[269]$_SDFFE_PP0P_/SI; 1 of 30239 endpoints miss
    fail hold/func/FF: -0.005138 ns (at least 0), s_axis_tdata[53] to pixel_s00_q[53]$_DFF_P_/D; 24 of 30239 endpoints miss

Sign-off times each corner alone, and the port budgets count from the mean
clock arrival, which a two-corner session of the flow reads otherwise. The
derivative's flow therefore repairs hold on the pixel and scan input ports
15 ps beyond the budget (``x2/port_hold_margin.tcl``, named only by the
derivative's settings), which cost no setup.

The same run also failed ``bench/runs: 15 runs (at most 12)``: the bench's
four two-lane runs became one run, ``two_lanes``, with every check kept.

The kept layout step by step, from the release run's logs (SS setup, FF
hold, the flow's two-corner sessions, clocks ideal before the tree)::

    6_place         worst slack max 51.20
    8_global_route  SS setup worst slack    -9.2 ps (before repair), FF hold -15.5 ps
    8_global_route  SS setup worst slack    29.1 ps (after repair),  FF hold   7.9 ps
    10_eco          SS setup worst slack    35.6 ps, SS hold 23.2 ps, FF hold 8.0 ps

Placed timing at SS with scan flops, clock gates, OCV and uncertainty was
+51.2 ps, inside the 5% of the period (44 ps) that detailed routing may
start from.

Sign-off
--------

The kept layout (routed DEF sha256 ``47ae0c6d2133...``) gave SIGNOFF PASS in
the run with ``--record`` that commit eb40fd2 recorded::

    PASS  slack        36 of 36 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 1606 s
            note: survivor 17 (all): .../rtl/clock_gate.v:9: u_curve.u_cg_bank0.scan_en stuck at 1 at pin SE of u_curve.u_cg_bank0.u_icg
    PASS  ir           2 of 2 items passed, 1544 s
    SIGNOFF PASS sokcho_dm_x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spares touched no check: ``equiv`` proved 9,952 of 9,952 registers,
``structure`` found no unlisted constant output, and ``lvs`` traced them as
any cell. No allowance names them. The project's own checks passed on the
same layout (``make x2-signoff``): clock check, per-stage slack and SLVT share
with the failing cases, floorplan and pins, scan shift in both simulators
(17 chains, 616 or 617 flops and 91) and reset, each with its failing case.
The routed netlist, spares included, is equivalent to the derivative's
patched RTL (``make x2-routed-equivalence``, EQUIVALENT in 39 s, scan held
off). ``make x2-exception-table`` counts 30,223 covered endpoints, the figure that
sign-off prints, and no pixel-path endpoint under an exception other than
the scan input bound.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 (299b3b9)
     - Derivative (eb40fd2)
   * - Setup at SS
     - +46.3 ps
     - +43.1 ps
   * - Hold at SS, TT, FF
     - +26.2, +14.3, +9.7 ps
     - +22.7, +11.5, +8.0 ps
   * - Placed cells
     - 44,029
     - 61,596, of them 155 spares
   * - Utilization (sign-off)
     - 54.9%
     - 56.3%
   * - Power (TT, workload)
     - 36.9 mW
     - 46.7 mW
   * - IR drop, worst rail
     - 1.48%
     - 1.42% (VSS, 189 feed points)
   * - pclk insertion and skew, SS
     - 201.3 and 22.6 ps
     - 245.9 and 28.2 ps
   * - pclk insertion and skew, FF
     - 122.8 and 17.5 ps
     - 150.6 and 24.1 ps
   * - Per-stage spread
     - 83.7 ps (stage 5)
     - 98.2 ps (stage 5, lane 0)
   * - SLVT share
     - 0%
     - 0.0% (1 cell)
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.7% and 98.8%
     - 99.7% and 98.8%
   * - Latency, throughput
     - 15 cycles, 1.125 Gpixel/s
     - 15 cycles, 2.2497 Gpixel/s

The one mutant that survives is release 1.x's (curve bank 0's clock gate test
enable stuck at 1), which the bench's gate checker catches in the RTL outside
sign-off.

Failed or not checked
---------------------

* The regions are the placer's, so the lanes' clusters were judged by the
  pictures and tables above, not by a check. The floorplan check holds only
  the pins of each lane apart.
* The 15 ps port margin is a flow setting found from one sign-off run; it
  was not derived from the two sessions' clock arrivals.
* Each lane's row of the stage table also takes the stage's shared
  registers (the sidebands, and the local detail in stages 8 and 9), so the
  rows of stages 8 and 9 are the same for both lanes.
* Sign-off's ``rtl`` check leaves 645 of 30,405 compare points (the mean
  SRAMs' write data among them) to 20,000 random cycles; release 1.x leaves
  93. The equivalence proof of the routed netlist is whole.
* Sign-off's gate-level runs and mutants use the twelve runs; the bench's
  bound checkers and damaged copies run outside sign-off (``make x2-bench``,
  ``make x2-bench-fails``).
