Sokcho-DM design review
=======================

The plan was reviewed before any design work by reading it against the
requirements. Each finding below comes with the case that showed it, and
the plan was changed as the fix column says. The last column names the test
or run that shows the fix holding. A row whose test has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The two halves of the register handshake were reset only by their own
       domain. After an odd number of transfers a register clock reset
       alone clears the request toggle while the pixel side keeps its copy,
       so the last write is repeated, and the stale acknowledge is taken as
       the answer to the next request. A pixel clock reset alone repeats the
       last write into freshly reset registers.
     - Each reset reaches both halves through a synchronizer. No request is
       sent and no acknowledge given while either domain is in reset. A
       request held at a pixel clock reset is sent again afterwards, one in
       flight at a register clock reset is dropped.
     - Bench runs ``reset_pixel`` and ``reset_config``: each reset alone in
       mid-traffic after an odd and an even number of transfers, and an
       access in the first cycle after each reset.
   * - DR-2
     - serious
     - Active registers loaded from the shadows at every start of frame, so
       a host rewriting the 16 saturation gains across a frame start gave
       one frame half old and half new gains, and each stage loading on its
       own start-of-frame cycle could split an update across two frames.
     - A commit sets a pending flag that is sampled with the start-of-frame
       beat at stage 0 and travels with it. Every active set loads only on
       that flagged beat. A commit in the sampling cycle counts for the next
       frame.
     - Bench run ``regport``: multi-word updates whose commit lands before,
       in and after the sampling cycle; each frame matches the model with
       all-old or all-new settings.
   * - DR-3
     - serious
     - The four 256x64 SRAMs with three 10 um channels needed 96.9 um
       against 72.1 um of room above stages 8 to 11, and their 42 um height
       left 9.5 um of the north half for lane 1 and the blur.
     - A larger core from the measured areas. The mean SRAMs form two facing
       pairs that share their pin channels (about 87 um), the block sums
       SRAM moves to the north-west corner, and the blur strip runs under
       the row.
     - Floorplan target check (``make check`` after placement, ``make
       routed-check`` after routing): macro positions, orientations,
       channels and pin sides all pass; layout picture in the runs folder.
       Global routing ends with no overflow.
   * - DR-4
     - serious
     - Choosing LANES by the placed count nearest 50,000 could pick one lane
       after an ordinary miss in the estimate, which halved throughput
       against a goal of two pixels a cycle.
     - The throughput goal is per lane, so either setting runs at full rate.
       The first synthesis records the counts of both settings and the
       choice.
     - Lane count record: one lane places 42,885 cells and two lanes 59,249,
       so one lane is nearer 50,000. Bench run ``workload`` prints 1.0 pixel
       a cycle on 1 lane, at full rate.
   * - DR-5
     - serious
     - Stages cut at unit boundaries left light stages (a round and
       saturate alone, an output register fed only by buffers) 300 to
       600 ps above the worst, against a spread of 120 ps.
     - Stages cut at equal logic depth, no round and saturate alone, the
       output register loaded by the last add, first cut at a latency of
       15.
     - Per-stage slack table: 69 ps of spread after placement (lane count
       record) and 104 ps on the routed, extracted layout (``make
       routed-slack``), against 120 ps.
   * - DR-6
     - minor
     - The statistics (a sum over two words) and the curve readback were
       latched again at every frame end, so a slow host mixed two frames.
     - Readback latches only while the statistics-ready status is clear.
       The host clears it after reading, and a frame end that finds it set
       counts a missed frame.
     - Bench run ``readback``: a slow host reads across a frame end and gets
       one frame's values and a missed-frame count.
   * - DR-7
     - minor
     - An average cell of 0.13 um2 left too little for the scan flops
       (12,800 at 0.365 um2), so the core was 2,000 um2 short.
     - Per-cell areas in the outline formula.
     - First synthesis: 6,473 um2 of cells with scan flops and 4,213 um2 of
       SRAM give the fixed 200.88 x 100.44 um core (plan, Floorplan).
   * - DR-8
     - minor
     - The fit needs up to 4,096 cycles, but back-to-back test frames left 2,
       so the second frame never saw a fitted curve, and the overrun bit was
       set at the first start of frame after every reset.
     - A minimum vertical blanking of 4,200 cycles. The workload puts it
       between its frames, and pixels per cycle is counted over each
       frame's beats. Overrun only when a fit is running at the swap.
     - Bench runs ``workload`` (second frame through the fitted curve) and
       ``overrun`` (short blanking keeps the old curve and sets the bit).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - A pixel clock reset pulse of 3 ns falls between two register clock
       edges. The pixel half of the handshake resets, the register half does
       not, so a write in flight is acknowledged but lost, or with the port
       idle the last access runs twice.
     - Each domain keeps a hold flag that stretches its reset until the
       other half has confirmed through a synchronizer that it is in reset
       too.
     - Bench run ``reset_pixel``: the 3 ns pulse with a write in flight and
       with the port idle.
   * - R2-2
     - serious
     - Shadow writes that the host makes after a commit but before the next
       start of frame leak into the committed update, so the frame shows a
       mixture of two updates.
     - From the commit until the last active set has loaded, shadow writes
       are refused and set ``WRITE_LOCKED``. A commit not yet taken can be
       withdrawn.
     - Bench run ``regport``: writes while the commit is busy, and a
       withdraw.
   * - R2-3
     - serious
     - A pixel clock reset released with part of a line left makes the
       partial line count as the first line of a block row, and the next
       line reads block sums left from before the reset.
     - Beats after a reset are outside a frame until the next start of
       frame: Ib equals I, and block sums, means, statistics and fit stay
       idle. All position counters start at that start of frame.
     - Bench run ``reset_pixel``: release in mid-line, then a clean frame.

