Interrupt enable ECO on release 1.0
===================================

The ECO adds ``IRQ_ENABLE`` and the interrupt request flop (plan, Release
1.1) to release 1.0's routed database, ``build/10_eco.odb``, whose DEF is the
release file (sha256 ``893a7c7cdb35...``). The figures below come from the
ECO stage and the sign-off run of ``signoff/sokcho_dm_eco1.toml`` with
``--record`` that commit e9ea19c recorded (DEF sha256
``a9c82409bd18...``), and from the project's own checks on that layout
(``make eco-steps``). The stage itself takes 13 s at 8 threads.

First tries
-----------

The router's netlist update, given the patched netlist as synthesis wrote
it, planned to give all 8,563 flops their synthesized kind back (no scan)
and stopped on the scan outputs::

    [INFO ECO-0022] Registers, blocks and cells that pair by name: 9 come, 0 go, 8563 change their kind, 0 their name, 0 hold the inverse.
    [ERROR ECO-0017] The new netlist changes scan_out[0], which is under dont_touch or has fixed wires.

So the ECO script now reads the scan chains out of the database and writes
them into its copy of the netlist before the update. The scan enable reaches
the flops through a tree of buffers and inverter pairs (``CKINVDCx20`` among
them), which the script follows, checking that each flop sees ``scan_en``
true. With that copy the update is small::

    [INFO ECO-0020] Of 34821 inputs of registers, blocks and output ports 27 get another signal. 15 gates of the new netlist come, 8 signals are mended by a few gates, 0 inputs of gates move. The solver proved 5696 nets equal and gave up on 0.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 9 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.

The first whole sign-off of the ECO failed ``bench``, ``gatesim``,
``coverage``, ``mutants``, ``power``, ``ir`` and ``goals``, all on one cause:
the bench reads its cases from ``tests/cases`` under the project's root,
which are release 1.0's, so ``ID`` read 0x5344_4D02 where 0x5344_4D01 was
expected. The bench now takes the case folder as ``+cases``, and the ECO's
design description names the patched copy's. The other 22 checks passed in
that run, ``frozen`` with the eleven exceptions below.

The floorplan check then failed on the ECO layout, since it holds the pixel
clock chains to within one flop of each other (529 to 538). The ECO's nine
flops go into the chain that passes nearest them, as the change asks, so the
ECO's own checks allow a spread of ten.

Change list
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells or nets
   * - Cells added
     - 68
     - 9 SDFHx1 (``u_registers.irq_enable_q[7:0]``, ``u_registers.irq_q``),
       17 INVx1, 9 NOR2x1, 8 AND2x2, 8 AO33x2, 7 AND3x1, 5 OR2x2, 2 OA332x1,
       1 AND4x1, 1 AOI21x1, 1 OA331x1
   * - Cells removed
     - 2
     - ``rebuffer2211``, ``rebuffer2212``: the inverter pair that carried
       ``STAT_READY`` to the synchronizer
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0
     - every cell of release 1.0 was locked while the new ones were placed
   * - Nets rerouted
     - 128 (sign-off)
     - 61 nets of release 1.0 have other wires: 47 whose pins changed and 14
       neighbours that the router moved. 68 nets are new.
   * - Filler
     - 342 removed, 60 added, 16 resized
     - filler is taken out for the edits and laid again over the whole
       block; counted by name, it differs only where the new cells went.
       Sign-off does not count filler.

No hold or setup repair was needed: after routing the edits the router's
timing read +39.7 ps of setup and +8.5 ps of hold, and the repair on
extracted wires changed no cell. The new flops hang on ``clknet_leaf_20_pclk``, the register file's
leaf, which the netlist update chose, and each was stitched into chain 4
ahead of the nearest flop on that leaf (0.005 to 1.5 um away). Eight of the
nine links into a new flop come from that leaf. The ninth, into
``irq_enable_q[5]``, comes from ``width_q[4]`` on a gated leaf: it is the
link that ran from there to ``access_wdata_q[3]`` in release 1.0, so the
count of links across leaves did not change (review of the release 1.1
plan, E-4).

