Release 3.0
===========

Release 3.0 of Sokcho-DM is commit 36a85cf: the 1.25 GHz grade of the
one-lane block (plan, Release 3.0; run record of the grade), beside releases
1.0, 1.1, 2.0 and 2.1, which the same commit rebuilds and signs off. All five
configurations were run from one clean clone of that commit, in the order of
the releases. The same commit carries the release 2.1 bench's meeting checks
(review, Z-1), so release 2.1's function checks and gate-level runs were
part of this run.

Commands
--------

On a clean clone at the release commit, with an empty build folder and an
empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release     110 minutes
    make eco-handoff THREADS=8                        release 1.0's and 1.1's hand-offs, 1 minute
    make x2-handoff THREADS=8                         release 2.0's hand-off, under a minute
    make cd-handoff THREADS=8                         release 2.1's hand-off, spare list and mask list, 1 minute
    make 1g25-handoff THREADS=8                       release 3.0's hand-off and the abstract against release 1.1's, under a minute

``make signoff`` built and signed off releases 1.0, 1.1, 2.0 and 2.1 as in
release 2.1's run, then the grade's flow to GDS with
``signoff/sokcho_dm_1g25.toml`` and the project's own checks on its layout
(``make 1g25-signoff``). CI ran beside it for its first half hour on a
second clean clone of the same commit.

The clones lie outside the folder that holds the specification's lock, so
sign-off's ``lock`` check had nothing to compare (not applicable). ``signoff
lock`` in the working checkout at the same commit gave ``LOCK PASS`` (0 of 17
locked files missing or changed).

Verdicts
--------

With the release bars, nothing open and no pending rows::

    SIGNOFF PASS sokcho_dm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's own checks passed on all five layouts: 10 on release 1.0's, 11
on release 1.1's, 11 on release 2.0's, 16 on release 2.1's and 11 on release
3.0's (clock check, per-stage slack and SLVT share, floorplan and pins, scan
shift in both simulators, reset, and the failing case of each; on release
3.0 the clock check also holds the mean pclk arrival to release 1.1's and
fails at a 1 ps window).

Routed DEFs, each equal to its recorded release::

    893a7c7cdb352cc8...  build/10_eco.def                  release 1.0
    a9c82409bd181527...  build/eco_irq_enable/layout.def   release 1.1
    47ae0c6d21336308...  build/x2/10_eco.def               release 2.0
    f7c66bbab9cf8db7...  build/x2_commit_done/layout.def   release 2.1
    decd2b9d49ffea08...  build/1g25/10_eco.def             release 3.0, as at 8980903

Release 3.0's clock check and hand-off checks::

    ok   SS insertion 206.7 ps (limit 350), at u_detail.u_mean_ram_0.u_macro/clk
    ok   SS skew 21.0 ps (limit 80), earliest 185.7 ps at g_lane[0].u_lane.u_tone_map.gain_s10_q[8]$_DFF_P_/CLK
    ok   SS mean register arrival 177.8 ps, reference 173.7 ps, +4.1 ps (window 10)
         FF mean register arrival 106.5 ps, reference 102.3 ps, +4.2 ps
    abstract check: passed
    timing model func SS: 172 ports timed and 25 untimed in both, largest difference -2.3 ps (cfg_req latest), tolerance 5.0 ps, 0 misses
    timing model func FF: 172 ports timed and 25 untimed in both, largest difference -1.2 ps (cfg_wdata[16] latest), tolerance 5.0 ps, 0 misses
    abstracts: size 203.04 x 102.6, 201 pins, equal in size and pins
    abstract comparison failed on moved_pin, as it must
    abstract comparison failed on pin_layer, as it must

Sign-off's ``record`` check passed on release 3.0, and its figures were those of the
recorded run at 8980903: setup +34.9 / +179.1 / +215.6 ps and hold
+21.1 / +11.8 / +8.3 ps at SS / TT / FF, 44,904 placed cells, 40.39 mW, IR
drop 1.59%, coverage 99.7% and 98.8%, mutants 29 of 30 and 20 of 20.
Release 2.1's sign-off, with the longer ``irq_enable`` run of its bench, gave
its recorded figures again, with coverage 99.7% and 98.8% and mutants 29 of
30 and 20 of 20.

CI
--

On a clean clone of 36a85cf with an empty ``HOME``, beside the release run:
38 steps, 38 passed, 0 failed in 28.0 minutes.