Review of the routed design
---------------------------

The routed block that first signed off (commit 513c9f5) was read with its
sign-off reports, the closing notes of that work and the layout. Each
finding below was fixed at its cause or is left open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C-1
     - minor
     - The test enable of curve bank 0's clock gate stuck at 1 survived the
       mutants: every register behind a gate also has its own enable, so a
       gate that passes every edge changes no output, only power.
     - A checker bound to each clock gate fails a run when a gate passes an
       edge with its enable and ``scan_en`` low, and the workload prints each
       gate's gated, enabled and clock edge counts. Sign-off's bench refuses
       binds, and its mutant runs use a flat netlist, so the survivor stays:
       29 of 30.
     - ``make bench-checks``, ``make bench-gates``, ``make bench-checks-fails``
       (the stuck test enable fails), all in CI.
   * - C-2
     - minor
     - The scan shift bench failed every chain under Verilator and passed in
       the team's simulator.
     - The kit's flop primitive updates at once under Verilator, so about
       half the scan links took the new value on the same edge. Verilator
       builds take the scan flops and clock gate from our own models with
       nonblocking state. Shift hold is met at every corner.
     - ``make scan-sim-verilator`` and its failing case, in ``make signoff``;
       run record of the scan shift simulators.
   * - C-3
     - note
     - No record showed the worst paths or what limits stages 8 and 15.
     - Worst setup paths at SS and hold at FF in both modes, with stages;
       stage 8 is limited by logic depth (phase decode, tap multiplexers,
       carry-save sum), stage 15 and stage 5 are short stages.
     - ``make worst-paths``; run record of the worst paths.
   * - C-4
     - moderate
     - The routed block had 20% more cells than synthesis, 5,890 of them
       hold cells, nine in ten on scan links that crossed clock leaves.
     - Chains reordered by leaf once the tree stands, and one hold margin of
       6 ps in place of 15, 15 and 10. Routed cells 48,955 to 43,968, hold
       cells 5,890 to 979, with sign-off hold met at SS, TT and FF. The test
       method (launch-off-capture) is in the plan; the scan enable keeps the
       one-period bound that the specification sets.
     - ``make cell-growth``; run record of the cell growth; whole sign-off.
   * - C-5
     - minor
     - The plan claimed west-to-east stage columns and the mean SRAM row
       above stages 8 to 11, and no picture showed either.
     - A picture coloured by stage shows the lane climbing north in the west
       third and the row above the curve banks and the local detail. The
       worst path stays inside one cluster, so the plan was corrected and no
       region added.
     - ``make stage-picture`` and its failing case; run record of the stage
       picture.
   * - C-6
     - minor
     - Equivalence took an unknown of the RTL as any value, where the PQ
       encode index could read past the 384-entry table.
     - The plan derives the bound (at most 383 for a 24-bit value); a checker
       bound to the encode unit asserts it in every bench run once the index
       register is loaded.
     - ``make bench-checks`` and its damaged copy (exponent forced to 24),
       in CI.
   * - C-7
     - minor
     - The two read-before-write assertions of the local detail fired from 5
       of 30 random start states before the reset acted.
     - The assertions and the flags only they read left the RTL. The bench's
       checker holds the same rule once the module's reset has been seen, and
       never fired from the same starts.
     - ``make bench-checks`` and its two damaged copies, in CI.
   * - C-8
     - note
     - Layout scripts used the place-and-route tool's own commands and
       options, and the repair on routed wires had no stage of its own.
     - Those commands moved to a hooks file under ``tools/``. The repair on
       extracted wires is the ECO stage with its own checkpoint and a list of
       what it changed. At the split the routed DEF was the same file as
       before.
     - ``make eco``; run record of the ECO stage.

Review of release 1.0
---------------------

