Release 4.0
===========

Release 4.0 of Sokcho-DM is commit 8295162: the two-lane block at reduced
power (plan, Release 4.0; run record ``x2_lp.rst``), beside releases 1.0,
1.1, 2.0, 2.1 and 3.0, which the same commit rebuilds and signs off. It was
signed off in two runs from clean clones: the whole run of all six
configurations at b02cd9a, and the base's own sign-off and checks at the
release commit, which adds a cell model that one of the base's checks
lacked at b02cd9a.

Commands
--------

On a clean clone of b02cd9a, with an empty build folder and an empty
``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--release     119 minutes
    make eco-handoff THREADS=8                        release 1.0's and 1.1's hand-offs
    make x2-handoff THREADS=8                         release 2.0's hand-off
    make cd-handoff THREADS=8                         release 2.1's hand-off, spare list and mask list
    make 1g25-handoff THREADS=8                       release 3.0's hand-off and the abstract against release 1.1's
    make lp-handoff THREADS=8                         release 4.0's hand-off and the abstract against release 2.1's

A first attempt at b02cd9a ran with CI beside it on a second clone. The
machine ran out of memory, the kernel killed two of sign-off's Yosys runs,
and release 1.0's ``rtl`` check failed on ``yosys exited with -9``. That run
was stopped, and the run above had the machine to itself; CI at b02cd9a had
passed (below).

On a clean clone of the release commit 8295162, alone on the machine::

    make lp-signoff THREADS=8 SIGNOFF_ARGS=--release  28 minutes, release 2.1's layout included
    make lp-handoff THREADS=8

The clones lie outside the folder that holds the specification's lock, so
sign-off's ``lock`` check had nothing to compare (not applicable). ``signoff
lock`` in the working checkout gave ``LOCK PASS`` (0 of 25 locked files
missing or changed).

Verdicts
--------

At b02cd9a, with the release bars, nothing open and no pending rows::

    SIGNOFF PASS sokcho_dm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's own checks passed on the five earlier layouts: 10 on release
1.0's, 11 on release 1.1's, 11 on release 2.0's, 16 on release 2.1's and 11
on release 3.0's. On release 4.0's layout 9 of 11 passed. The scan shift in
Verilator and its failing case stopped before simulating:
``%Error-MODMISSING: ... Cannot find file containing module:
'ICGx8DC_ASAP7_75t_R'``. The Verilator run takes the flops and the clock gate
from the project's cell models (the kit's flop primitive misbehaves there),
and those held only the ICGx1. The same chains had shifted clean in the
other simulator in the same run. Commit 26271b7 adds the model
(``x2lp/verilator_cells.v``), and commit 8295162 lets ``make lp-signoff``
build release 2.1's layout first, which the base's frozen table needs when
it runs alone. Neither changes an input of any flow stage or of sign-off.

At 8295162, every one of the base's own checks passed, the Verilator scan
shift and its failing case included (11 of 11)::

    SIGNOFF PASS sokcho_dm_x2_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    scan shift: 17 passed, 0 failed
    scan shift in Verilator failed on chain 5 alone, as it must

Routed DEFs, the five earlier ones equal to their recorded releases::

    893a7c7cdb352cc8...  build/10_eco.def                  release 1.0
    a9c82409bd181527...  build/eco_irq_enable/layout.def   release 1.1
    47ae0c6d21336308...  build/x2/10_eco.def               release 2.0
    f7c66bbab9cf8db7...  build/x2_commit_done/layout.def   release 2.1
    decd2b9d49ffea08...  build/1g25/10_eco.def             release 3.0
    fd11071951234bd6...  build/x2_lp/10_eco.def            release 4.0, at b02cd9a and at 8295162

Release 4.0's clock check and hand-off checks::

    ok   SS insertion 272.0 ps (limit 350), at u_detail.u_mean_ram_1.u_macro/clk
    ok   SS skew 54.5 ps (limit 80), earliest 217.5 ps at g_lane[1].u_lane.u_rgb_to_lms.m_sum_s03_q[13]$_DFF_P_/CLK
    ok   SS mean register arrival 215.7 ps, reference 212.7 ps, +3.0 ps (window 10)
         FF mean register arrival 126.6 ps, reference 124.6 ps, +2.0 ps
    abstract check: passed
    timing model func SS: 244 ports timed and 25 untimed in both, largest difference -2.9 ps (cfg_addr[8] latest), tolerance 5.0 ps, 0 misses
    timing model func FF: 244 ports timed and 25 untimed in both, largest difference +1.9 ps (m_axis_tuser latest), tolerance 5.0 ps, 0 misses
    abstracts: size 220.32 x 111.24, 273 pins, equal in size and pins
    abstract comparison failed on moved_pin, as it must
    abstract comparison failed on pin_layer, as it must

Sign-off's figures for release 4.0: setup +52.5 / +218.4 / +267.9 ps and
hold +20.9 / +10.6 / +7.9 ps at SS / TT / FF, 62,514 placed cells, 31.20 mW,
IR drop 0.81%, coverage 99.7% and 98.77%, mutants 29 of 30 and 20 of 20.
Sign-off's ``record`` check passed on all six against ``runs/signoff.csv``.

CI
--

On a clean clone of b02cd9a with an empty ``HOME``, beside the first
attempt above: 50 steps, 50 passed, 0 failed in 24.1 minutes.
On a clean clone of the release commit 8295162 with an empty ``HOME``, after
the base's sign-off and with the base's record targets beside it: 50 steps,
50 passed, 0 failed in 18.1 minutes.
