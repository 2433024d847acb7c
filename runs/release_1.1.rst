Release 1.1
===========

Release 1.1 of Sokcho-DM is commit 299b3b9: release 1.0's layout with the
interrupt enable ECO on it (plan, Release 1.1; run record of the ECO). Both
sign-off configurations were run from one clean clone of that commit, release
1.0's first, then the ECO's.

Commands
--------

On a clean clone at the release commit, with ``build`` a link to an empty
folder and an empty ``HOME``, 43 minutes together (41 for ``make signoff``)::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make eco-handoff THREADS=8

``make signoff`` built release 1.0 to GDS, ran ``signoff/sokcho_dm.toml`` and
the project's own checks on that layout, then built the ECO stage and ran
``signoff/sokcho_dm_eco1.toml`` and the same checks, with the clock check, on
the ECO's layout. ``make eco-handoff`` built release 1.0's views, then the
ECO's, and checked both.

CI (``.ci/run``, which runs ``make ci``) on a clean clone of e9ea19c with an
empty ``HOME`` ended ``14 passed, 0 failed`` in 18.8 minutes. The release
commit differs from e9ea19c in documents, the goals' bounds and one message
of ``make eco-difference``, none of which CI reads. On f640b80, which adds
this record, CI again ended ``14 passed, 0 failed``, in 20.3 minutes.

Verdicts
--------

Release 1.0's configuration with the release bars, nothing open and no
pending rows, then the ECO's::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check and the goals of the ECO's configuration::

    frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
    frozen listed: 0 frozen.except names that match no change
    cells_added pass 68 (at most 246)
    cells_removed pass 2 (at most 181)
    nets_rerouted pass 128 (at most 867)
    bench_latency_cycles/min pass 15 (at least 15)
    bench_latency_cycles/max pass 15 (at most 15)

The project's own checks, on release 1.0's layout and then on the ECO's::

    PASS routed-slack                 PASS eco clock-check
    PASS routed-slack-fails           PASS eco routed-slack
    PASS clock-check-fails            PASS eco routed-slack-fails
    PASS routed-check                 PASS eco clock-check-fails
    PASS scan-sim                     PASS eco routed-check
    PASS scan-sim-fails               PASS eco scan-sim
    PASS scan-sim-verilator           PASS eco scan-sim-fails
    PASS scan-sim-verilator-fails     PASS eco scan-sim-verilator
    PASS reset-sim                    PASS eco scan-sim-verilator-fails
    PASS reset-sim-fails              PASS eco reset-sim
                                      PASS eco reset-sim-fails

Hand-off checks of the ECO's views, after release 1.0's, which gave the same
lines::

    abstract check: passed
    timing model func SS: 172 ports timed and 25 untimed in both, largest difference -2.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    timing model func FF: 172 ports timed and 25 untimed in both, largest difference -1.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    timing model shift SS: 188 ports timed and 9 untimed in both, largest difference -2.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    timing model shift FF: 188 ports timed and 9 untimed in both, largest difference -1.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    abstract check failed on the damaged copy, as it must
    timing model check failed on the damaged copy, as it must
    abstracts: size 203.04 x 102.6, 201 pins, equal in size and pins
    abstract comparison failed on a moved pin, as it must

The routed DEFs are the files of the earlier runs: release 1.0's
``893a7c7cdb352cc8...`` and the ECO's ``a9c82409bd181527...``.

Figures
-------

The figures equal those of the recorded ECO run (run record of the ECO,
Before and after), since the layout is the same file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Setup slack, functional, SS / TT / FF
     - +46.3 / +270.5 / +307.4 ps
   * - Hold slack, SS / TT / FF
     - +26.2 / +14.3 / +9.7 ps
   * - Latency, RTL bench and gate level
     - 15 cycles in every run
   * - Throughput
     - 1.125 Gpixel/s, one pixel a cycle
   * - Placed cells, registers, utilization
     - 44,029, 8,572, 54.9%
   * - pclk latency and skew at the registers (SS)
     - 173.2 ps, 17.4 ps
   * - pclk insertion and skew over every sink
     - 201.3 and 22.6 ps at SS, 122.8 and 17.5 ps at FF
   * - Per-stage spread, SLVT share
     - 83.7 ps (stage 5), 0%
   * - Power, IR drop
     - 36.9 mW, 1.48% (10.3 mV)
   * - Coverage, mutants
     - 99.7% of lines, 98.8% of branches; 29 of 30, 20 of 20
   * - ECO size
     - 68 cells added, 2 removed, 0 resized or moved, 128 nets rerouted
   * - Scan
     - 17 of 17 chains shift clean in both simulators, chain 4 at 538 flops

Not run or not checked: the bench's irq runs sweep the write across an
event rather than placing it in one chosen cycle; TT is timed by sign-off
alone; the timing models were checked against the flat block, not in a top.