Release 1.0 (commit e50edca, tag ``v1.0``) was read with its sign-off
figures and run records. The layout did not change for either finding.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - minor
     - Sign-off recorded 26,056 excepted endpoints of 43,757 timed ones from
       15 exceptions, and no document said what they were, so nobody could
       tell whether any pixel-path endpoint went untimed.
     - A script counts the endpoints that each exception of both modes
       covers on the routed layout, by class, and fails when an exception
       other than the scan input bound covers a pixel-path endpoint. The
       plan lists the 15 exceptions with their counts and reasons. The
       8,570 scan enable pins make up 25,710 of the total, since three
       exceptions cover them, and the counts add up to sign-off's figure.
     - ``make exception-table`` on the release 1.0 layout prints the table
       and ``exception check: passed``. ``make exception-table-fails``
       adds a false path to a tone map stage 12 register and stops with
       ``MISS func line 102 covers pixel-path endpoint ...``. Neither is in
       CI.
   * - R-2
     - note
     - The floorplan script still said that the mean SRAM row sits over the
       columns of stages 8 to 11. The stage picture had shown no such
       columns, and the row above the east half of the curve banks with
       the blur window and upsample under its east end.
     - The comment says what the picture shows, as the plan's floorplan
       section already did. No setting changed.
     - ``make floorplan`` redid the floorplan alone, and its DEF and
       database came out with the sha256 of release 1.0
       (``1e27fbd04d87...`` and ``73394e0065c9...``), so ``make eco``
       had nothing to redo. With stages 3 to 10 forced to run again (69 s),
       every stage's DEF and the routed DEF (``893a7c7cdb35...``),
       database, netlist and SPEF were the same files as in release 1.0.

Review of the release 1.1 plan
------------------------------

The plan's release 1.1 section and the interface text for ``IRQ_ENABLE``
were read by a reviewer who had no part in them, with the requirements and
without the RTL, bench or runs. The layout did not change for any finding.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - minor
     - The write acknowledge and ``irq_q`` cross on separate synchronizers.
       A W1C that clears the last enabled bit can be acknowledged while
       ``stat_irq`` is still high for up to two ``cfg_clk`` cycles, and an
       event followed by such a write can pulse ``stat_irq`` for one cycle
       while ``STATUS`` reads no enabled bit. The interface gave the
       latency only from ``STATUS``.
     - The interface says that ``stat_irq`` is not ordered with ``cfg_ack``,
       gives the two cycles, and tells the handler to return when it finds
       no enabled bit.
     - The bench's irq checks judge the level two ``cfg_clk`` edges after
       an acknowledge and allow the lag (``+test=irq_enable``).
   * - E-2
     - minor
     - After a register clock reset, ``stat_irq`` could be read to return
       when the output flop, the synchronizer or the handshake's hold
       ends, three different times.
     - The interface names the flop that the reset clears, says the
       synchronizer is not reset and the hold does not touch it, and gives
       the return from the first edge after the domain's reset ends.
     - ``+test=irq_reset`` and ``+test=reset_config`` (stat_irq low from
       the reset acting to its end).
   * - E-3
     - note
     - A pixel clock reset just after an event clears ``STATUS`` within a
       cycle, so ``stat_irq`` may not pulse. The interface said a short
       source comes only from the host's clears.
     - The sentence names the pixel clock reset too.
     - Text only.
   * - E-4
     - minor
     - Stitching a new flop ahead of the nearest flop on its leaf moves the
       end of that flop's incoming link. If that link came from another
       leaf, it now ends on a new scan input, which the plan said could not
       happen.
     - The plan says what happens: a link that crossed leaves still does,
       the count of crossing links stays as in release 1.0, and no other new
       link crosses a leaf. In release 1.1 every link that a new flop took
       came from its own leaf.
     - Sign-off's shift-mode hold passes at every corner on release 1.1's
       layout; scan shift passes in both simulators (``make eco-steps``).
   * - E-5
     - minor
     - The bounds on the change counted only the fan-in cones of the
       changed registers, while stitching also changes each new flop's
       clock leaf, scan enable net and scan link, and a new scan link may
       need a hold buffer.
     - The bounds add one hold buffer for each new link (238 cells) and the
       27 nets that stitching touches (855 nets). Nets that the router moves
       as neighbours are not in the count.
     - ``make eco-difference``; sign-off's goals on release 1.1.
   * - E-6
     - note
     - Chain 11 grows to 538 flops, so the plan's 529 or 530 no longer
       holds, and chain 10's inversion changes. The longest shift grows by 8
       cycles (5.30 to 5.38 us at 10 ns).
     - The plan's Scan section and the integration notes give the lengths
       and inversions of chains 10 and 11 in release 1.1.
     - ``make scan-sim`` on the ECO layout prints 538 flops for chain 11 and
       530 for chain 10, neither inverted.

