Release 3.0: the 1.25 GHz grade
===============================

Release 3.0 is release 1.1's block with pclk at 800 ps, built from source in
``build/1g25`` (plan, Release 3.0). This record covers the trial before
routing, the closure and the whole sign-off of the grade's configuration at
8980903, which gave SIGNOFF PASS (29 checks) with the routed DEF
``decd2b9d49ff...``.

Trial before routing
--------------------

Synthesis from the 800 ps constraints (``make 1g25-trial``):

.. code-block:: text

   [FLOW-040] 41279 cells, 8572 of them registers, area 10015.9
   standard cells           6513.0 um2 (8572 flops counted as scan flops, +624.9 um2)
   SRAMs                    4213.4 um2
   core, fixed             200.880 x 100.440 um (372 rows, 3720 sites), 20176.4 um2

The cells fit the 6,682 um2 budget, and utilization at the floorplan is
53.2%. Release 1.0's netlist gives 6,473.2 um2 by the same count, and release
1.1's synthesis has 40,845 cells, so the shorter period cost about 40 um2 and
434 cells.

Placed at SS with scan flops, clock gates, OCV and uncertainty in (ideal
clocks), worst setup slack by stage. The first column is release 1.0's
placement at 889 ps (release 1.1 changed only the routed layout), the others
the grade's placement at 889 and at 800 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0, 889 ps
     - Grade, 889 ps
     - Grade, 800 ps
   * - 0 (input budget)
     - +304.8
     - +273.3
     - +184.3
   * - 1
     - +81.8
     - +149.8
     - +60.8
   * - 2
     - +75.1
     - +142.9
     - +53.9
   * - 3
     - +70.4
     - +145.7
     - +56.7
   * - 4
     - +96.7
     - +156.7
     - +67.7
   * - 5
     - +124.8
     - +212.0
     - +123.0
   * - 6
     - +118.1
     - +163.1
     - +74.1
   * - 7
     - +73.6
     - +143.4
     - +54.4
   * - 8
     - +63.2
     - +142.2
     - +53.2
   * - 9
     - +73.1
     - +146.9
     - +57.9
   * - 10
     - +89.8
     - +158.5
     - +69.5
   * - 11
     - +107.0
     - +153.6
     - +64.6
   * - 12
     - +58.4
     - +152.3
     - +63.3
   * - 13
     - +97.0
     - +210.2
     - +121.2
   * - 14
     - +89.3
     - +153.0
     - +64.0
   * - 15
     - +125.1
     - +176.9
     - +87.9
   * - block
     - +58.4
     - +142.2
     - +53.2

Synthesized for 800 ps, the netlist is faster by about 80 ps a stage than
release 1.0's, which was synthesized for 889 ps and had slack to spare in
synthesis. SRAM paths and the ``scan_en`` bound at 800 ps:

.. code-block:: text

   SRAM                                Path     Slack  Other end
   u_detail.u_mean_ram_0.u_macro       read     492.3  u_detail.u_mean_ring.captured_data_q[59]$_DFF_P_/D
   u_detail.u_mean_ram_0.u_macro       write     85.8  u_detail.u_block_sums.mean_line_s09_q$_DFF_P_/QN
   u_detail.u_mean_ram_3.u_macro       write     75.6  u_detail.u_block_sums.mean_line_s09_q$_DFF_P_/QN
   u_detail.u_sum_ram.u_macro          read     496.1  u_detail.u_block_sums.sum_capture_q[53]$_DFF_P_/D
   u_detail.u_sum_ram.u_macro          write    491.6  u_detail.u_block_sums.ram_ce_q$_SDFF_PP0_/QN

   scan_en bound at SS
     endpoints                 8579
     latest arrival            524.5 ps
     worst slack               221.3 ps at u_curve.bank1_q[49]$_DFFE_PP_/SE
     worst at stage 8          309.1 ps at u_detail.u_blur_window.left_s08_q[10]$_DFF_P_/SE

Every stage closes in LVT with repair alone, with stage 8 the worst by under
1.2 ps and the ``scan_en`` bound 221 ps clear. No RTL change was made: the
grade's copy of the RTL is byte for byte release 1.1's, and sign-off's
``equiv`` and ``rtl`` checks and ``make 1g25-routed-equivalence``
(EQUIVALENT, 25 s) prove the grade's netlists equal to it.

Closure
-------

