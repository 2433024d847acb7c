Release 2.0
===========

Release 2.0 of Sokcho-DM is commit a649467: the two-lane derivative
``sokcho_dm_x2`` for the 8K60 products (plan, Release 2.0; run record of the
derivative), beside releases 1.0 and 1.1, which the same commit rebuilds and
signs off. All three configurations were run from one clean clone of that
commit, release 1.0's first, then release 1.1's, then the derivative's.

Commands
--------

On a clean clone at the release commit, with ``build`` a link to an empty
folder and an empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release     81 minutes
    make eco-handoff THREADS=8                        both release 1.x hand-offs
    make x2-handoff THREADS=8                         2 minutes for both hand-off runs

``make signoff`` built release 1.0 to GDS and ran ``signoff/sokcho_dm.toml``
with the project's own checks, then the ECO stage with
``signoff/sokcho_dm_eco1.toml`` and the same checks, then the derivative's flow
to GDS with ``signoff/sokcho_dm_x2.toml`` and the same checks (``make
x2-signoff``). An earlier start of the same run at 8470fba stopped release
1.0's per-stage check on an empty setting (``STAGE_BY_LANE``), which a649467
fixes; the run was started again from a new clone.

Verdicts
--------

With the release bars, nothing open and no pending rows::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sokcho_dm_x2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on all three layouts: 10 on release 1.0's,
11 on release 1.1's and 11 on the derivative's (clock check, per-stage slack
and SLVT share, floorplan and pins, scan shift in both simulators, reset,
and the failing case of each). The derivative's clock check and stage
check::

    ok   SS insertion 245.9 ps (limit 350), at u_detail.u_mean_ram_2.u_macro/clk
    ok   SS skew 28.2 ps (limit 80), earliest 217.7 ps at g_lane[0].u_lane.u_encode_m.code_s07_q[5]$_DFF_P_/CLK
    ok   FF insertion 150.6 ps (limit 350), at u_detail.u_mean_ram_2.u_macro/clk
    ok   FF skew 24.1 ps (limit 80), earliest 126.5 ps at g_lane[1].u_lane.u_encode_m.base_s06_q[6]$_DFF_P_/CLK
    Spread of stages 1 to 15: 98.2 ps (stage 5 lane 0) behind the block's worst, limit 120 ps: met

Hand-off checks of the derivative's views (release 1.x's gave release 1.1's
lines)::

    abstract check: passed
    timing model func SS: 244 ports timed and 25 untimed in both, largest difference -2.7 ps (cfg_addr[4] latest), tolerance 5.0 ps, 0 misses
    timing model func FF: 244 ports timed and 25 untimed in both, largest difference +1.5 ps (m_axis_tdata[43] latest), tolerance 5.0 ps, 0 misses
    timing model shift SS: 260 ports timed and 9 untimed in both, largest difference -2.7 ps (cfg_addr[4] latest), tolerance 5.0 ps, 0 misses
    timing model shift FF: 260 ports timed and 9 untimed in both, largest difference +1.6 ps (scan_out[14] latest), tolerance 5.0 ps, 0 misses
    abstract check failed on the damaged copy, as it must
    timing model check failed on the damaged copy, as it must

The routed DEFs are the recorded files: release 1.0's
``893a7c7cdb352cc8...``, release 1.1's ``a9c82409bd181527...`` and the
derivative's ``47ae0c6d21336308...``, which the recorded run of the
derivative (eb40fd2) judged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - Setup slack, functional, SS / TT / FF
     - +46.3 / +271.5 / +307.2 ps
     - +46.3 / +270.5 / +307.4 ps
     - +43.1 / +224.2 / +272.0 ps
   * - Hold slack, SS / TT / FF
     - +26.1 / +14.3 / +9.7 ps
     - +26.2 / +14.3 / +9.7 ps
     - +22.7 / +11.5 / +8.0 ps
   * - Latency, throughput
     - 15 cycles, 1.125 Gpixel/s
     - 15 cycles, 1.125 Gpixel/s
     - 15 cycles, 2.2497 Gpixel/s
   * - Placed cells, utilization
     - 43,963, 54.9%
     - 44,029, 54.9%
     - 61,596 (155 spares), 56.3%
   * - Power, IR drop
     - 36.9 mW, 1.48%
     - 36.9 mW, 1.48%
     - 46.7 mW, 1.42%
   * - Coverage (lines, branches), mutants
     - 99.7%, 98.8%; 29 of 30, 20 of 20
     - 99.7%, 98.8%; 29 of 30, 20 of 20
     - 99.7%, 98.8%; 29 of 30, 20 of 20

CI
--

CI (``.ci/run``, which runs ``make ci``) on a clean clone of a649467 with an
empty ``HOME`` ended ``23 passed, 0 failed`` in 16.8 minutes: release 1.x's
14 steps (``14 passed, 0 failed``) with the derivative's 9 beside them
(``9 passed, 0 failed``).

Not run or not checked: the lanes' clusters are held by the layout's regions
and judged from pictures, not by a check; TT is timed by sign-off alone; the
timing models were checked against each flat block, not in a top.