Review of release 1.1
---------------------

Release 1.1 (commit 0dcbf93) was rebuilt from a clean clone with an empty
``HOME`` and no lock folder, and ``make signoff SIGNOFF_ARGS=--release`` gave
SIGNOFF PASS for both configurations with the recorded routed DEFs. That run
took 71 minutes, so run times in the README are given as the figure of a
named run.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V-1
     - minor
     - The README's ECO size row and the run record's frozen check section
       quoted the bounds of an earlier run (237 cells, 840 nets), while
       release 1.1's configuration holds 238 and 855.
     - Both quote the release run's goal lines.
     - The release 1.1 record.
   * - V-2
     - minor
     - The plan recommends spares for a later base, and release 1.x has none.
     - The two-lane derivative, a new base, carries them (plan, Release
       2.0, Spares).
     - The derivative's spare list and its floorplan check.

Review of the derivative's plan
-------------------------------

The plan's section for the two-lane derivative was reviewed before any work
on the derivative, against the requirements and the release 1.x design.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DX-1
     - serious
     - Two lanes were set only at synthesis. The top, the bench, the
       Makefile's default and the design description stayed at one lane, so
       sign-off's RTL bench, coverage and mutants would judge a one-lane
       design, and a build left at the default would sign off at
       1.125 Gpixel/s with every per-lane goal met.
     - The derivative's top ``sokcho_dm_x2`` has no lane parameter (a local
       constant of 2), and its bench, model, case generator, design
       description and make rules know two lanes only. Its limits hold
       ``bench_lanes`` at 2 and the throughput at 2.249 Gpixel/s or more.
     - The derivative's sign-off (``bench_lanes`` and
       ``throughput_gpixel_s`` goals, equivalence with 72-bit ports).
   * - DX-2
     - serious
     - Release 1.0's feed points stop at x = 197.5 um and y = 91.1 um, so on
       the derivative's larger die the east M7 column and the north M8 row
       would have no source, and the IR figure would be for a grid the SoC
       will not have.
     - The feed points are made from the derivative's routed grid into
       ``signoff/sokcho_dm_x2.power_sources.toml`` (189 points, to
       x = 218.1 um and y = 103.1 um), which only its configuration
       includes.
     - The derivative's sign-off ``ir`` check; ``make x2-signoff`` fails if
       the committed file differs from the layout's.
   * - DX-3
     - serious
     - Spare flops and gates written into the RTL would be dead code that
       coverage cannot reach and mutants cannot kill.
     - Spares are placed by the layout (``x2/spares.tcl``), with tied
       inputs and open outputs, in no chain, listed with their places.
     - Equivalence and function checks of the derivative; the floorplan
       check (spares on no chain); the integration notes' spare list.
   * - DX-4
     - minor
     - A 120,000-cell ceiling would loosen the specification's 100,000.
     - The ceiling stays 100,000.
     - Sign-off ``cells``.
   * - DX-5
     - minor
     - Scripts fixed to release 1.0's outline, top and build folder would
       rerun release 1.0's stages if edited for the derivative, and could
       change its routed DEF, which is release 1.1's frozen start.
     - The derivative builds in ``build/x2`` with its own floorplan script;
       shared scripts take release 1.0's values by default, and every new
       step (fences, spares, port margins, SLVT filler) acts only where the
       design has it.
     - Release 1.0's routed DEF rebuilt after the flow changes:
       sha256 893a7c7cdb35..., unchanged.
   * - DX-6
     - minor
     - Release 1.0's crossing list names the old interrupt source.
     - The derivative's configuration takes release 1.1's list
       (``u_registers.irq_q``).
     - Sign-off ``crossings`` on the derivative.
   * - DX-7
     - minor
     - CI at 20 minutes would about double with the derivative's bench,
       mutants, placement and equivalence.
     - CI's time is recorded, aiming at 40 minutes or less.
     - The CI run recorded in the README.
   * - DX-8
     - minor
     - Software that keys ``IRQ_ENABLE`` on ``ID`` 0x5344_4D02 would miss
       the derivative.
     - The interface gives the derivative's ``ID`` (0x5344_4D12), its
       fields (register map revision in [3:0], lanes less one in [7:4]),
       and says that it has ``IRQ_ENABLE``.
     - The derivative's two-lane bench run reads ``ID`` and ``IRQ_ENABLE``
       after each reset, and fails on a copy with the old ``ID``
       (``make x2-bench-fails``).

Review of the release 2.1 plan
------------------------------

