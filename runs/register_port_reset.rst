Register port after a short register clock reset
================================================

A write raised in the first ``cfg_clk`` cycle after a short ``cfg_rst_n``
pulse was carried out twice on every release up to 05125e1. The interface
(Resets) asks that such a write is carried out once and holds, and that its
acknowledge carries the register's value from before the write. This record
gives the cause, the mend, the test that finds the fault, and the layout and
sign-off of every release at 6d247d3.

Cause
-----

The register clock reset passes two synchronizer flops, the tree's root and
its leaf, and acts at the fifth ``cfg_clk`` edge after the port falls. Until
then the register clock half of the port still latched and sent requests.
After a pulse that one or two edges sampled low, a request raised in the
first cycle after the pulse was latched at the fourth edge or earlier and
carried out on ``pclk``. The reset then cleared the latch and started the
handshake's hold, and the host, still holding the request, had it latched
again when the hold ended. The acknowledge carried the written value, and a
commit written so was taken twice. After a longer pulse the reset acts
before the first request after it is sampled, and the pixel clock side was
right.

Mend
----

``reset_sync`` has a second output, ``coming``, high while the synchronized
port is low or the root flop is set, and the register clock half latches no
request while the register clock reset's ``coming`` is high (a4f27cd). With
a pulse that one edge samples low, ``coming`` blocks the third and fourth
edges and the reset itself every edge from the fifth on, so the request
waits for the hold and is carried out once. Acknowledges of transfers sent
before the pulse still come. The interface (Resets) and the plan (Reset
handshake) say when the port stops taking requests.

Test
----

``tb/port_reset_tb.sv`` connects to the top by its ports. For ``cfg_rst_n``
pulses of 1.5 to 3 cycles, falling at several phases of ``cfg_clk`` and with
``pclk`` at several phases, it raises in the first cycle after the pulse a
write of ``TARGET_RANGE``, a W1C write of ``STATUS``, a write of
``MISSED_FRAMES`` and, on releases with them, of ``IRQ_ENABLE``, and a
``COMMIT`` with a frame's first beat swept from 3 to 100 ns after the port
rose. Each acknowledge must carry the value from before the write and each
read back the written value, and exactly one frame must take the commit.
Pulses of ``prst_n`` and long pulses run as controls. ``make
port-reset-bench`` runs it on a configuration's RTL copy (``make
x2-port-reset-bench`` and so on), and ``make port-reset-bench-fails`` on a
copy without the mend, where it must report a double write.

The same bench on the RTL of 05125e1 (copied into a clone of that commit)
and at 6d247d3:

.. list-table::
   :header-rows: 1

   * - Configuration
     - 05125e1
     - 6d247d3
   * - ``sokcho_dm`` (1.0)
     - FAIL, 189 of 2,053 checks
     - PASS, 2,173 checks
   * - ``sokcho_dm_eco1`` (1.1)
     - FAIL, 189 of 2,055
     - PASS, 2,175
   * - ``sokcho_dm_x2`` (2.0)
     - FAIL, 189 of 2,055
     - PASS, 2,175
   * - ``sokcho_dm_x2_eco1`` (2.1)
     - FAIL, 214 of 2,553
     - PASS, 2,763
   * - ``sokcho_dm_1g25`` (3.0)
     - FAIL, 185 of 2,061
     - PASS, 2,175
   * - ``sokcho_dm_x2_lp`` (4.0)
     - FAIL, 214 of 2,553
     - PASS, 2,763
   * - ``sokcho_dm_4k`` (5.0)
     - FAIL, 189 of 2,055
     - PASS, 2,175

The first misses on release 1.0's RTL, and the commit on release 2.1's::

    cfg_rst_n pulse of 1.50 cycles falling 0.07 ns after an edge: write of 0abc0123 to 011
      acknowledged with 0abc0123, the value it leaves, not 0fff0000 from before it: carried out twice
    cfg_rst_n pulse of 1.62 cycles falling 0.07 ns after an edge, COMMIT with a frame 9.0 ns after
      the rise: the frame took the commit and COMMIT still reads 1 after cfg_ack: carried out twice

The damaged copies at 6d247d3 fail as they must (``PORT RESET FAIL: 189 of
2053 checks failed`` on release 1.0's RTL, 189 of 2,055 on the derivative's).
On the mended RTL the acknowledge comes 80 to 90 ns after ``cfg_rst_n``
rises (80 to 85 ns on the grade) and 66 to 79 ns after ``prst_n`` rises.

Layouts
-------

Every release was laid out again from the mended source with ``THREADS=8``.
Three faults showed on the way, each mended before the release run.

