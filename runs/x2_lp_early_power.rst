Early power of the release 4.0 base
===================================

Release 4.0 has to come in under 35.0 mW on the workload, against release 2.1's
46.7 mW. Most of release 2.1's figure is clock power that the base gates away: each
SRAM's view charges 1.345 pJ on every edge of its clock pin, which runs at the full
pclk rate (3.03 mW of each SRAM's 3.16 mW, table in ``power_groups_2.1.txt``), and
the base clocks each SRAM through a gate enabled by its registered ``ce_in``. We
wanted to know before detailed routing whether those gates really stop the SRAM
clocks between enables and where the total lands.

``make lp-early-power`` runs the workload of ``design.json`` on each layout's
netlist in the simulator, in four states and without timing, and writes every net's
toggles and high time. ``scripts/early_power.tcl`` gives each net's figures to every
pin on it, checks that no net is missing and that the timer's own activity on the
clock network equals the simulated one, and reports power at TT with the SRAMs'
Liberty views. ``scripts/power_groups.py`` then splits it as it splits a sign-off
run and adds the configuration's fixed 2 mW for each SRAM. Every workload run ended
in ``BENCH PASS`` after 52,718 cycles.

Run at fa7a740 on a clean clone, with ``make lp-early-power THREADS=4`` and
``LP_EARLY_RELEASE`` set to release 2.1's routed database of the release 3.0 run
(DEF ``f7c66bbab9cf...``). The base's layouts were built by the target from that
commit (placed DEF ``75f3fae2f41d...``, globally routed DEF ``f88936ae1797...``).

Calibration on release 2.1
--------------------------

The same method on release 2.1's routed layout gives 46.72 mW with wires estimated
from the placement and 46.70 mW with the layout's extracted SPEF, against sign-off's
46.70 mW (46.695). Sign-off's activity comes from a two-state run with a random
start, ours from a four-state run in which a net counts no toggles while it is
unknown. About 11% of the nets are unknown for part of the run, mostly behind the
SRAM model's unknown read data in cycles without a read, so the mean ring's capture
registers draw 0.34 mW here against 0.43 mW in sign-off. The other groups agree
within 0.1 mW. A run from a random start (``-initreg random:1``) moved the total
by 0.01 mW.

Result
------

.. code-block:: text

   SRAM (mW)                          cell                 view  clk pin  ce_in high  clk / pclk
   u_detail.u_mean_ram_0.u_macro      fakeram_256x64      0.278    0.145       4.78%       4.78%
   u_detail.u_mean_ram_1.u_macro      fakeram_256x64      0.250    0.117       3.87%       3.87%
   u_detail.u_mean_ram_2.u_macro      fakeram_256x64      0.219    0.086       2.85%       2.85%
   u_detail.u_mean_ram_3.u_macro      fakeram_256x64      0.191    0.059       1.93%       1.93%
   u_detail.u_sum_ram.u_macro         fakeram_256x128     0.421    0.289       9.56%       9.56%

Each SRAM's clock pin toggles in exactly the share of cycles in which its
``ce_in`` is high, on the placed and on the globally routed layout, and no view
comes near the 3 mW of an ungated clock. The five views draw 1.36 mW in place of
15.8 mW.

.. list-table:: Power by group in mW, workload at TT
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - 2.1 sign-off
     - 2.1 estimate
     - 4.0 placed
     - 4.0 globally routed
   * - SRAM views
     - 15.82
     - 15.78
     - 1.36
     - 1.36
   * - SRAM fixed figures
     - 10.00
     - 10.00
     - 10.00
     - 10.00
   * - Registers
     - 8.47
     - 8.39
     - 7.90
     - 7.82
   * - Clock gates
     - 0.00 (7)
     - 0.00 (7)
     - 0.02 (21)
     - 0.01 (21)
   * - Clock tree buffers
     - 3.16 (413)
     - 3.26 (413)
     - none yet
     - 2.90 (359)
   * - Combinational
     - 9.24
     - 9.29
     - 9.03
     - 9.15
   * - Total
     - 46.70
     - 46.72
     - 28.32
     - 31.24

The placed layout has no clock trees, so its 28.32 mW leaves out about 3 mW. The
globally routed layout carries them and estimates 31.24 mW, 3.76 mW under the goal.
With wires taken from the global routes (``EARLY_PARASITICS=global_routing``) it
gives 31.47 mW. Among the registers, the block sums fall from 0.52 to 0.34 mW, the
blur window from 0.55 to 0.13 mW and the statistics from 0.10 to 0.07 mW, while the
lanes stay at 6.0 mW.

``make lp-load-costs`` with ``LP_COST_AFTER`` set to the globally routed estimate
sets the nine gated groups beside what they drew in release 2.1's sign-off run. Every
gated group's clock pins toggle in its load share of cycles, and the nine draw
0.07 mW in place of 0.67 mW:

.. code-block:: text

   group                              share  flops      mW  uW/flop  out/cycle  mW after  clk/pclk
   block sums, done 0                 5.46%     15   0.021     1.40      2.86%     0.006     5.46%
   block sums, done 1                 5.46%     15   0.020     1.35      2.82%     0.006     5.46%
   block sums, done 2                 5.46%     15   0.020     1.36      2.85%     0.006     5.46%
   block sums, read word              4.78%     72   0.115     1.59      2.46%     0.009     4.78%
   blur window, first word ahead      4.40%     72   0.097     1.34      2.45%     0.008     4.40%
   blur window, second word ahead     0.15%     72   0.094     1.30      0.02%     0.001     0.15%
   blur window, columns               5.46%    198   0.266     1.35      2.61%     0.026     5.46%
   statistics, minimum                0.02%     12   0.017     1.41      0.01%     0.002     0.02%
   statistics, maximum                0.40%     12   0.017     1.38      0.24%     0.002     0.40%

What was not checked
--------------------

The base has not been routed in detail, extracted or signed off, so detailed
routing, the routed repair (release 2.1 has 1,142 hold buffers, the globally routed
base 864) and sign-off's own activity run can still move the figure. On release 2.1
the estimated and extracted wires differed by 0.02 mW. Sign-off's two-state activity
differs from ours net by net, and the totals agree on release 2.1 only, not on the
base. ``make lp-early-power-fails`` shows the estimate stopping on a SAIF file that
lost one net in a hundred (614 nets without activity).