The plan's section for release 2.1 (commit done as a metal-only ECO) was
read against the requirements, the rest of the plan and release 2.0's
interface, register file and spare placement before any work on it. It
found one serious fault and four moderate ones, fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 7 9 28 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - serious
     - The new flops were to join the register file's nearest leaf, and the
       spare group sits among the shadow and active registers' gated leaves.
       On the active leaf a W1C of ``COMMIT_DONE`` is not clocked, on the
       shadow leaf the bit never sets, and ``IRQ_ENABLE[9]`` on a gated leaf
       never takes a write.
     - Both flops join the ungated leaf of the ``STATUS`` flops, traced back
       to ``pclk`` through buffers alone. In release 2.0's tree that leaf
       does not clock ``irq_q`` (another ungated leaf does), so the stage
       takes the leaf that clocks most ``STATUS`` flops and prints its
       trace (six ``BUFx12f``, no gate).
     - The ECO stage's log; the bench on the patched RTL (a W1C between
       commits, ``IRQ_ENABLE[9]`` written and read back) and sign-off's
       ``gatesim`` on the ECO's netlist.
   * - M-2
     - moderate
     - The scan and floorplan checks read release 2.0's spare list, so a
       used spare would stop the scan trace and fail "spares on no chain".
     - The ECO stage writes the list of unused spares, and the checks on
       the ECO layout read it; the hand-off list marks the used ones.
     - Scan shift in both simulators, the floorplan check and the reset
       check on the ECO layout, each with its failing case
       (``make cd-steps``).
   * - M-3
     - moderate
     - Two or three new flops in one chain would give 618 or more against
       616, outside the balance of one flop.
     - One new flop to a chain, each into a 616-flop chain at its nearest
       link, with a spare buffer on each link that crosses leaves.
     - Chains 4 and 5 become 617; the floorplan check's chain spread and
       the interface's chain lengths.
   * - M-4
     - moderate
     - After a register clock reset the host repeats a commit whose
       acknowledge it lost. If the first write had reached ``pclk``, the
       repeat starts a second commit that locks the host's next writes.
     - The interface tells the host to clear ``COMMIT_DONE`` before each
       commit and to repeat a lost commit only when ``COMMIT_BUSY`` and
       ``COMMIT_DONE`` both read clear.
     - The bench run with a register clock reset during a commit write,
       then the host's rule.
   * - M-5
     - moderate
     - Spare counts as sign-off goals cannot be measured: the frozen check
       gives only cells added, removed, resized, moved and nets rerouted.
     - Sign-off goals: zero cells added, removed, resized and moved, and
       nets rerouted within the derived bound (417). The spares used, by
       kind, are held by the project's own check.
     - Sign-off ``frozen`` and ``goals`` on the ECO; ``make cd-spares`` and
       ``make cd-spares-fails``, which ran up to commit 05125e1. Release
       2.1 is now laid out from its source (plan, Release 2.1), so its
       configuration has neither goal.

Two faults came up while the change was made. A net that is the register
file's reset ORed with the decode of address 0x02B matched the reset on
random patterns, and sign-off's ``equiv`` found the ECO built on it wrong;
the net finder now runs every value of the port's address and flags and
keeps a net only if its fan-in is made of the signal's own registers. And
both equivalence tools pair registers by name, which a spare flop does not
share with its RTL register; each check now reads a copy renamed one way or
the other, as the plan says under "Equivalence with spare names".

Review of release 2.0
---------------------

Release 2.0 was rebuilt from a clean clone of 9a4e1a6 and signed off with
``--release``; its figures equalled the README's. Four findings followed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 31 31

   * - ID
     - Finding
     - Fix
     - Covered by
   * - Y-1
     - The derivative's 15 ps port hold margin came from one sign-off run.
     - ``make port-hold-reference`` prints, per corner and input group, the
       clock arrival that sign-off's budget counts from and the one the
       flow uses, and the hold from the ports in both. On release 2.0 they
       differ by at most 4.0 ps, and the flow reads hold at the ``pclk``
       input ports at most 0.1 ps better than sign-off, so 15 ps covers the
       reference by at least 14.9 ps; it does not explain the first run's
       13.4 ps gap, and stays an allowance (runs/port_hold_reference.rst).
     - The report and its failing cases (no clock tree, no SPEF).
   * - Y-2
     - Release 1.x's bench compared outputs with ``==``, so an unknown
       passed.
     - ``tb/`` compares with ``===``; the patches are rebased and the
       derivative's copy is byte-identical.
     - Three damaged copies with an unknown pixel, idle word and ``ID``
       read fail (``make bench-checks-fails``); before the change they
       passed. Release 1.0's and 1.1's function checks and ``gatesim`` were
       rerun with unchanged figures.
   * - Y-3
     - The README's picture had unnamed SRAMs and no legend.
     - The README shows release 2.1 with the SRAMs named, a legend, the
       placement regions and the spares, free and used
       (``scripts/release_picture.py``).
     - runs/x2_commit_done.png and runs/x2_commit_done_eco.png.
   * - Y-4
     - A README sentence said that a person wrote a test.
     - It says what was done and how: written from the interface, apart
       from the patch.
     - The README.

