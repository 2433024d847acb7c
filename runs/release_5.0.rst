Release 5.0
===========

Release 5.0 of Sokcho-DM is commit 9973d20: the 4K block with half-depth
line memories (plan, Release 5.0; run record ``4k.rst``), beside releases
1.0, 1.1, 2.0, 2.1, 3.0 and 4.0, which the same commit rebuilds and signs
off.

Commands
--------

On a clean clone of 9973d20, with an empty build folder and an empty
``HOME``, alone on the machine::

    make signoff THREADS=8 SIGNOFF_ARGS=--release     150 minutes, all seven configurations
    make 4k-handoff THREADS=4                         release 5.0's hand-off views and their checks

The clone lies outside the folder that holds the specification's lock, so
sign-off's ``lock`` check had nothing to compare (not applicable). ``signoff
lock`` in the working checkout gave ``LOCK PASS`` (0 of 26 locked files
missing or changed). The earlier releases' hand-offs were not rebuilt in
this run; their layouts are the recorded ones.

Verdicts
--------

With the release bars, nothing open and no pending rows::

    SIGNOFF PASS sokcho_dm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_4k: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed on all seven layouts: 10 on release 1.0's, 11 on
release 1.1's, 11 on release 2.0's, 16 on release 2.1's, 11 on release 3.0's,
13 on release 4.0's (the port reference check and its failing case now
among them, 0.9 ps at SS and 0.8 ps at FF against the 6 ps bound) and 14 on
release 5.0's (clock, per-stage slack, floorplan and pins, scan shift in
both simulators and reset, each with its failing case, the floorplan check's
failing case and the port reference check with its own). ``make`` ended with
exit 0.

Routed DEFs, the six earlier ones equal to their recorded releases::

    893a7c7cdb352cc8...  build/10_eco.def                  release 1.0
    a9c82409bd181527...  build/eco_irq_enable/layout.def   release 1.1
    47ae0c6d21336308...  build/x2/10_eco.def               release 2.0
    f7c66bbab9cf8db7...  build/x2_commit_done/layout.def   release 2.1
    decd2b9d49ffea08...  build/1g25/10_eco.def             release 3.0
    fd11071951234bd6...  build/x2_lp/10_eco.def            release 4.0
    3aafcadecf4aa991...  build/4k/10_eco.def               release 5.0, equal to the working build's

Release 5.0's figures
---------------------

.. code-block:: text

   figures: power_mw=24.329 setup_slack_func_SS_ns=0.044663 hold_slack_func_FF_ns=0.008514
            placed_cells=44351 core_area_um2=16070.7 macro_area_um2=2166.9 ir_drop_pct=1.174
            bench_latency_cycles=15 throughput_gpixel_s=1.1249 lines_percent=99.74 branches_percent=98.79
            mutants 29 of 30, control 20 of 20

The comparison with release 1.1 from the same run is in ``4k.rst``.

CI
--

``.ci/run`` on a clean clone of ef884ce (the release commit with README and
record text only) with an empty ``HOME`` gave ``59 passed, 0 failed`` in 20.5
minutes, after the release run. At 1271778, where the six lists still ran all
at once, it gave 59 passed, 0 failed in 25.1 minutes, with 2 GB of the
machine's 48 GB left free while the function checks ran together.
