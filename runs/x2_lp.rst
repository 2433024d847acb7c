Release 4.0: the 8K block at reduced power
==========================================

Release 4.0 is release 2.1's block with its SRAM clocks and nine register
groups gated, built from source in ``build/x2_lp`` (``make lp-*``). The
sign-off figures below are from the release 4.0 run (``runs/release_4.0.rst``),
release 2.1's from the release 3.0 run at 36a85cf, and the project's own
figures from the targets named beside them on the same layout.

Where release 2.1's power went
------------------------------

Release 2.1's 46.7 mW by group, from its sign-off power report by instance
(``make power-groups``, ``runs/power_groups_2.1.txt``):

.. code-block:: text

   SRAM (mW)                          cell                 view  clk pin  ce_in high  clk / pclk
   u_detail.u_mean_ram_0.u_macro      fakeram_256x64      3.166    3.026       4.78%     100.00%
   u_detail.u_sum_ram.u_macro         fakeram_256x128     3.164    3.026       9.56%     100.00%
   SRAM views                                            15.820
   SRAM fixed figures                 5 x 2 mW           10.000
   all registers                       9968    8.472
   Clock gates (ICG)                        7    0.003
   Clock tree buffers                     413    3.160  (413 BUFx12f)
   all combinational                  51208    9.241
   Total                                        46.695   (report.json: 46.695)

Each macro's view charges 1.345 pJ on every clock edge, so 3.03 of its
3.16 mW is the clock pin at the full pclk rate, while ``ce_in`` is high in
1.93 to 9.56% of the cycles. ``make lp-load-shares`` counts, over release
2.1's workload run at RTL, the cycles in which each candidate group loads:

.. code-block:: text

   load share block sums, running sum         flops   15  loads    46080  cycles    52718  share  87.41%
   load share block sums, done 0              flops   15  loads     2880  cycles    52718  share   5.46%
   load share block sums, read word           flops   72  loads     2520  cycles    52718  share   4.78%
   load share block sums, read capture        flops   72  loads    52718  cycles    52718  share 100.00%
   load share mean ring, read capture         flops  256  loads    52718  cycles    52718  share 100.00%
   load share blur window, first word ahead   flops   72  loads     2320  cycles    52718  share   4.40%
   load share blur window, second word ahead  flops   72  loads       80  cycles    52718  share   0.15%
   load share blur window, columns            flops  198  loads     2880  cycles    52718  share   5.46%
   load share upsampler, blurred intensity    flops   24  loads    52718  cycles    52718  share 100.00%
   load share statistics, minimum             flops   12  loads        8  cycles    52718  share   0.02%
   load share statistics, maximum             flops   12  loads      213  cycles    52718  share   0.40%
   load share statistics, sum                 flops   37  loads    46080  cycles    52718  share  87.41%

Gates added and groups left out
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Gate
     - Flops
     - Load share
     - Enable
   * - ``u_detail.u_sum_ram.u_cg``
     - SRAM
     - 9.56%
     - the block sums' registered chip enable
   * - ``u_detail.u_mean_ram_0.u_cg`` to ``_3``
     - SRAM
     - 4.78, 3.87, 2.85, 1.93%
     - each mean row's registered chip enable
   * - ``u_detail.u_block_sums.u_cg_done_0`` to ``_2``
     - 15 each
     - 5.46%
     - the block's last beat
   * - ``u_detail.u_block_sums.u_cg_read``
     - 72
     - 4.78%
     - ``read_captured_q``
   * - ``u_detail.u_blur_window.u_cg_ahead``, ``u_cg_second``
     - 72, 72
     - 4.40, 0.15%
     - ``load_first``, ``load_second``
   * - ``u_detail.u_blur_window.u_cg_columns``
     - 198
     - 5.46%
     - line or word step
   * - ``u_stats.u_cg_min``, ``u_cg_max``
     - 12, 12
     - 0.02, 0.40%
     - frame start or a new extreme

Left out: the running block sum and the statistics sum (87.41%, every beat
of a frame), and the registers without a load enable in release 2.1, which
take their input in every cycle (block sums read capture and SRAM port, the
mean ring's 256 capture flops, the blur window's sums, the upsampler).
Before the change the nine gated groups drew 0.667 mW of the 1.574 mW of
all sixteen candidates (``make lp-load-costs``).

Proof and lock-step results
---------------------------

* ``make lp-equivalence-release-2.1``: the synthesized netlist against
  release 2.1's RTL, with clock gates read as enables and the SRAM clock
  pins left out: ``Verdict: EQUIVALENT (exit 0) ... clock_gates: as_enables
  ... boxes, compared at their pins alone: 5`` in 108 s.
* ``make lp-bench``: all 12 runs pass with the lock-step comparison; the
  workload compares the outputs at 124,080 clock edges (52,693 pclk and
  9,368 ``cfg_clk`` cycles), and all 16 gates see an edge in exactly the
  cycles in which release 2.1 loads their registers.