Release 2.1's bench
-------------------

Release 2.1's bench reaches the interface's meetings of a write with a take,
a load or a status event by sweeping the write across the event one pixel
cycle a step, because the register port's crossing does not let it pick the
cycle. Nothing held a sweep to actually meeting its event, and four rows of
the commit-done meeting table had no sweep at all. While the fix was made, the
last of the three mid-commit resets turned out to act one cycle after the
load, where it tests nothing.

.. list-table::
   :header-rows: 1
   :widths: 7 31 31 31

   * - ID
     - Finding
     - Fix
     - Covered by
   * - Z-1
     - Four meeting rows of commit done had no check of their own: an
       ``IRQ_ENABLE`` write in the cycle that sets ``COMMIT_DONE``, a
       withdrawal in the take cycle, a W1C while a commit loads that clears
       the bit of an earlier commit, and a ``COMMIT`` write in the load
       cycle. No sweep had to meet its event, and where the mid-commit
       resets landed was measured once (stages 6, 5 and 10 from the take).
     - A checker bound into the register file follows ``PENDING``, the take
       and the load as the interface gives them, and judges each write that
       meets one of them or a status event in one pixel cycle by the
       interface's tables. Sweeps 10 to 14 reach the four rows, and every
       sweep that the case generator marks must meet its event in at least
       one step. The bench holds each mid-commit reset to a stage of the
       load, measured at ``s_axis_tready`` (now 2, 5 and 7).
     - Runs ``irq_enable`` and ``irq_reset`` (``make cd-bench``) and the
       damaged copies of ``make cd-bench-fails``: ``enable_at_set``,
       ``withdrawn_at_take``, ``clear_while_loading``,
       ``clear_cancels_load``, ``done_at_load``, ``pending_at_load``,
       ``pending_at_take`` and ``status_clear_wins`` for the checker,
       ``missed`` for the sweeps and ``stage`` for the resets.

The checker reaches into the design, so it runs in the bench's own runs and
in CI, not in sign-off's bench, which takes no binds. The reset stages are
measured at the ports and are held in both. Four of the damaged copies (the
withdrawal, the ignored W1C and both lost commits) pass every read of the
bench and fail on the checker alone, since a sweep's reads allow either
outcome.

Review of the release 3.0 plan
------------------------------

The plan's section for release 3.0 (the 1.25 GHz grade of the one-lane
block) was read against the requirements, release 1.1's constraints,
floorplan check, scan chains and clock figures before any work on it. It
found one serious fault and three moderate ones, fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 7 9 28 28 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - serious
     - The pixel port budgets were scaled with the period (320 and 400 ps).
       The compositor's output path and the channel to the panel block do
       not get faster with our clock, so a block that just met 320 ps would
       leave the top 36 ps short on the input, and one that met 400 ps 45 ps
       short on the output. The top would also have had to change its
       budgets, so the grade was no drop-in.
     - The grade keeps release 1.1's budgets, 356 ps in and 445 ps out, in
       its locked limits and in its SDC (``1g25/func.sdc``).
     - Sign-off's ``sdc`` and ``slack`` checks on the grade against the
       locked budgets.
   * - S-2
     - moderate
     - The floorplan check holds utilization at the floorplan to 53 +/- 1%.
       With the outline fixed, standard cells may total 6,682 um2, so a
       netlist synthesized 5% larger for the shorter period would floorplan
       at 54.6% and fail a correct design.
     - Synthesis maps to LVT within 6,682 um2 with scan flops, and speed
       beyond that comes after the floorplan from SLVT swaps of the same
       footprint and sizing. The first synthesis's area is recorded.
     - The floorplan check on the grade (``make 1g25-check``) and
       ``make 1g25-check-utilization-fails``, which fails it on a
       floorplan whose scan flops grew by 250 um2; the trial's synthesis
       record (6,512 um2, 53.2%).
   * - S-3
     - moderate
     - The one-period bound on ``scan_en`` to its 8,570 scan-enable pins cost
       about 22 ps near stage 8 at 889 ps, and at 800 ps the bound is 89 ps
       tighter where stage 8 was expected to start below zero. The plan
       sized stage 8's change by the phase decode alone.
     - The ``scan_en`` bound is read with the SRAM paths at the first
       placement, and any stage 8 change is sized for both.
     - ``make 1g25-trial``: stage 8 at +45.5 ps, the ``scan_en`` bound at
       +237 ps (+342 ps at stage 8), so no change was needed.
   * - S-4
     - moderate
     - "Drop-in" did not hold for test or clock balance. Release 1.1's
       chains have 529 to 538 flops and the grade's would have about 530,
       so a shift program built for release 1.1 fails on ``scan_out[4]``.
       The top balances its neighbours to release 1.1's mean pclk arrival
       (173 ps at SS at the review), which a new tree bounded only by 350 ps
       could move by tens of ps.
     - The function stays cycle for cycle in ``func``; the chain lengths and
       test patterns are the grade's own and are listed for the top. The
       tree aims at release 1.1's mean arrival within 10 ps at SS, and the
       clock check reports it beside release 1.1's as first released.
     - The clock check on the grade, with its failing case at a 1 ps window
       (``make 1g25-clock-check-fails``); the integration notes' section
       for the grade.