* Release 4.0's detailed route ended with 21 violations (M6 shorts, EOL and
  V5 cut spacing) along the west edge of ``u_mean_ram_0``, and a second
  router call from those wires stayed at 21. Global routing had put up to
  136% of what detailed routing can fill at the corner south-west of that
  SRAM, and 718 nets crossed it on M5 to M7: read words of the three eastern
  mean SRAMs running west to the capture registers, and curve bank write
  logic placed beside it. Release 4.0 as first built has the same hot spot
  (138%, global route at 05125e1) and closed by chance. Global routing now
  holds back half the M5 and M6 tracks over that SRAM and 6 um round its
  west and south sides (``x2lp/route_adjustments.tcl``), and the route
  closes with no violation (6c59073).
* The pin placer orders each edge's pins by the netlist, so the new netlist
  moved 170 of release 1.0's 199 signal pins and 156 of release 2.0's 271,
  and with them the abstracts of releases 1.1 and 2.1 and the pins that
  releases 3.0 and 4.0 are frozen to. The floorplans of releases 1.0 and 2.0
  now move every pin onto its first place (``flow/pins.txt``,
  ``x2/pins.txt``, written from the floorplans that 05125e1 builds and equal
  to ``1g25/pins.txt`` and ``x2lp/pins.txt``), 42c539b.
* The port buffers were dont-touch but not fixed, and on release 2.0's
  layout the legalizer of the clock tree stage moved some up to 62 um
  inward (``scan_out[7]``; ``scan_en`` 12.6 um). The timing models then
  missed flat timing on ``scan_en`` by 7.6 ps (func, SS) against the 5 ps
  tolerance. The place stage now fixes them, and every port buffer of the
  seven layouts stays within 2.9 um of its pin (6d247d3).

* Release 2.1's metal-only ECO went in on the new release 2.0 layout
  (``spare_group_1_06`` and ``spare_group_0_06`` for the two flops, 15 spare
  gates, no cell added, moved or resized), but sign-off's ``equiv`` failed:
  17 of 9,954 registers' next states (``base_s06_q`` and ``rise_s06_q`` of
  lane 1's ``u_encode_s``) differ from the patched RTL's synthesized netlist.
  They are the segment table's outputs. Rows 384 to 511 of that table are
  never read, since the exponent stays below 24, and the layout (release
  2.0's synthesis) and the patched RTL's own synthesis fill them unalike; a
  register-by-register proof takes the exponent registers as free and sees
  the difference. Synthesis of the patched RTL with the choices of release
  2.0's run (105 of 105 operators followed) gave the same 17, and release
  2.0's layout passes ``equiv`` against its own synthesis. The first release
  2.1 passed because both syntheses filled the rows alike. Release 2.1 is now
  laid out from its source with release 2.0's flow, floorplan, pins and
  spares (f76111a); the ECO stage is kept outside the build
  (``eco/commit_done/metal_eco.mk``) and runs at 05125e1.

Release 1.1's ECO was run again on the new release 1.0. It removes no start
cell and puts the eight enable flops on ``clknet_leaf_19_pclk`` in chain 11
(538 flops) and ``irq_q`` on ``clknet_leaf_16_pclk`` in chain 10 (530), both
chains uninverted. The bounds from the synthesized cones are 238 cells added,
177 removed and 855 nets (``make eco-difference``).

The clock trees came out differently. The mean ``pclk`` arrival at the
registers at SS is 183.9 ps on releases 1.0 and 1.1 (173.7 ps on their first
layouts) and 197.9 ps on release 2.1 (212.7 ps on its first layout, 212.9 ps
on the new release 2.0), whose tree has one level less (path depth 5 to 6,
335 leaf buffers, against 6 to 7 and 243 on release 2.0). Releases 3.0 and
4.0 stay within 10 ps of the first layouts' 173.7 and 212.7 ps (174.6 and
214.4 ps), which their clock checks hold. A top that was balanced to the
first layouts must take the new figures for releases 1.0, 1.1 and 2.1.

Release runs
------------

The sign-off runs with the release bars went in two parts, each in its own
clean clone with an empty ``HOME`` and ``THREADS=8``:

* a clone of 6d247d3, ``make signoff SIGNOFF_ARGS=--release``: releases 1.0,
  1.1 and 2.0 with their own checks, 61 minutes; then stopped, since release
  2.1's configuration at that commit was the metal-only ECO's;
