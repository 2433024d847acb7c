Release 1.0
===========

Release 1.0 of Sokcho-DM is commit e50edca (tag ``v1.0``). The figures of the
README's table come from this run and equal those of the whole sign-off run at
9bd5ec6, since nothing that the flow reads changed between the two commits;
the routed DEF is the same file (sha256 ``893a7c7cdb352cc8...``).

Commands
--------

On a clean clone at the release commit, with ``build`` a link to an empty
folder, 21 minutes together::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

CI (``.ci/run``, which runs ``make ci``) on a clean clone of the same commit
with an empty ``HOME`` ended ``10 passed, 0 failed`` in 10.6 minutes.

Verdicts
--------

Sign-off with the release bars, nothing open and no pending rows::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 28 checks passed as in the run record of the whole sign-off after
the closure work. The project's own checks on the same layout::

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

Hand-off checks::

    abstract check: passed
    timing model func SS: 172 ports timed and 25 untimed in both, largest difference -2.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    timing model func FF: 172 ports timed and 25 untimed in both, largest difference -1.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    timing model shift SS: 188 ports timed and 9 untimed in both, largest difference -2.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    timing model shift FF: 188 ports timed and 9 untimed in both, largest difference -1.3 ps (cfg_wdata[11] latest), tolerance 5.0 ps, 0 misses
    abstract check failed on the damaged copy, as it must
    timing model check failed on the damaged copy, as it must

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup slack, worst (functional, SS)
     - +46.3 ps
   * - Hold slack at SS, TT, FF
     - +26.1, +14.3, +9.7 ps
   * - Latency, RTL bench and gate level
     - 15 cycles in every run; 15 in the workload on the final netlist from
       all four starts of the gate-level runs
   * - Throughput
     - 1.125 Gpixel/s, one pixel a cycle
   * - Placed cells, utilization
     - 43,963, 54.9%
   * - Die
     - 203.04 x 102.60 um (20,831.9 um2, the specification's goal)
   * - pclk latency and skew at the registers (SS)
     - 173 ps, 17 ps
   * - pclk insertion and skew over every sink
     - 201 and 23 ps at SS, 123 and 18 ps at FF
   * - Per-stage spread
     - 84 ps (stage 5), limit 120 ps
   * - Power, IR drop
     - 36.9 mW, 1.48%
   * - Coverage, mutants
     - 99.7% and 98.8%, 29 of 30 and 20 of 20
   * - SLVT share
     - 0%

Views
-----

``make handoff`` wrote, from ``build/10_eco.odb`` (sha256 prefixes of this
run):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``sokcho_dm.gds``
     - ``8ef84a7a87018876``
   * - ``sokcho_dm.lef``
     - ``ed501eca1ff7bb6f``
   * - ``sokcho_dm.v``
     - ``ba8f2648988ded58``
   * - ``sokcho_dm.spef``
     - ``717dd6edcf93db23``
   * - ``sokcho_dm_func_ss.lib``, ``sokcho_dm_func_ff.lib``
     - ``48c68a7c2c1e9b3b``, ``310d308a50efbfd7``
   * - ``sokcho_dm_shift_ss.lib``, ``sokcho_dm_shift_ff.lib``
     - ``626eb6d5a3462b3e``, ``462cd6ec7b8cde55``
   * - ``sokcho_dm_func.sdc``, ``sokcho_dm_shift.sdc``
     - ``ffa0106ac9d114c0``, ``4c1e738d2fb72b4c``
   * - ``sokcho_dm_stage_slack.txt``
     - ``d7cd01a8d6f232f8``

Open and unchecked
------------------

- One mutant survives in sign-off (the test enable of curve bank 0's clock
  gate stuck at 1); the bench's gate checker catches it in CI.
- 93 of 26,202 compare points of ``rtl`` rest on random cycles, not a proof.
- SRAM timing, power and IR drop are estimates, from the typical-only SRAM
  views and 2 mW a macro.
- The timing models were checked against the block timed flat, not inside a
  real top, and the IR drop rests on the assumed M8 feed points of the
  integration notes.
- The flow times SS and FF; TT comes from sign-off alone.

Later changes
-------------

The release stays buildable: ``make signoff`` at commit e50edca rebuilds and
signs off this layout from the committed files. A later change to the design
comes as an ECO stage after ``10_eco`` or as a derivative with its own
sign-off configuration, and leaves the release's inputs as they are.