Review of release 3.0
---------------------

Release 3.0 was read again after its release run at 36a85cf, and two
findings followed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 31 31

   * - ID
     - Finding
     - Fix
     - Covered by
   * - F-1
     - The grade's SDCs (``1g25/func.sdc`` and ``1g25/shift.sdc``) are
       copies of release 1.0's with pclk and the one-period bounds at
       800 ps and a longer title. Nothing held them to release 1.0's, so a
       later fix to the base constraints would not have reached the grade.
     - ``scripts/compare_sdc.py`` compares each of them with release 1.0's
       line by line. Beside the title, only the pclk period and the
       ``set_max_delay -ignore_clock_latency`` bounds may differ, and they
       must be 800 ps wherever release 1.0's are 889 ps. Any other difference fails with a
       ``MISS`` line that names the line in both files.
     - ``make 1g25-sdc-check`` and its failing case
       ``make 1g25-sdc-check-fails`` (the pixel input budget at 300 ps),
       both in CI.
   * - F-2
     - The README and the integration notes gave each release's power
       (36.9, 40.4 and 46.7 mW) without saying that sign-off's figure
       counts each SRAM by its own Liberty view, about 3.2 mW and almost
       all of it on the clock pin, and by the specification's fixed 2 mW
       as well.
     - Both say so now, and the integration notes split the figure of
       every release into the SRAMs' views, the fixed 5 x 2 mW and the
       standard cells, from the power reports by instance of the release
       3.0 run.
     - The table in the integration notes (Outline, pins and supply),
       printed by ``scripts/power_split.py``, which checks the sums against
       each configuration's ``power_mw``.

Review of the release 4.0 plan
------------------------------

The plan's section for release 4.0 (the two-lane block at reduced power)
was read against the requirements, the rest of the plan and the one-lane
sign-off power report before any work on it. It found no serious fault and
five minor ones, fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 31 31

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - P-1
     - The mean rows' ``ce_in`` share was taken from the one-lane workload
       (about 2.5%). At two lanes the workload runs about half the cycles
       for the same frames, so the shares double, and no power was
       predicted for the gated design.
     - The shares come from release 2.1's own workload (``make
       lp-load-shares``: 1.93 to 4.78% for the mean rows, 9.56% for the
       block sums), and the plan expects about 32.2 mW with the SRAM gates
       alone. A macro still near 3 mW after gating would mean that the power
       run missed the gated clock.
     - The power record by group of release 4.0's sign-off run: each mean
       row's clock pin 0.06 to 0.15 mW and the block sums' 0.29 mW, each
       toggling in exactly its ``ce_in`` share.
   * - P-2
     - The proof was to cover "a change that only moves a load enable to a
       clock gate", which does not fit the SRAM gates. Release 2.1 has no
       enable there, and the macros are black boxes whose clock pin differs
       from release 2.1's in every cycle without ``ce_in``, so the proof
       as worded fails.
     - The register groups are proved with library clock gates read as
       enables. For the SRAMs the proof compares ``ce_in``, ``we_in``,
       address and write data, and a copy of the netlist clocks each macro
       from ``pclk`` so that the clock pin is left out. Both are also
       covered by the lock-step run.
     - ``make lp-equivalence-release-2.1`` (equivalent, with five boxes
       compared at their pins) and the lock-step comparison in every run of
       ``make lp-bench``.
   * - P-3
     - The gate was to sit beside its macro's clock pin. The pin channels
       take buffers only, and the pairs' channels are 42 um deep and closed
       at the north edge, so that place is illegal.
     - The floorplan fixes each gate just outside its channel, and the
       floorplan check knows the five places. The gated net's edge and the
       macro's clock arrival are read at SS.
     - ``make lp-check`` with ``make lp-check-gate-fails`` (a gate moved
       20 um up its channel); the clock check's table of gated SRAM clocks
       (224 to 273 ps, edges of 37 to 66 ps).
   * - P-4
     - A checker that watches a gate's own enable passes a copy whose
       enable is a cycle late before the gate. An enable or test enable
       stuck at 1 clocks a macro every cycle, which is release 2.1's
       behaviour at every port, so it passes the locked bench and survives
       its mutants.
     - The SRAM clock checker holds each macro's clock pin to ``ce_in`` at
       the macro, in sign-off's runs too. The lock-step run holds every
       gated register group, the older gates included, to release 2.1's
       load condition.
     - ``make lp-bench-fails`` (eight damaged copies, five of which the
       locked bench alone passes) and sign-off's mutant report, whose one
       survivor, curve bank 0's test enable stuck at 1, fails the lock-step
       gate check.
   * - P-5
     - The lock-step run elaborates both releases in one simulation, where
       every module name is defined twice, so it either fails or keeps one
       definition and compares the design with itself.
     - ``make lp-reference`` renames release 2.1's copy with the prefix
       ``r21_`` and stops on any name it missed. The comparison is shown
       failing on a copy with one output bit inverted in one cycle.
     - ``make lp-reference-fails`` and the inverted-bit copies of ``make
       lp-bench-fails``.