* ``make lp-bench-fails``: eight damaged copies fail on their checkers, and
  five of them pass the locked bench alone (``runs/x2_lp_checks.rst``).
* Sign-off's mutants: 29 of 30 and 20 of 20, as release 2.1. The survivor
  is curve bank 0's test enable stuck at 1, which the lock-step gate check
  fails.

Trial before routing
--------------------

Placed at SS with scan flops, clock gates, OCV and uncertainty in (ideal
clocks, ``make lp-trial`` at 8295162), the worst setup slack is +67.2 ps at
stage 1 of lane 0, within 5% of the period (+66.8 ps at stage 8 on the first
placement at d2681d2, before the SRAM gates became ICGx8DC). The clock gating checks all pass, the tightest
being the statistics' gates, whose enables compare the beat's extremes:

.. code-block:: text

   Clock gating checks at SS (placed, ideal clocks), ps
   Gate                                             Setup      Hold  Latest enable from
   u_stats.u_cg_max.u_icg                           119.1     114.7  g_lane[1].u_lane.u_lms_to_ictcp.intensity_s09_q[7]$_DFF_P_/QN
   u_stats.u_cg_min.u_icg                           130.8     113.8  g_lane[1].u_lane.u_lms_to_ictcp.intensity_s09_q[7]$_DFF_P_/QN
   21 clock gates, worst setup 119.1 ps, worst hold 72.7 ps

The SRAM reads keep 556 to 590 ps, the mean row writes 79 to 99 ps, and the
``scan_en`` bound 226 ps. The early power estimate (``make lp-early-power``,
``runs/x2_lp_early_power.rst``) gave 31.24 mW at global route, with each
SRAM clock toggling in exactly its ``ce_in`` share. It was made on the layout
of fa7a740, before the clock tree changes below, and sign-off later gave
31.20 mW on the routed layout.

Clock tree
----------

Three layouts led to the tree that was kept.

1. With the SRAM gates as ordinary tree sinks, the SS mean register arrival
   was 227.3 ps, 14.6 ps over release 2.1's 212.7 ps. The arrival rose by
   about 16 ps at every unit alike. The five gates stand at the north edge,
   and as sinks they drew the tree's root buffer from y 35.9 um to y
   57.2 um, so the pclk port drove 21 um more wire into the root and every
   branch started later.
2. The flow now takes the SRAM gates' clock pins off the net while the tree
   is built, as it did with the macros' own pins, and joins each to the
   input of its nearest leaf buffer. The mean came to 208.7 ps, but the
   mean row macros were clocked at 404.8 ps: the wrapper's ICGx1 drove the
   25 fF clock pin through the channel with a 411 ps edge.
3. The floorplan makes each SRAM gate an ICGx8DC. The clock check then
   passes:

.. code-block:: text

   ok   SS insertion 272.0 ps (limit 350), at u_detail.u_mean_ram_1.u_macro/clk
   ok   SS skew 54.5 ps (limit 80), earliest 217.5 ps at g_lane[1].u_lane.u_rgb_to_lms.m_sum_s03_q[13]$_DFF_P_/CLK
   ok   SS mean register arrival 215.7 ps, reference 212.7 ps, +3.0 ps (window 10)
   ok   FF insertion 164.0 ps (limit 350), at u_detail.u_mean_ram_1.u_macro/clk
   ok   FF skew 34.9 ps (limit 80), earliest 129.1 ps at u_fit.mult_x_q[8]$_DFFE_PP_/CLK
        FF mean register arrival 126.6 ps, reference 124.6 ps, +2.0 ps
   Gated SRAM clocks at SS (ps)
   SRAM                              Gate                            Gate CLK   Arrival      Slew
   u_detail.u_mean_ram_0.u_macro     u_detail.u_mean_ram_0.u_cg.u_icg     216.6     271.9      65.9
   u_detail.u_mean_ram_1.u_macro     u_detail.u_mean_ram_1.u_cg.u_icg     216.5     272.0      66.3
   u_detail.u_mean_ram_2.u_macro     u_detail.u_mean_ram_2.u_cg.u_icg     209.2     261.9      63.4
   u_detail.u_mean_ram_3.u_macro     u_detail.u_mean_ram_3.u_cg.u_icg     209.0     262.2      64.5
   u_detail.u_sum_ram.u_macro        u_detail.u_sum_ram.u_cg.u_icg      195.4     236.5      36.6

The mean row macros are the block's latest sinks, 55 ps behind their gates,
which is the gate and the 42 um of channel. Their read paths keep over
550 ps, and hold repair covers their inputs.

Closure
-------