The first layout routed with no violation and passed every sign-off check
but ``frozen`` and ``record`` (the grade had no recorded figures yet): 171 pins and 153 pin-order places differed from release
1.1's. The pin placer orders the south and east pins by the netlist, and the
grade's netlist is not release 1.1's. The floorplan now moves every signal
pin onto its shape in release 1.1's routed DEF (``1g25/pins.txt``). With
the pins moved, the mean pclk arrival at the registers went from 182.7 to
177.8 ps at SS, 4.1 ps from release 1.1's 173.7 ps.

The routed repair reads the SDC again on the extracted layout and takes the
port hold margin from the difference between its reference register and
sign-off's, 2.6 ps for the pclk ports and none for the ``cfg_clk`` ports.
``make 1g25-port-hold-reference`` then finds the flow's and sign-off's
references within 0.3 ps at every corner, and the worst hold from the
input ports at FF is +9.0 ps (``cfg_wdata``) and +15.5 ps (``scan_in``).

Worst setup paths at SS on the routed layout (``make 1g25-worst-paths``,
the flow's extraction):

.. code-block:: text

   Slack   From     To   Cells  Startpoint -> endpoint
    26.6      -      8      25  u_detail.u_position.phase_q[2]$_DFFE_PP_/QN -> u_detail.u_blur_window.right_s08_q[16]$_DFF_P_/D
    29.4      -      8      24  u_detail.u_position.phase_q[2]$_DFFE_PP_/QN -> u_detail.u_blur_window.right_s08_q[14]$_DFF_P_/D
    33.7      -      -      24  u_fit.mult_y_q[3]$_DFFE_PP_/QN -> u_fit.partial_low_q[18]$_DFF_P_/D
    37.4      7      8      17  g_lane[0].u_lane.u_encode_m.code_s07_q[7]$_DFF_P_/QN -> g_lane[0].u_lane.u_lms_to_ictcp.t_sum_s08_q[16]$_DFF_P_/D
    38.6      8      9      22  u_detail.u_blur_window.left_s08_q[3]$_DFF_P_/QN -> u_detail.u_upsample.blurred_s09_q[10]$_SDFF_PP0_/D

The worst path is the blur window's tap select that the plan named, at
+26.6 ps in the flow and within the block's +34.9 ps in sign-off.

Release 3.0 against release 1.1
-------------------------------

Release 1.1's figures are from its release run at 299b3b9 and the checks on
its layout; the grade's from sign-off at 8980903 and ``make 1g25-signoff``'s
own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (889 ps)
     - Release 3.0 (800 ps)
   * - Setup, SS / TT / FF (ps)
     - +46.3 / +270.5 / +307.4
     - +34.9 / +179.1 / +215.6
   * - Hold, SS / TT / FF (ps)
     - +26.2 / +14.3 / +9.7
     - +21.1 / +11.8 / +8.3
   * - Per-stage routed spread (ps)
     - 83.7 (stage 5)
     - 92.5 (stage 13)
   * - SLVT share
     - 0% in every stage
     - 0% in every stage (``make 1g25-picture``)
   * - Power, IR drop
     - 36.92 mW, 1.48% (10.3 mV)
     - 40.39 mW, 1.59% (11.1 mV)
   * - pclk insertion and skew, SS
     - 201.3 and 22.6 ps
     - 206.7 and 21.0 ps
   * - pclk insertion and skew, FF
     - 122.8 and 17.5 ps
     - 128.7 and 19.3 ps
   * - Mean pclk arrival at the registers, SS / FF
     - 173.7 / 102.3 ps
     - 177.8 / 106.5 ps
   * - Placed cells, of them spares
     - 44,029, none
     - 44,904, 150
   * - Cell area, utilization
     - 6,802 um2, 54.9%
     - 6,923 um2, 55.5%
   * - Scan chains on pclk, cfg_clk
     - 529 to 538, 91
     - 530 or 531, 91
   * - Coverage, mutants
     - 99.7% and 98.8%; 29 of 30, 20 of 20
     - 99.7% and 98.8%; 29 of 30, 20 of 20
   * - Throughput, latency
     - 1.125 Gpixel/s, 15 cycles
     - 1.25 Gpixel/s, 15 cycles

The layout with each stage's cells and the SLVT cells marked (none) is
``runs/1g25_layout.png``.

Not checked
-----------

The clock check and the stage table time SS and FF only; TT is timed by
sign-off alone. The timing models were compared with the block timed flat,
not inside a top. The hold difference that the port margin covers was
measured on this layout only.