Review of release 4.0
---------------------

Release 4.0 was read again at f51e349, after its release run, and two faults
were found in how its checks are run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - G-1
     - ``make 1g25-signoff`` on a clean clone stops, because the grade's
       frozen table compares with release 1.1's routed layout and nothing
       builds it first. ``make lp-signoff`` builds its own reference.
     - ``make 1g25-signoff`` builds release 1.1's routed layout first. The
       4K base has no frozen table, since its outline and pins are new.
     - ``make 1g25-signoff`` on a clean clone, in the release run.
   * - G-2
     - ``make lp-port-hold-reference`` finds the flow's reference 0.9 ps
       (SS) and 0.8 ps (FF) from sign-off's, over release 3.0's 0.5 ps
       bound, but that check is not among release 4.0's own checks, so no
       release run shows the miss. The 0.5 ps bound itself protected
       nothing in particular.
     - The bound follows from the hold margin of the routed repair, which
       it adds at every endpoint, the input ports' included (6 ps). Sign-off's
       hold at an input port is the flow's less the amount by which
       sign-off's reference arrives earlier, so a difference of up to 6 ps
       still leaves sign-off's hold met. Releases 4.0 and 5.0 hold their
       layouts to 6 ps in their own checks, with a failing case at no
       difference allowed. Release 3.0 keeps its 0.5 ps, which it meets.
     - ``port-hold-reference`` and ``port-hold-reference-fails`` among the
       own checks of ``make lp-signoff`` and ``make 4k-signoff``.

Review of the release 5.0 plan
------------------------------

The plan's section for release 5.0 (the 4K block with half-depth line
memories) was read against the requirements, the interface and the rest of
the plan before any work on it. It found two serious faults and one
moderate one, fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - H-1
     - The plan first set ``ID`` to 0x5344_4D82, with bit 7 marking the
       line depth. The interface publishes ``ID[7:4]`` as the lane count
       less one, so a driver written to that rule reads nine lanes and
       sets up 3840 / 9 beats a line, or takes the two-lane path.
     - ``ID`` stays 0x5344_4D02. A new read-only ``LINE_WORDS`` at 0x005
       reads 120, and every earlier release reads that unlisted address as
       zero, which software takes as 240 words.
     - The bench's ``LINE_WORDS`` read in the ``geometry`` run, and its
       damaged copy with ``LINE_WORDS`` reading zero (``make
       4k-bench-fails``). The interface's table of line depths.
   * - H-2
     - With the limit applied after the width is cut to 7 bits, writes of
       121 and 255 still read 120, but 240 (every earlier release's reset
       and largest width) is stored as 112 and 128 as 4, so a 3840-pixel
       line then sets ``EOL_EARLY`` and ``EOL_MISSING``. A swap of the sum
       halves on both the write and the read side changes no function, so
       no case can fail on it.
     - The limit acts on the whole written 8-bit field. Writes of 121, 128,
       240 and 255 words each read back as 120, with a 3840-pixel frame
       after each. The damaged copies are the limit on the low 7 bits, the
       limit left at 240, ``LINE_WORDS`` zero, the sum halves swapped on
       the read side only, and address bit 6 tied low.
     - The ``geometry`` and ``full_width`` runs and the five damaged copies
       of ``make 4k-bench-fails``.
   * - H-3
     - A full-width frame of five block rows writes ring slots 0, 1, 2, 3
       and 0, and slot 0's overwrite lands on the frame's last row, where
       nothing reads it, so no overwrite of word 119 is read back.
     - The ``full_width`` run has six block rows (184,320 beats), so slot
       0's overwrite in the fifth row is read in the sixth. The four mean
       macros share address, write enable and write data, so that one
       overwrite covers the high words of all four. The run's cost in
       sign-off's gate-level and mutant runs is recorded.
     - The ``full_width`` run, the damaged copy with address bit 6 tied
       low, and the case generator's own check that the last word of
       block row 5 would differ if slot 0 still held block row 0.
