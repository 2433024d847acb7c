Whole sign-off run: SIGNOFF PASS
================================

Commit 513c9f5, a clean clone, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``:
the flow from synthesis to GDS, the feed points compared with the committed
ones, the sign-off command with every check in both modes at SS, TT and FF,
then the project's own checks. The sign-off run took 19 minutes.

After the first whole run the register port and reset crossings were listed
with their schemes, the unused write data bits were allowed, and logic was
kept out of the SRAM pin channels after the clock tree and routing repair
as well (one scan flop had moved into the block sums channel). The verdict::

    PASS  structure    7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  slack        36 of 36 items passed, 195 s
    PASS  crossings    7 of 7 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 516 s
    PASS  clocks       16 of 16 items passed, 782 s
    PASS  power        4 of 4 items passed, 786 s
    PASS  gatesim      18 of 18 items passed, 874 s
    PASS  routing      6 of 6 items passed, 912 s
    PASS  drc          3 of 3 items passed, 929 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1157 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sokcho_dm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS routed-slack
    PASS routed-check
    PASS scan-sim
    PASS scan-sim-fails
    PASS reset-sim
    PASS reset-sim-fails

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Sign-off
     - Project's own script
   * - setup slack (worst: func, SS)
     - +41.1 ps
     - +31.3 ps (flow's extraction)
   * - hold slack (worst: func, FF)
     - +11.6 ps
     - +10.5 ps
   * - pclk latency, skew
     - 173 ps, 17 ps at the registers
     - 203 ps insertion, 24 ps skew over every sink at SS; 125 ps and 20 ps at FF
   * - per-stage spread
     - -
     - 104 ps (stage 15) against 120 ps
   * - placed cells, utilization
     - 48,950, 56.9%
     - 48,894 taps aside
   * - SLVT share
     - -
     - 0%
   * - power, IR drop
     - 37.1 mW, 1.40%
     - -
   * - coverage
     - lines 99.7%, branches 98.8%
     - -
   * - mutants
     - 29 of 30 and 20 of 20
     - -
   * - scan chains
     - -
     - 17 of 17 shift clean
   * - outputs after reset
     - -
     - all known

Notes that the run printed, and what they leave out:

- SRAM timing, power and IR drop rest on the typical-only SRAM views and the
  2 mW a macro of the specification, so those figures are estimates.
- ``drc`` ran on 47 of the die's 231 windows; 21,952 markers lie in 11 rules
  that stock blocks break too and are not judged.
- ``rtl``: 95 of 26,202 compare points, all in the PQ encode output
  registers, rest on 20,000 random cycles rather than a proof.
- The surviving mutant sets the test enable of curve bank 0's clock gate to 1.
  That bank's registers also carry their write enable in the RTL, so the
  mutant costs only power and no test at the ports can see it.
- The flow times SS and FF only. Hold at TT is +13.7 ps in sign-off.

Per-stage slack on the routed layout (``make routed-slack``):

.. code-block:: text

    Stage  Endpoints  Worst setup slack (ps)  Behind the block's worst (ps)
        0        120                   239.8                          208.4
        1        489                    54.7                           23.4
        2        228                    51.8                           20.5
        3        600                    59.3                           27.9
        4        228                    83.8                           52.4
        5        174                   111.5                           80.2
        6        318                    77.4                           46.1
        7        120                    54.8                           23.5
        8        627                    31.3                           -0.0
        9        282                    55.0                           23.6
       10        270                    93.3                           62.0
       11        402                   106.6                           75.3
       12        165                    60.2                           28.8
       13        399                   104.5                           73.2
       14        135                    92.3                           61.0
       15        117                   135.3                          104.0
    block                               31.3

The same ``make signoff`` from a clean clone at commit 7042918 (outline fixed,
own checks with their failing cases, hand-off views) gave the same figures
and ``SIGNOFF PASS sokcho_dm: 29 passed``, with ``record`` comparing them to
``runs/signoff.csv``: 21 of 21 items within 2%.