* a clone of 5523239, ``make cd-signoff 1g25-signoff lp-signoff 4k-signoff
  SIGNOFF_ARGS=--release -k``: releases 2.1, 3.0, 4.0 and 5.0 with their own
  checks, 76 minutes (its build folder a copy of the first clone's, to which
  release 2.1's layout was added by ``make cd-final``).

Before them, the first run at 6d247d3 failed ``record`` on release 1.0:
setup slack +86.0 ps against +46.3 ps recorded, and wire length 250,480 um
against 244,847 um, outside the record's 2%. A run with ``--release`` cannot
write the record, so ``signoff run CONFIG --only
slack,routing,power,placement,size,exceptions,constrained --record`` renewed
the moved figures of each configuration in turn (5523239). Between 6d247d3
and 5523239 only release 2.1's build rules and configuration, release 4.0's
frozen path, CI and the record changed, so the first three releases' inputs
are the same at both.

Verdicts, with nothing open and no pending rows::

    SIGNOFF PASS sokcho_dm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_x2_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sokcho_dm_4k: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` had nothing to compare in a clone outside the lock's folder.

Own checks: every one passed on all seven layouts but one. Release 3.0's
``clock-check-fails`` failed, because its damaged case, a 1 ps window on the
mean arrival, passed on a layout that lies 0.9 ps from its reference. The
case now moves the reference 20 ps (d8107be); at that commit it fails on
release 3.0 (-19.1 ps) and release 4.0 (-18.3 ps), as it must.

Routed DEFs (sha256), the same in the working build::

    59a21e047650ed08  build/10_eco.def                  release 1.0
    6732a15834d6d025  build/eco_irq_enable/layout.def   release 1.1
    a95e939c8d184a8e  build/x2/10_eco.def               release 2.0
    2ac58d9fbd85bdfc  build/x2_commit_done/10_eco.def   release 2.1
    5436479f3f071dde  build/1g25/10_eco.def             release 3.0
    1702d12bbfcb5125  build/x2_lp/10_eco.def            release 4.0
    2d184f8754d88379  build/4k/10_eco.def               release 5.0

Every signal pin of releases 1.0 to 4.0 lies on its first release's shape,
and the hand-off checks of all seven passed in the working build (models
within 2.3 to 2.7 ps of flat timing; the abstracts of 1.1, 2.1, 3.0 and 4.0
equal to the releases they replace).

Before and after
----------------

Sign-off figures of each release's first layout (its release record) and of
the present one. Setup at SS, hold at FF, ``pclk`` mean register arrival at
SS from our clock check.

.. list-table::
   :header-rows: 1

   * - Release
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop
     - Placed cells
     - Mean pclk (ps)
   * - 1.0
     - +46.3 / +86.0
     - +9.7 / +4.6
     - 36.9 / 37.1
     - 1.48% / 1.47%
     - 43,963 / 44,063
     - 173.7 / 183.9
   * - 1.1
     - +46.3 / +86.0
     - +9.7 / +4.6
     - 36.9 / 37.2
     - 1.48% / 1.47%
     - 44,029 / 44,129
     - 173.7 / 184.1
   * - 2.0
     - +43.1 / +52.4
     - +8.0 / +4.8
     - 46.7 / 46.4
     - 1.42% / 1.41%
     - 61,596 / 61,955
     - 212.7 / 212.9
   * - 2.1
     - +43.1 / +60.5
     - +8.0 / +7.8
     - 46.7 / 46.7
     - 1.42% / 1.41%
     - 61,596 / 61,729
     - 212.7 / 197.9
   * - 3.0
     - +34.9 / +34.3
     - +8.3 / +9.2
     - 40.4 / 40.2
     - 1.59% / 1.51%
     - 44,904 / 44,864
     - 177.8 / 174.6
   * - 4.0
     - +52.5 / +47.8
     - +7.9 / +7.2
     - 31.2 / 30.9
     - 0.81% / 0.85%
     - 62,514 / 62,064
     - 215.7 / 214.4
   * - 5.0
     - +44.7 / +51.1
     - +8.5 / +6.7
     - 24.3 / 24.5
     - 1.17% / 1.17%
     - 44,351 / 44,351
     - 183.0 / 180.4

Not checked or left open
------------------------

* The port reset bench runs on the RTL only, in our own simulator and in CI,
  not in sign-off's bench (the locked one) nor on the netlists. Its phases
  are a fixed sweep, and it does not cover a ``prst_n`` pulse under two
  cycles or a request held across a pulse.
* The mean ``pclk`` arrival moved by +10.2 ps on releases 1.0 and 1.1 and by
  -14.8 ps on release 2.1 against their first layouts; nothing holds them to
  the first figures, and the integration notes give the new ones.
* Release 1.0's hold at FF in sign-off is +4.6 ps (``cfg_wdata[23]`` into
  the request latch), where the flow repaired to +6.3 ps; the 6 ps that the
  flow keeps for flat timing at the top is not met there by sign-off's
  reckoning.
* ``make exception-table``, the stage and lane pictures and ``make
  worst-paths`` were not run on the new layouts; the plan's exception table
  names release 1.0's first layout as its source.
* The region that release 4.0's global routing holds back was set from one
  layout's congestion report and route.

CI
--

``.ci/run`` on a clean clone of 3c406f2 with an empty ``HOME`` gave ``68
passed, 0 failed`` in 18.3 minutes, after the release runs.
