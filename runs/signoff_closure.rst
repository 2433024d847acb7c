Whole sign-off run after the closure work
=========================================

Commit 9bd5ec6, a clean clone, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``:
the flow from synthesis to GDS with the ECO stage, the feed points compared
with the committed ones, the sign-off command with every check in both modes
at SS, TT and FF and the specification's die-area goal, then the project's
own checks and their failing cases. The whole target took 21 minutes. The
routed DEF was the same file as the one built in the working tree.

The first whole run of this work, at commit cfabbc5, failed eight checks.
Reordering the scan chains had moved the input of a repair buffer that also
drove logic, so ``equiv`` and ``rtl`` found registers differing (99 against
the synthesized netlist) and ``gatesim`` failed. Holding the port nets also
held the supply nets, so cells added after placement lost their supplies
(``grid``, then ``power`` and ``ir``). The 7 ns bound on ``scan_en`` broke the
specification's 0.889 ns bound on asynchronous inputs (``sdc``). ``record``
failed because the figures had moved, as they were meant to. The three faults
were fixed at their cause (run record of the cell growth) before this run.
The verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  crossings    7 of 7 items passed, 107 s
    PASS  lvs          7 of 7 items passed, 166 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  macros       11 of 11 items passed, 409 s
    PASS  parasitics   3 of 3 items passed, 422 s
    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        36 of 36 items passed, 426 s
    PASS  bench        13 of 13 items passed, 427 s
    PASS  corners      11 of 11 items passed, 427 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  constrained  19 of 19 items passed, 668 s
    PASS  exceptions   3 of 3 items passed, 668 s
    PASS  clocks       16 of 16 items passed, 668 s
    PASS  sdc          23 of 23 items passed, 669 s
    PASS  routing      6 of 6 items passed, 700 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  gatesim      18 of 18 items passed, 814 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1009 s
    PASS  rtl          7 of 7 items passed, 1031 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sokcho_dm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS routed-slack
    PASS routed-slack-fails
    PASS clock-check-fails
    PASS routed-check
    PASS scan-sim
    PASS scan-sim-fails
    PASS scan-sim-verilator
    PASS scan-sim-verilator-fails
    PASS reset-sim
    PASS reset-sim-fails

Figures before (commit 513c9f5) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - 513c9f5
     - 9bd5ec6
   * - Setup slack, worst (functional, SS)
     - +41.1 ps
     - +46.3 ps
   * - Hold slack at SS, TT, FF
     - +11.6 ps worst (FF), +13.7 ps at TT
     - +26.1 ps, +14.3 ps, +9.7 ps
   * - Placed cells, utilization
     - 48,950, 56.9%
     - 43,963, 54.9%
   * - Die area (goal 20,831 to 20,832 um2)
     - 20,831.9 um2
     - 20,831.9 um2
   * - Wire length, vias
     - -
     - 244,847 um, 435,120
   * - Power, IR drop
     - 37.1 mW, 1.40%
     - 36.9 mW, 1.48% (10.3 mV)
   * - pclk latency and skew at the registers (SS)
     - 173 ps, 17 ps
     - 173 ps, 17 ps
   * - pclk insertion and skew over every sink (own check)
     - 203 and 24 ps at SS, 125 and 20 ps at FF
     - 201 and 23 ps at SS, 123 and 18 ps at FF
   * - Per-stage spread (own check, limit 120 ps)
     - 104 ps (stage 15)
     - 84 ps (stage 5)
   * - Coverage, mutants
     - 99.7% and 98.8%, 29 of 30 and 20 of 20
     - 99.7% and 98.8%, 29 of 30 and 20 of 20
   * - Latency at gate level (workload, final netlist, four starts)
     - 15 cycles
     - 15 cycles

The hold slack fell by 2 ps at FF, since the three stacked margins became one
of 6 ps (run record of the cell growth). It is still 6 ps over the 8 ps
uncertainty at FF and TT. Setup gained 5 ps, since 4,900 fewer hold cells
compete for the same rows.

Notes that the run printed, and what they leave out:

- SRAM timing, power and IR drop rest on the typical-only SRAM views and the
  2 mW a macro of the specification, so those figures are estimates.
  Activity comes from a run without cell delays, so glitch power is left out.
- ``drc`` ran on 47 of the die's 231 windows; 21,315 markers lie in 11 rules
  that stock blocks break too and are not judged.
- ``rtl``: 93 of 26,202 compare points, all in the PQ encode output
  registers, rest on 20,000 random cycles rather than a proof.
- The surviving mutant is the test enable of curve bank 0's clock gate stuck
  at 1. The bench's gate checker catches it in the RTL
  (``make bench-checks-fails``), but sign-off refuses a bench that binds into
  the design, and its mutant runs use a flat netlist.
- The flow times SS and FF only; TT comes from sign-off alone.