The layout routed with no violation. Worst setup paths at SS and hold paths
at FF on the routed layout (``make lp-worst-paths``, the flow's extraction):

.. code-block:: text

   Slack   From     To   Cells  Startpoint -> endpoint
    44.0      9     10      22  u_detail.use_s09_q$_SDFF_PP0_/QN -> g_lane[0].u_lane.u_tone_map.base_s10_q[2]$_DFF_P_/D
    48.4      1      2      22  g_lane[0].u_lane.u_decode_g.single_s01_q[0]$_DFF_P_/QN -> g_lane[0].u_lane.u_decode_g.linear_s02_q[21]$_DFF_P_/D
    48.6      7      8      21  g_lane[1].u_lane.u_encode_l.code_s07_q[7]$_DFF_P_/QN -> g_lane[1].u_lane.u_lms_to_ictcp.t_sum_s08_q[16]$_DFF_P_/D

   Slack   From     To   Cells  Startpoint -> endpoint
     8.4   port      -       3  cfg_wdata[0] -> u_port.request_wdata_q[0]$_DFF_P_/D
     8.8   port      -       3  cfg_wdata[10] -> u_port.request_wdata_q[10]$_DFF_P_/D
     8.9      -      -       8  u_registers.curve_readback_q[938]$_SDFFE_PP0P_/QN -> u_registers.curve_readback_q[1287]$_SDFFE_PP0P_/SI

The routed repair takes the port hold margin from the derived reference, as
release 3.0 does. ``make lp-port-hold-reference`` finds the flow's
reference register 0.9 ps from sign-off's at SS and 0.8 ps at FF, over
release 3.0's 0.5 ps bound: the flow's session holds both corners and picks
one register for both. The margin covers the difference, and sign-off's
hold from the input ports is +24.2 ps (``s_axis_*``) and +7.9 ps
(``cfg_*``) at FF.

Power by group, release 2.1 and release 4.0
-------------------------------------------

Both from the sign-off power report by instance on the same workload
(``make power-groups``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1
     - Release 4.0
   * - SRAM views (clock pins)
     - 15.82 (15.13)
     - 1.37 (0.70)
   * - SRAM fixed figures
     - 10.00
     - 10.00
   * - Registers: lanes, local detail, rest
     - 5.98, 1.66, 0.83
     - 6.00, 1.03, 0.81
   * - Clock gates
     - 0.003 (7)
     - 0.018 (21)
   * - Clock tree buffers
     - 3.16 (413)
     - 2.86 (362)
   * - Combinational logic
     - 9.24
     - 9.12
   * - Total
     - 46.70
     - 31.20

The SRAMs' saving is the macro view's: the view charges energy on every
clock edge and nothing without one. On silicon the saving follows the
vendor's energy for a cycle without ``ce_in``.

Release 4.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 4.0
   * - Setup, SS / TT / FF (ps)
     - +43.1 / +224.7 / +272.0
     - +52.5 / +218.4 / +267.9
   * - Hold, SS / TT / FF (ps)
     - +22.7 / +11.5 / +8.0
     - +20.9 / +10.6 / +7.9
   * - Per-stage routed spread (ps)
     - 98.2 (stage 5, lane 0)
     - 75.0 (stage 5, lane 1)
   * - SLVT share
     - 1 cell
     - 0% in every stage (``make lp-picture``)
   * - pclk insertion and skew, SS
     - 245.9 and 28.2 ps
     - 272.0 and 54.5 ps
   * - pclk insertion and skew, FF
     - 150.6 and 24.1 ps
     - 164.0 and 34.9 ps
   * - Mean pclk arrival at the registers, SS / FF
     - 212.7 / 124.6 ps
     - 215.7 / 126.6 ps
   * - Placed cells, of them spares
     - 61,596, 155
     - 62,514, 155
   * - Cell area, utilization
     - 9,110 um2, 56.3%
     - 9,108 um2, 56.3%
   * - Power, IR drop
     - 46.70 mW, 1.42% (9.9 mV)
     - 31.20 mW, 0.81% (5.6 mV)
   * - Scan chains on pclk, cfg_clk
     - 616 or 617, 91
     - 616 or 617, 91
   * - Coverage, mutants
     - 99.75% and 98.82%; 29 of 30, 20 of 20
     - 99.75% and 98.77%; 29 of 30, 20 of 20

Release 2.1's clock and stage figures are those of release 2.0's layout,
which its metal-only change kept (clock check and stage table in the release
3.0 run). The branch share is 0.05 points lower although the same five
branches stay uncovered: the gated groups lost their load-enable branches,
so the count fell from 422 to 405.

The layout with each stage's cells, the SLVT cells (none) and the new clock
gates marked is ``runs/x2_lp_layout.png``.

Not checked
-----------

The clock check and the stage table time SS and FF only; TT is timed by
sign-off alone. The lock-step run and the damaged copies run in our own
simulator on the RTL, not on the netlists, and no cycle in shift mode is
judged, since the bench holds ``scan_en`` low. The timing models were
compared with the block timed flat, not inside a top.
