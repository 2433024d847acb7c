Release 2.1
===========

Release 2.1 of Sokcho-DM is commit 9a1f7e3: the commit-done interrupt on the
two-lane derivative as a metal-only ECO on release 2.0 (plan, Release 2.1;
run record of the ECO), beside releases 1.0, 1.1 and 2.0, which the same
commit rebuilds and signs off. All four configurations were run from one
clean clone of that commit, in the order of the releases.

Commands
--------

On a clean clone at the release commit, with an empty build folder and an
empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release     129 minutes
    make eco-handoff THREADS=8                        release 1.0's and 1.1's hand-offs, 1 minute
    make x2-handoff THREADS=8                         release 2.0's hand-off, 2 minutes
    make cd-handoff THREADS=8                         release 2.1's hand-off, spare list and mask list, 4 minutes

``make signoff`` built release 1.0 to GDS and ran ``signoff/sokcho_dm.toml``
with the project's own checks, then release 1.1's ECO with
``signoff/sokcho_dm_eco1.toml``, then the derivative's flow to GDS with
``signoff/sokcho_dm_x2.toml``, then the commit-done ECO on the derivative's
routed database with ``signoff/sokcho_dm_x2_eco1.toml``, each with the same
checks on its layout, and for release 2.1 also the spare check and the mask
comparison with their failing cases (``make cd-signoff``). A first start of
the same run at 4abc8e1 passed releases 1.0, 1.1 and 2.0 and stopped at
release 2.1's ECO stage, whose net finder wrote into a build folder that a
clean build had not made yet; 9a1f7e3 makes the folder, and the run was
started again from a new clone. CI ran beside it for its first half hour.

The clone lies outside the folder that holds the specification's lock, so
sign-off's ``lock`` check had nothing to compare (not applicable). ``signoff
lock`` in the working checkout at the same commit gave ``LOCK PASS`` (0 of 2
locked files missing or changed).

Verdicts
--------

With the release bars, nothing open and no pending rows::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 171 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm_x2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 263 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm_x2_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's own checks passed on all four layouts: 10 on release 1.0's,
11 on release 1.1's, 11 on release 2.0's and 16 on release 2.1's (clock
check, per-stage slack and SLVT share, floorplan and pins, scan shift in
both simulators, reset, and the failing case of each; for release 2.1 also
the floorplan check with release 2.0's spare list, the spare check and the
mask comparison, each passing and failing on its damaged input).

Release 2.1's spare check, mask comparison and hand-off checks::

    used: 2 flops (at most 3), 15 gates (at most 30)
    group flops: 14 of 16 free
    group gates: 49 of 64 free
    spare check passed
    masks that differ: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)
    mask comparison passed: only metal and via layers differ
    abstract check: passed
    timing model func SS: 244 ports timed and 25 untimed in both, largest difference -2.7 ps (cfg_addr[4] latest), tolerance 5.0 ps, 0 misses
    timing model func FF: 244 ports timed and 25 untimed in both, largest difference +1.5 ps (m_axis_tdata[43] latest), tolerance 5.0 ps, 0 misses
    timing model shift SS: 260 ports timed and 9 untimed in both, largest difference -2.7 ps (cfg_addr[4] latest), tolerance 5.0 ps, 0 misses
    timing model shift FF: 260 ports timed and 9 untimed in both, largest difference +1.6 ps (scan_out[14] latest), tolerance 5.0 ps, 0 misses
    abstracts: size 220.32 x 111.24, 273 pins, equal in size and pins
    spares: 17 used, 138 free

Releases 1.0's, 1.1's and 2.0's hand-off checks gave the lines of their
release records.

The routed DEFs are the recorded files: release 1.0's ``893a7c7cdb35...``,
release 1.1's ``a9c82409bd18...``, release 2.0's ``47ae0c6d2133...`` and
release 2.1's ``f7c66bbab9cf...``, the same file as the ECO's recorded sign-off at
1c62e93 judged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, functional, SS / TT / FF
     - +43.1 / +224.2 / +272.0 ps
     - +43.1 / +224.7 / +272.0 ps
   * - Hold slack, SS / TT / FF
     - +22.7 / +11.5 / +8.0 ps
     - +22.7 / +11.5 / +8.0 ps
   * - pclk insertion / skew, SS and FF
     - 245.9 / 28.2 ps, 150.6 / 24.1 ps
     - 245.9 / 28.2 ps, 150.6 / 24.1 ps
   * - Per-stage spread, lane 0 / lane 1
     - 98.2 / 70.6 ps (stage 5)
     - 98.2 / 70.6 ps (stage 5)
   * - Latency, throughput
     - 15 cycles, 2.2497 Gpixel/s
     - 15 cycles, 2.2497 Gpixel/s
   * - Placed cells, utilization
     - 61,596 (155 spares), 56.3%
     - 61,596 (17 spares used), 56.3%
   * - Power, IR drop
     - 46.7 mW, 1.42%
     - 46.7 mW, 1.42%
   * - Coverage (lines, branches), mutants
     - 99.7%, 98.8%; 29 of 30, 20 of 20
     - 99.7%, 98.8%; 29 of 30, 20 of 20
   * - Change against release 2.0
     - none
     - 0 cells added, removed, resized or moved; 43 nets rerouted; M1 to M7 and V1 to V6

Releases 1.0 and 1.1 gave their recorded figures (release records 1.0 and
1.1), with the bench now comparing with ``===``.

CI
--

CI (``.ci/run``, which runs ``make ci``) on a clean clone of 9a1f7e3 with an
empty ``HOME`` ended ``29 passed, 0 failed`` in 28.3 minutes, with the release
run beside it: release 1.x's 14 steps, the derivative's 9 with release 2.1's
spare check, its failing case and equivalence after them (12), and release
2.1's bench, damaged copies and function checks (3).

Not run or not checked: as the ECO's run record lists, four meeting rows of
the interface have no check of their own and the mid-commit resets' places
were measured, not asserted; TT is timed by sign-off alone; the timing
models were checked against each flat block, not in a top.
