Release 5.0: the 4K block with half-depth line memories
=======================================================

Release 5.0 is release 1.1's block with six ``fakeram7_128x64`` for
3840-pixel lines, built from source in ``build/4k`` (``make 4k-*``). The
figures below are from the runs named beside them. The comparison with
release 1.1 at the end is from the release run (``runs/release_5.0.rst``).

Trial synthesis and the outline
-------------------------------

Synthesis of the patched RTL (``make 4k-synth``, from the base's SDC):

.. code-block:: text

   Note: [FLOW-040] 40992 cells, 8565 of them registers, area 7907.0; the clock of 889 ps is met with 14 ps to spare

The floorplan's derivation by release 1.0's rule (``make 4k-trial``, which
prints it from the floorplan log):

.. code-block:: text

   Outline derivation
     standard cells           6467.4 um2 (8565 flops counted as scan flops, +624.4 um2)
     SRAMs                    2166.9 um2
     core at 53%            16291.2 um2
     derived               332 rows, 3320 sites
     core, fixed             179.280 x 89.640 um (332 rows, 3320 sites), 16070.7 um2
     die                     181.440 x 91.800 um

(6,467.4 + 2,166.9) / 0.53 = 16,291.2 um2. At 2:1 that is 90.25 rows'
worth of height, 334.3 rows; the nearest count of 4 modulo 8 whose area
lies closest is 332 rows (89.64 um) of 3,320 sites (179.28 um). The plan
expected about 6,450 um2 of cells and 180 x 90 um. The outline was fixed
in ``4k/floorplan.tcl`` at this first floorplan, and the floorplan check
reads 53.7% at the floorplan.

Congestion around the macros and the channel width
---------------------------------------------------

The first global route, with 10 um channels (the plan's start), reported:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 602 tracks on 566 gcell edges, 354 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   M4              376540        107021           28.42%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (3.4, 31.9) (5.7, 34.2) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.

The router's routability check on the tree's layout put the tightest area
at (4.6, 30.8) to (6.8, 33.1) um, at 91%, beside the west pins, with 0% of
the die over 100%. ``make 4k-congestion-picture`` draws the open router's
congestion map of the same layout (``runs/4k_congestion.png``, scaled down
with ImageMagick): the three channels stay green and yellow, about 40 to
70% of their tracks, and the red is over the macros, which block M1 to M4.
No gcell around the macros is over capacity, so the channels stay at 10 um.

The first detailed route left one M4 spacing fault at the seam of the two
block sums macros, then abutted:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_08822_ inst:u_detail.u_sum_ram.u_high.u_macro
   	bbox = (17.7760, 69.1200) - (17.8000, 69.1680) on Layer M4

The top pin of ``u_high`` and the bottom pin of ``u_low`` share the M4
tracks at the seam. The macros now stand 0.96 um (20 M4 tracks) apart, and
the next route had no violation.

Trial before routing
--------------------

Placed at SS with scan flops, clock gates, OCV and uncertainty in, ideal
clocks (``make 4k-trial``), the worst setup slack is +56.1 ps at stage 12,
within 5% of the period, and every stage but stage 0 (held by the input
budget) lies within 90 ps of it. The SRAM paths and the scan enable bound:

.. code-block:: text

   u_detail.u_mean_ram_0.u_macro       read     589.9  u_detail.u_mean_ring.captured_data_q[33]$_DFF_P_/D
   u_detail.u_mean_ram_3.u_macro       write     88.5  u_detail.u_block_sums.mean_line_s09_q$_DFF_P_/QN
   u_detail.u_sum_ram.u_high.u_macro   read     590.6  u_detail.u_block_sums.sum_capture_q[63]$_DFF_P_/D
   u_detail.u_sum_ram.u_high.u_macro   write    604.5  u_detail.u_block_sums.ram_ce_q$_SDFF_PP0_/QN
   scan_en bound at SS: worst slack 292.0 ps at g_lane[0].u_lane.u_rgb_to_lms.lms_m_s04_q[6]$_DFF_P_/SE

The clock gating checks pass at both corners. The six SRAM gates keep 558
to 634 ps of setup and 132 to 196 ps of hold at SS, and the tightest gate
is the register port's, whose enable comes from ``cfg_req``:

.. code-block:: text

   Clock gating checks at SS (placed, ideal clocks), ps
   u_registers.u_cg_shadow.u_icg                    324.9     140.9  u_port.access_addr_q[7]$_DFFE_PP_/QN
   u_detail.u_sum_ram.u_low.u_cg.u_icg              558.4     196.4  u_detail.u_block_sums.ram_ce_q$_SDFF_PP0_/QN
   13 clock gates, worst setup 324.9 ps, worst hold 61.6 ps
   Clock gating checks at FF (placed, ideal clocks), ps
   13 clock gates, worst setup 567.4 ps, worst hold 27.1 ps

The early power estimate at global route (``make 4k-early-power``, TT,
placement parasitics, the workload's activity on the layout's netlist) is
24.52 mW: the six SRAM views 1.31 mW, each clock pin toggling in exactly its
``ce_in`` share (1.03 to 5.10%), the fixed 12.0 mW, and 11.21 mW of
standard cells. Sign-off later gave 24.33 mW on the routed layout.

Clock tree
----------

The tree is release 1.0's, with the SRAM gates' clock pins joined to the
tree after it is built, as release 4.0 does. With the gates in the
channels, 3.4 um from their macros' clock pins, each gated net is a short
stub:

.. code-block:: text

   ok   SS insertion 217.0 ps (limit 350), at u_detail.u_mean_ram_1.u_macro/clk
   ok   SS skew 26.7 ps (limit 80), earliest 190.2 ps at u_registers.curve_word_q[23]$_DFF_P_/CLK
        SS mean register arrival 183.0 ps
   ok   FF insertion 130.9 ps (limit 350), at u_detail.u_mean_ram_1.u_macro/clk
   ok   FF skew 19.5 ps (limit 80), earliest 111.3 ps at u_registers.curve_word_q[23]$_DFF_P_/CLK
        FF mean register arrival 108.2 ps
   Gated SRAM clocks at SS (ps)
   u_detail.u_mean_ram_1.u_macro     u_detail.u_mean_ram_1.u_cg.u_icg     175.9     217.0      33.3
   u_detail.u_sum_ram.u_high.u_macro  u_detail.u_sum_ram.u_high.u_cg.u_icg     168.5     208.0      32.8

The macro clock pins' edges are 33 ps, against release 4.0's 64 to 66 ps
at the end of a 42 um channel.

Closure
-------

The layout routed with no violation, and sign-off passed at the first
routed layout with the base's own SDCs. The worst paths on the routed
layout (``make 4k-worst-paths``, the flow's extraction):

.. code-block:: text

   SS func setup
    30.3      -      8      27  u_detail.u_position.phase_q[3]$_DFFE_PP_/QN -> u_detail.u_blur_window.right_s08_q[20]$_DFF_P_/D
   FF func hold
     8.8   port      -       4  cfg_addr[7] -> u_port.request_addr_q[7]$_DFF_P_/D
    11.1   port      -       2  scan_in[10] -> u_curve.bank0_q[893]$_DFFE_PP_/SI

The worst setup path is release 1.1's: the frame position's phase into the
blur window's tap select at stage 8. Sign-off reads it at +44.7 ps.

Port hold reference
-------------------

``make 4k-port-hold-reference`` on the routed layout:

.. code-block:: text

   Corner  Group          Clock    Ports      Mean  Sign-off      Flow  Difference
   SS      s_axis_*       pclk        39     183.0     183.0     183.0        +0.0
   SS      cfg_*          cfg_clk     46      84.6      84.6      84.2        -0.4
   FF      s_axis_*       pclk        39     108.2     108.2     108.2        -0.0
   FF      cfg_*          cfg_clk     46      49.3      49.6      49.8        +0.2
   port reference check: passed

Release 4.0's record gave the cause of its 0.9 ps (SS) and 0.8 ps (FF) as
the flow's session picking one reference register for both corners, where
sign-off picks one at each. On the 4K base the flow's ``pclk`` register is
the one that sign-off takes at both corners, and the ``cfg_clk`` register
lies within 0.4 ps, so one register served both corners here, and no flow
change was tried beyond this reading. The bound is now the routed repair's
6 ps hold margin (plan, Release 5.0), and ``make
4k-port-hold-reference-fails`` shows the check failing with no difference
allowed.

Bench, damaged copies and mutants
---------------------------------

``make 4k-bench``: all 12 runs pass with the bench's own checkers and the
SRAM clock checker, and every macro reports ``0 failed``. In the
``full_width`` run (185,269 cycles):

.. code-block:: text

   sram clock sokcho_dm_tb.dut.u_detail.u_sum_ram.u_low.u_macro.sram_clock_check: 185245 cycles judged, 10080 enabled, 10080 macro clock edges, 0 failed
   sram clock sokcho_dm_tb.dut.u_detail.u_mean_ram_3.u_macro.sram_clock_check: 185245 cycles judged, 2040 enabled, 2040 macro clock edges, 0 failed

``make 4k-bench-fails``: each damaged copy fails with the bench's message:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Damage
     - Run
     - First message
   * - width limit left at 240 words
     - geometry
     - ``read of 010 returned 00010079, expected 00010078``
   * - limit on the width's low 7 bits
     - geometry
     - ``read of 010 returned 00010004, expected 00010078``
   * - ``LINE_WORDS`` reads zero
     - geometry
     - ``read of 005 returned 00000000, expected 00000078``
   * - sum halves swapped on the read side
     - full_width
     - ``beat 30720: got 12249048e, expected 1404ae4ac``
   * - SRAM address bit 6 tied low
     - full_width
     - ``beat 30720: got 000001000, expected 1404ae4ac``
   * - SRAM gate's enable a cycle late
     - full_width
     - ``sram clock ...u_sum_ram.u_low.u_macro...: macro clock did not rise in a pclk cycle whose ce_in was 1``
   * - SRAM gate's test enable at 1
     - full_width
     - ``sram clock ...u_sum_ram.u_low.u_macro...: macro clock rose in a pclk cycle whose ce_in was 0``
   * - curve bank 0's test enable at 1
     - workload
     - ``clock gate ...u_curve.u_cg_bank0.gate_check passed an edge with its enable low``

Sign-off's mutants catch 29 of 30 and 20 of 20 control mutants. The
survivor is curve bank 0's test enable stuck at 1, as on release 1.1. It
changes no port, so the locked bench cannot see it. The bench's own clock
gate checker kills it (the last row above); sign-off's bench cannot carry
that checker, since it binds into the RTL.

The ``full_width`` run is the longest of the twelve, 185,269 cycles against
the workload's 98,798, and it runs in every gate-level and mutant run too.
The whole sign-off run of the base, with these, took about 14 minutes on 8
threads, so the case was kept at its one frame of six block rows with a
short blanking.

Release 1.1 beside release 5.0
------------------------------

Both columns come from the release 5.0 run at 9973d20 (``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone): sign-off's figures of
``sokcho_dm_eco1`` and ``sokcho_dm_4k``, the power by group from
``scripts/power_groups.py`` on each run's report, and the clock and stage
figures from each layout's own checks in the same run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 5.0
   * - Die
     - 203.04 x 102.60 um, 20,832 um2
     - 181.44 x 91.80 um, 16,656 um2
   * - Core
     - 20,176 um2
     - 16,071 um2 (-20%)
   * - SRAM area
     - 4,213 um2 (1 x 256x128, 4 x 256x64)
     - 2,167 um2 (6 x 128x64)
   * - Standard cell area
     - 6,802 um2
     - 6,813 um2
   * - Utilization (routed)
     - 54.9%
     - 56.2%
   * - Placed cells
     - 44,029
     - 44,351
   * - Setup at SS, TT, FF
     - +46.3, +270.5, +307.4 ps
     - +44.7, +262.6, +301.6 ps
   * - Hold at SS, TT, FF
     - +26.2, +14.3, +9.7 ps
     - +8.0, +12.8, +8.5 ps
   * - Per-stage spread (stage 0 aside)
     - 83.7 ps (stage 5)
     - 91.4 ps (stage 14)
   * - Insertion, skew at SS
     - 201.3 ps, 22.6 ps
     - 217.0 ps, 26.7 ps
   * - Mean register arrival, SS and FF
     - 173.7 ps, 102.3 ps
     - 183.0 ps, 108.2 ps
   * - Power
     - 36.92 mW
     - 24.33 mW
   * - SRAM views
     - 15.79 mW (3.16 each, clock pin at the full rate)
     - 1.31 mW (0.16 to 0.29 each, gated)
   * - SRAM fixed figures
     - 10.00 mW (5 x 2)
     - 12.00 mW (6 x 2)
   * - Registers
     - 5.09 mW (8,572 cells)
     - 4.97 mW (8,581 cells)
   * - Clock tree buffers
     - 1.88 mW (275 BUFx12f)
     - 1.90 mW (281 BUFx12f)
   * - Combinational logic
     - 4.17 mW
     - 4.15 mW
   * - Static IR drop
     - 1.48% (10.3 mV, VDD)
     - 1.17% (8.2 mV, VSS)

The SRAMs' saving is the macro view's, which charges energy on every clock
edge and none without; on silicon it follows the vendor's energy for a cycle
without ``ce_in``. The later hold at SS comes from the ports: release 5.0's
worst is ``scan_in[10]`` into a curve bank's scan input (+8.0 ps), inside the
repair's margin.