Frozen check
------------

::

    PASS  frozen       7 of 7 items passed, 236 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 9 changes

Without the exceptions the same check printed::

    fail placement: 2 changes: rebuffer2211 (removed), rebuffer2212 (removed)
    fail clock_tree: 9 changes: u_registers.irq_enable_q[0]$_SDFFE_PP1P_ (added), ... and 4 more

Ports, pins, pin order and the outline show no change. The goals, as the
release run at 299b3b9 printed them (the bounds were raised to 246 cells and
867 nets after the plan's review, E-5, before that run)::

    cells_added pass 68 (at most 246)
    cells_removed pass 2 (at most 181)
    nets_rerouted pass 128 (at most 867)
    bench_latency_cycles/min pass 15 (at least 15)
    bench_latency_cycles/max pass 15 (at most 15)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, functional, SS / TT / FF
     - +46.3 / +271.5 / +307.2 ps
     - +46.3 / +270.5 / +307.4 ps
   * - Hold slack, SS / TT / FF
     - +26.1 / +14.3 / +9.7 ps
     - +26.2 / +14.3 / +9.7 ps
   * - Placed cells, registers
     - 43,963, 8,563
     - 44,029, 8,572
   * - Cell area, utilization
     - 6,794.1 um2, 54.91%
     - 6,802.5 um2, 54.95%
   * - Power (workload), clock power
     - 36.91 mW, 1.878 mW
     - 36.92 mW, 1.881 mW
   * - Static IR drop
     - 1.48% (10.3 mV)
     - 1.48% (10.3 mV)
   * - pclk mean latency and skew at the registers (SS)
     - 173.2 ps, 17.4 ps
     - 173.2 ps, 17.4 ps
   * - pclk insertion and skew over every sink, SS / FF
     - 201 and 23 ps / 123 and 18 ps
     - 201.3 and 22.6 ps / 122.8 and 17.5 ps
   * - Per-stage spread (stage 5)
     - 84 ps
     - 83.7 ps
   * - Wire length, vias
     - 244,847 um, 435,120
     - 245,355 um, 435,896
   * - Mutants, coverage of lines and branches
     - 29 of 30, 20 of 20; 99.7%, 98.8%
     - 29 of 30, 20 of 20; 99.7%, 98.8%

The timing models change in one place that a top would see. The flop behind
``s_axis_tready`` sits on the leaf that took the nine new flops, whose clock
now arrives 2.6 ps later with a 41 ps edge in place of 35 ps, so that output
leaves 4.0 ps later at SS (370.5 ps, 296.6 ps of slack) and 2.0 ps later at
FF. Every other port moved by less than 1 ps.

Own checks
----------

On the ECO layout (``make eco-steps``): clock check (201.3 ps insertion, 22.6
ps skew at SS), routed slack with the SLVT share (0%), both failing cases,
floorplan and pins, scan shift of all 17 chains in both simulators with
chain 4 at 538 flops and the cut chain failing alone, and reset. The ECO's
netlist is proved equal to the patched RTL (``make eco-equivalence``,
EQUIVALENT in 26 s). ``make eco-handoff`` checks every view as release 1.0's
are, and the abstract equals release 1.0's in size and pins.

Spares
------

Release 1.0 has no spare cells, so this ECO adds cells and changes the base
layers. The plan says what spares a later base should carry for a change of
this kind to go in on metal alone.

Not checked
-----------

TT is timed only by sign-off. The timing models are checked against the ECO
block timed flat, not in a real top. The interface's same-cycle meeting of an
``IRQ_ENABLE`` write or W1C with an event is swept across pixel cycles by the
bench, since the register port's crossing does not let it choose one cycle.
