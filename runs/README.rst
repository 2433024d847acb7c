Runs
====

Each run that decided something has a record beside this table. WNS and TNS
are setup at the SS corner, hold at FF; a dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - LANES=2 trial
     - db247e8
     - placement
     - +43.1
     - 0
     - -
     - -
     - -
     - 59,249
     - 8,773 + 4,213 SRAM
     - Lane count from the first synthesis
   * - LANES=1 trial
     - db247e8
     - placement
     - +56.2
     - 0
     - -
     - -
     - -
     - 42,885
     - 6,649 + 4,213 SRAM
     - Lane count from the first synthesis
   * - first whole sign-off
     - 07732b3
     - sign-off
     - +41.2
     - 0
     - +11.7
     - 0
     - 0
     - 48,950
     - 7,203 + 4,213 SRAM
     - First whole sign-off run
   * - sign-off pass
     - 513c9f5
     - sign-off
     - +41.1
     - 0
     - +11.6
     - 0
     - 0
     - 48,950
     - 7,203 + 4,213 SRAM
     - Whole sign-off run: SIGNOFF PASS
   * - sign-off repeat
     - 7042918
     - sign-off
     - +41.1
     - 0
     - +11.6
     - 0
     - 0
     - 48,950
     - 7,203 + 4,213 SRAM
     - Whole sign-off run: SIGNOFF PASS
   * - closure, first whole run
     - cfabbc5
     - sign-off
     - +70.1
     - 0
     - +11.0
     - 0
     - 0
     - 44,146
     - 6,829 + 4,213 SRAM
     - Whole sign-off after the closure work: eight checks failed, fixed before the next run
   * - closure sign-off
     - 9bd5ec6
     - sign-off
     - +46.3
     - 0
     - +9.7
     - 0
     - 0
     - 43,963
     - 6,794 + 4,213 SRAM
     - Whole sign-off after the closure work: SIGNOFF PASS
   * - release 1.0
     - e50edca
     - sign-off
     - +46.3
     - 0
     - +9.7
     - 0
     - 0
     - 43,963
     - 6,794 + 4,213 SRAM
     - Release 1.0: SIGNOFF PASS with the release bars, hand-off checks, CI
   * - interrupt enable ECO, first whole run
     - d3b287a
     - sign-off
     - +46.3
     - 0
     - +9.7
     - 0
     - 0
     - 44,029
     - 6,802 + 4,213 SRAM
     - ECO on release 1.0: seven checks failed on the bench's case folder, fixed
   * - interrupt enable ECO, recorded
     - e9ea19c
     - sign-off
     - +46.3
     - 0
     - +9.7
     - 0
     - 0
     - 44,029
     - 6,802 + 4,213 SRAM
     - ECO on release 1.0: SIGNOFF PASS with --record, frozen and goals pass
   * - release 1.1
     - 299b3b9
     - sign-off
     - +46.3
     - 0
     - +9.7
     - 0
     - 0
     - 44,029
     - 6,802 + 4,213 SRAM
     - Release 1.1: both configurations SIGNOFF PASS with the release bars, own checks on both layouts, hand-off checks, CI
   * - derivative, pins by lane, no regions
     - not committed
     - placement
     - +72.8
     - 0
     - -
     - -
     - -
     - -
     - -
     - ``x2_derivative.rst``: lane 1's curve read among the banks in lane 0's half
   * - derivative, lane regions east of the band and reads at its west end
     - not committed
     - global route
     - -
     - -
     - -
     - 79,463
     - -
     - -
     - -
     - ``x2_derivative.rst``: GRT-0116, 4,672 nets across a cut of 3,075 tracks
   * - derivative, band and strips, regions kept through the clock tree
     - not committed
     - routed
     - +22.3
     - 0
     - +8.2
     - 2,933
     - 0
     - -
     - -
     - ``x2_derivative.rst``: clock check failed, SS insertion 351.7 ps, skew 144.6 ps
   * - derivative, regions removed before repair, spares
     - 1ba7dec, b2fd63f
     - routed
     - +31.0
     - 0
     - +8.3
     - -
     - 0
     - -
     - -
     - ``x2_derivative.rst``: clock 205 to 216 ps; first sign-off failed hold at input ports (-5.1 ps FF) and the run count
   * - derivative, port hold margin
     - 09342ef, 0bf4550
     - sign-off
     - +43.1
     - 0
     - +8.0
     - 1,854
     - 0
     - 61,384
     - 9,110 + 4,213 SRAM
     - ``x2_derivative.rst``: every check passes but ``record``, own checks pass
   * - release 2.0
     - a649467
     - sign-off
     - +43.1
     - 0
     - +8.0
     - 0
     - 0
     - 61,596
     - 9,110 + 4,213 SRAM
     - Release 2.0: all three configurations SIGNOFF PASS with the release bars, own checks on all three layouts, hand-off checks
   * - release 2.1 ECO, first net pick
     - working tree before 1c62e93
     - ECO stage
     - +35.6 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0
     - 61,596
     - 9,110 + 4,213 SRAM
     - ``x2_commit_done.rst``: sign-off ``equiv`` failed; the reset net picked was ORed with an address decode
   * - release 2.1 ECO
     - 1c62e93
     - sign-off
     - +43.1
     - 0
     - +8.0
     - 0
     - 0
     - 61,596
     - 9,110 + 4,213 SRAM
     - ``x2_commit_done.rst``: every check passes but ``record``, own checks, spare check and mask comparison pass; 43 nets rerouted
   * - release 2.1
     - 9a1f7e3
     - sign-off
     - +43.1
     - 0
     - +8.0
     - 0
     - 0
     - 61,596
     - 9,110 + 4,213 SRAM
     - Release 2.1: all four configurations SIGNOFF PASS with the release bars, own checks on all four layouts, hand-off checks
   * - 1.25 GHz grade, trial
     - 8980903
     - placement
     - +53.2
     - 0
     - -
     - -
     - -
     - 43,290
     - 6,707 + 4,213 SRAM
     - ``speed_grade_1g25.rst``: 6,513 um2 at synthesis with scan flops, every stage in LVT with repair alone, no RTL change
   * - 1.25 GHz grade, first layout
     - before 8980903 (the pin placer's own pins)
     - sign-off
     - +36.4
     - 0
     - +9.1
     - 0
     - 0
     - 44,817
     - 6,898 + 4,213 SRAM
     - ``speed_grade_1g25.rst``: every check passes but ``frozen`` (171 pins off release 1.1's) and ``record``
   * - 1.25 GHz grade
     - 8980903
     - sign-off
     - +34.9
     - 0
     - +8.3
     - 0
     - 0
     - 44,904
     - 6,923 + 4,213 SRAM
     - ``speed_grade_1g25.rst``: SIGNOFF PASS, 29 checks, figures recorded; own checks and hand-off checks pass
   * - release 3.0
     - 36a85cf
     - sign-off
     - +34.9
     - 0
     - +8.3
     - 0
     - 0
     - 44,904
     - 6,923 + 4,213 SRAM
     - Release 3.0: all five configurations SIGNOFF PASS with the release bars, own checks on all five layouts, hand-off checks
   * - Low-power base, trial
     - d2681d2
     - placement
     - +66.8
     - 0
     - -
     - -
     - -
     - 59,986
     - 8,816 + 4,213 SRAM
     - ``x2_lp.rst``: nine register gates and five SRAM gates, every clock gating check met at SS and FF
   * - Low-power base, SRAM gates as tree sinks
     - before daafa41
     - routed (flow)
     - +43.5
     - 0
     - +9.5
     - 0
     - 0
     - -
     - -
     - ``x2_lp.rst``: mean SS register arrival 227.3 ps, 14.6 ps over release 2.1's, the root drawn 21 um north
   * - Low-power base, ICGx1 SRAM gates joined after the tree
     - before daafa41
     - routed (flow)
     - +33.9
     - 0
     - +7.1
     - 0
     - 0
     - -
     - -
     - ``x2_lp.rst``: mean within 4 ps, but the mean row macros clocked at 404.8 ps with a 411 ps edge
   * - Low-power base
     - b9bf664 (layout of daafa41)
     - sign-off
     - +52.5
     - 0
     - +7.9
     - 0
     - 0
     - 62,514
     - 9,108 + 4,213 SRAM
     - ``x2_lp.rst``: 31.20 mW; every check passes but ``macros`` (the SRAM checker's upward name) and ``record``
   * - release 4.0, all six configurations
     - b02cd9a
     - sign-off
     - +52.5
     - 0
     - +7.9
     - 0
     - 0
     - 62,514
     - 9,108 + 4,213 SRAM
     - ``release_4.0.rst``: all six SIGNOFF PASS with the release bars, the five earlier DEFs as recorded, hand-off checks; own checks pass but the base's Verilator scan shift (no ICGx8DC model)
   * - release 4.0
     - 8295162
     - sign-off
     - +52.5
     - 0
     - +7.9
     - 0
     - 0
     - 62,514
     - 9,108 + 4,213 SRAM
     - ``release_4.0.rst``: the base's SIGNOFF PASS with the release bars, all 11 own checks, hand-off checks, the same routed DEF
   * - 4K base, first route
     - bcb1b4b (sum macros abutted)
     - detailed route
     - +45.4
     - 0
     - +6.7
     - 0
     - 1
     - 42,667 placed
     - 6,626 + 2,167 SRAM
     - ``4k.rst``: one M4 spacing fault at the seam of the two block sums macros; they now stand 0.96 um apart
   * - 4K base, first sign-off
     - bcb1b4b
     - sign-off
     - +56.1
     - 0
     - +7.8
     - 0
     - 0
     - 40,986 synthesized
     - 6,839 + 2,167 SRAM
     - ``4k.rst``: 24.48 mW; fails ``design`` (macro list), ``sdc`` (release 1.0's derate names no 4K macro) and ``record``
   * - 4K base
     - bdcb5ce
     - sign-off
     - +44.7
     - 0
     - +8.0
     - 0
     - 0
     - 44,276
     - 6,813 + 2,167 SRAM
     - ``4k.rst``: SIGNOFF PASS with ``--record`` (28 checks), 24.33 mW, 1.17% IR; all 14 own checks pass
   * - release 5.0, all seven configurations
     - 9973d20
     - sign-off
     - +44.7
     - 0
     - +8.0
     - 0
     - 0
     - 44,351
     - 6,813 + 2,167 SRAM
     - ``release_5.0.rst``: all seven SIGNOFF PASS with the release bars, the six earlier DEFs as recorded, every own check on all seven layouts, release 5.0's hand-off checks
   * - bench reset checks, all seven configurations
     - 35c1e4e
     - lock, design, bench, gatesim
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_reset_timing.rst``: the released netlists rebuilt (every routed DEF as recorded), all four checks pass on each, the damaged copy with a deeper reset tree fails
   * - release 4.0 laid out from the mended source, first route
     - a4f27cd
     - detailed route
     - -
     - -
     - -
     - 0 (136% at the tightest area)
     - 21
     - -
     - -
     - ``register_port_reset.rst``: M6 shorts along the west mean SRAM's edge; global routing now holds back tracks over it
   * - release 2.1 as a metal-only ECO on the new release 2.0
     - 6d247d3
     - sign-off equiv
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``register_port_reset.rst``: 17 table registers of lane 1 differ from the patched RTL's synthesis; release 2.1 laid out from source instead
   * - release run of the mended register port, release 1.0
     - 6d247d3
     - sign-off
     - +86.0
     - 0
     - +4.6
     - 0
     - 0
     - 44,063
     - 6,810 + 4,213 SRAM
     - ``register_port_reset.rst``: SIGNOFF PASS with the release bars, own checks pass
   * - release run of the mended register port, release 1.1
     - 6d247d3
     - sign-off
     - +86.0
     - 0
     - +4.6
     - 0
     - 0
     - 44,129
     - 6,818 + 4,213 SRAM
     - ``register_port_reset.rst``: SIGNOFF PASS with the release bars, own checks pass
   * - release run of the mended register port, release 2.0
     - 6d247d3
     - sign-off
     - +52.4
     - 0
     - +4.8
     - 0
     - 0
     - 61,955
     - 9,101 + 4,213 SRAM
     - ``register_port_reset.rst``: SIGNOFF PASS with the release bars, own checks pass
   * - release run of the mended register port, release 2.1
     - 5523239
     - sign-off
     - +60.5
     - 0
     - +7.8
     - 0
     - 0
     - 61,729
     - 9,097 + 4,213 SRAM
     - ``register_port_reset.rst``: SIGNOFF PASS with the release bars, own checks pass
   * - release run of the mended register port, release 3.0
     - 5523239
     - sign-off
     - +34.3
     - 0
     - +9.2
     - 0
     - 0
     - 44,864
     - 6,889 + 4,213 SRAM
     - ``register_port_reset.rst``: SIGNOFF PASS with the release bars, own checks pass
   * - release run of the mended register port, release 4.0
     - 5523239
     - sign-off
     - +47.8
     - 0
     - +7.2
     - 0
     - 0
     - 62,064
     - 9,086 + 4,213 SRAM
     - ``register_port_reset.rst``: SIGNOFF PASS with the release bars, own checks pass
   * - release run of the mended register port, release 5.0
     - 5523239
     - sign-off
     - +51.1
     - 0
     - +6.7
     - 0
     - 0
     - 44,351
     - 6,840 + 2,167 SRAM
     - ``register_port_reset.rst``: SIGNOFF PASS with the release bars, own checks pass

The closure work has five more records: the cell growth by class with the
flow runs that judged each hold fix, the worst paths by stage, the stage
picture of the layout, the ECO stage and tool hooks, and the scan shift in
both simulators. The interrupt enable ECO has its own record
(``eco_irq_enable.rst``), and release 1.1 its release record
(``release_1.1.rst``). The two-lane derivative has its run record
(``x2_derivative.rst``) and release 2.0 its release record
(``release_2.0.rst``). The commit-done ECO of release 2.1 has its run record
(``x2_commit_done.rst``) and release 2.1 its release record
(``release_2.1.rst``), and the derivative's port hold reference its own
(``port_hold_reference.rst``). The 1.25 GHz grade of release 3.0 has its run
record (``speed_grade_1g25.rst``) and release 3.0 its release record
(``release_3.0.rst``). The clock gate checks and the lock-step bench of release
4.0 have their record (``x2_lp_checks.rst``). Release 2.1's power by group, from
its sign-off run, is in ``power_groups_2.1.txt``. The early power estimate of the
release 4.0 base, calibrated on release 2.1, has its run record
(``x2_lp_early_power.rst``). The 4K base of release 5.0 has its run record
(``4k.rst``) and release 5.0 its release record (``release_5.0.rst``). The bench's reset checks have their runs on all seven configurations
(``bench_reset_timing.rst``). The mend of the register port for short
register clock resets, the new layouts of every release and their release
runs have their record (``register_port_reset.rst``).
