Sokcho-DM integration notes
===========================

Sokcho-DM is one flat ASAP7 block (``sokcho_dm``) with one pixel lane, a
pixel clock of 0.889 ns, a register clock of 5 ns and five SRAMs. The SoC
carries one instance, between the compositor and the panel color-management
block. These notes are for the top-level owner who places, powers, routes
and times it. The ports and registers are specified in the interface
document and the design in the plan.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the release
database. That is the last layout stage, the ECO stage's ``build/10_eco.odb``
with the DEF, netlist and SPEF of the same name beside it
(``make handoff RELEASE_DB=...`` names another). The target builds the
routed design first if it is out of date. It then checks the abstract and each timing
model against the release, and shows that both checks fail on a damaged
copy.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - File
     - Contents
     - Corner
     - Mode
     - Target
   * - ``sokcho_dm.gds``
     - Layout streamed from the release DEF, with the kit's cells merged
       in.
     - any
     - any
     - ``make handoff``
   * - ``sokcho_dm.lef``
     - Abstract with the outline, the signal pins on their layers, 19 M7
       straps for each supply, and M1 to M7 closed over the die.
     - any
     - any
     - ``make handoff``
   * - ``sokcho_dm.v``
     - Netlist of the release, without tap and filler cells.
     - any
     - any
     - ``make handoff``
   * - ``sokcho_dm.spef``
     - Parasitics of the release, extracted with the kit's one set of
       rules.
     - SS and FF
     - both
     - ``make handoff``
   * - ``sokcho_dm_func_ss.lib``
     - Timing model, library ``sokcho_dm_func_ss``, cell ``sokcho_dm``.
     - SS (0.63 V, 100 C)
     - functional
     - ``make handoff``
   * - ``sokcho_dm_func_ff.lib``
     - Timing model, library ``sokcho_dm_func_ff``, cell ``sokcho_dm``.
     - FF (0.77 V, 0 C)
     - functional
     - ``make handoff``
   * - ``sokcho_dm_shift_ss.lib``
     - Timing model, library ``sokcho_dm_shift_ss``, cell ``sokcho_dm``.
     - SS (0.63 V, 100 C)
     - scan shift
     - ``make handoff``
   * - ``sokcho_dm_shift_ff.lib``
     - Timing model, library ``sokcho_dm_shift_ff``, cell ``sokcho_dm``.
     - FF (0.77 V, 0 C)
     - scan shift
     - ``make handoff``
   * - ``sokcho_dm_func.sdc``
     - Functional constraints, as sign-off reads them.
     - SS and FF
     - functional
     - ``make handoff``
   * - ``sokcho_dm_shift.sdc``
     - Scan shift constraints, as sign-off reads them.
     - SS and FF
     - scan shift
     - ``make handoff``
   * - ``sokcho_dm_stage_slack.txt``
     - Slack by pipeline stage, with rows for the paths from the pixel
       inputs and to the pixel outputs, the block's worst and the spread of
       stages 1 to 15 against 120 ps.
     - setup at SS, hold at FF
     - functional
     - ``make handoff``

Each model is written in a session of its own, from its mode's SDC without
``set_driving_cell``. Those SDC files, and everything else the checks read
or write, stay in ``build/handoff_check/``.

Release 1.1 views
-----------------

``make eco-handoff`` writes release 1.1's views into
``build/eco_irq_enable/handoff/`` from the ECO's database
(``build/eco_irq_enable/layout.odb``) and checks them as above. It also holds
the abstract to release 1.0's, pin by pin and in size, so a top placed and
routed around release 1.0 takes release 1.1 without a change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against release 1.0
   * - ``sokcho_dm.lef``
     - The same file: same size, pins and obstructions.
   * - ``sokcho_dm_func.sdc``, ``sokcho_dm_shift.sdc``
     - The same files.
   * - ``sokcho_dm.gds``, ``sokcho_dm.v``, ``sokcho_dm.spef``
     - Changed: 66 cells added next to the register file and none removed,
       51 nets rerouted and 66 new.
   * - Timing models
     - Changed by the layout. ``s_axis_tready`` leaves 4.6 ps later at SS
       and 2.6 ps later at FF, because its flop shares the clock leaf that
       took the eight enable flops. Every other port moves by 2.5 ps or
       less.
   * - ``sokcho_dm_stage_slack.txt``
     - Within 2.4 ps of release 1.0's in every row.

For the top, release 1.1 changes the register map (``IRQ_ENABLE``, ``ID``),
the meaning of ``stat_irq`` and the lengths of scan chains 10 and 11 (530
and 538 flops), as the interface says. The clock latency and skew stay
within 0.4 ps of release 1.0's, so the top's balancing of ``pclk`` stays as
it is.

Timing models against the block
-------------------------------

For each model, ``make handoff`` builds a wrapper that holds the block as
one cell of the model's library and times it with the mode's SDC, drivers,
loads and port budgets included. It times the release flat at the same
corner and mode, with its SPEF, and compares the two port by port. For an
input it compares the latest and the earliest arrival that the block's
registers take at the port. The latest is the period less the setup
requirement, and the earliest is the hold requirement. For an output it
compares the latest and the earliest arrival at the port, which are the
clock-to-output delays with the SDC's load. All times count from the clock
edge at the clock port. The check prints one line for each port at each
corner and mode, and fails when a port is timed on one side only or
differs by more than 5 ps.

A model holds the block as tables from its clock pins to its ports, and
it cannot hold what lies at the boundary. The top's driver sees one pin
capacitance in place of the routed port net and its first cell, so the
driver's delay and its edge at the block differ, and each arc is read
between the table points of input slew (0, 5, 10, 20 and 40 ps) and of
output load. The block's 5% derates are inside the setup and hold tables
as the model writer found them. With ideal edges at the ports, where the
models are written, the wrappers agree with the flat block within 0.4 ps
at both corners and in both modes. With the SDC's drivers the difference
grows to 2.3 ps at SS, on the register port that a BUFx2 drives. Every port
buffer is held beside its pin in the flow, so no port net runs far into the
block; where setup repair had moved two input buffers 10 um inside, the
model missed by 9.8 ps. We allow 5 ps, which is about twice that boundary
effect and still below the 8 ps hold uncertainty, so that a model error
stays inside the margin that every hold check at the top already carries.
Edges slower than 40 ps at the ports fall where the table points lie far
apart, and the check does not cover them.

Two exceptions of the block's constraints cannot be carried by a Liberty
model, so the top adds them in its own constraints, with ``INST`` the
name of its instance.

* In functional mode the block leaves ``scan_out`` untimed with a false
  path to its ports, which the model writer leaves out. The top adds
  ``set_false_path -through [get_pins {INST/scan_out[*]}]``.
* The block bounds ``prst_n`` and ``cfg_rst_n`` in both modes, and
  ``scan_en`` and ``scan_in`` in functional mode, by 889 ps from the port
  with ``set_max_delay -ignore_clock_latency``. A setup check in the model
  counts from the clock at the block's pin, so under a bound without clock
  latency the model reads these paths shorter than they are, by the clock
  latency at the registers that take them (up to 155 ps on ``pclk`` and
  65 ps on ``cfg_clk`` at SS, 95 ps and 38 ps at FF). A top that bounds
  these inputs must leave out ``-ignore_clock_latency``.

The wrapper takes both in that form, and the flat block is timed with the
same bounds counted from the clock, so the check covers them too.

Outline, pins and supply
------------------------

The block is 203.04 x 102.60 um with its origin at the lower left corner. It
uses M1 to M7. The abstract closes each of these layers over the whole die,
so nothing of the top may be routed across the block below M8. M8 and M9
are free for the SoC grid.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Layer
     - Position
   * - west
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tready`` (40 pins)
     - M4
     - y 11.7 to 15.5 um
   * - east
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tready`` (40 pins)
     - M4
     - y 32.8 to 42.1 um
   * - south
     - ``pclk`` at the centre (x 101.52 um), the register port,
       ``stat_irq``, both resets, ``cfg_clk`` and scan (119 pins)
     - M5
     - x 0.8 to 202.2 um
   * - north
     - none
     -
     -

The supply pins are the block's M7 straps, 19 for ``VDD`` and 19 for
``VSS``. They run north to south from y 1.07 to 101.53 um, are 0.544 um wide
and repeat every 10.8 um for each net, with each ``VSS`` strap 1.056 um west
of its ``VDD`` strap. The top connects them from its M8 straps with V7 vias.

The static IR drop of 1.47% at 37.1 mW on the workload (whole sign-off
run at commit 6d247d3) was found with the SoC's M8 straps assumed to run
east to west at a pitch of 24 um for each net, ``VDD`` from 6 um and
``VSS`` from 18 um above the core's bottom edge (y 1.08 um). Each
crossing of those straps with our M7 straps was taken as a feed point, and
nothing else feeds the block. A sparser M8 grid, or one that does not reach
every strap, gives a higher drop, and the block's drop must then be judged
again with the real feed points.

Every measured power figure in these notes and in the README is sign-off's
figure for its configuration on the workload. It counts each SRAM by both
its own Liberty view and the fixed 2 mW for each SRAM of the plan (Power).
The view charges 1.345 pJ on every edge of the SRAM's clock pin, enabled or
not, so almost all of its 3.2 mW (3.5 mW at 1.25 GHz) is clock power.
Releases 4.0 and 5.0 clock each SRAM only in the cycles that read or write
it, so their views draw 0.16 to 0.42 mW. The table below splits each
release's figure, in mW. It was printed by ``scripts/power_split.py`` from
sign-off's power report by instance and ``report.json`` of each configuration
in the release runs of the present layouts (releases 1.0, 1.1 and 2.0 at
6d247d3, the others at 5523239), and the script checks that the three parts
add up to each ``power_mw`` within 0.01 mW.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 20 16

   * - Release
     - Sign-off power
     - SRAMs' views (sum)
     - Each SRAM's view
     - Fixed SRAM figures
     - Standard cells
   * - 1.0
     - 37.1
     - 15.8
     - 3.16
     - 5 x 2 = 10.0
     - 11.4
   * - 1.1
     - 37.2
     - 15.8
     - 3.16
     - 5 x 2 = 10.0
     - 11.4
   * - 2.0
     - 46.4
     - 15.8
     - 3.16
     - 5 x 2 = 10.0
     - 20.6
   * - 2.1
     - 46.7
     - 15.8
     - 3.16 to 3.17
     - 5 x 2 = 10.0
     - 20.9
   * - 3.0
     - 40.2
     - 17.5
     - 3.49 to 3.50
     - 5 x 2 = 10.0
     - 12.8
   * - 4.0
     - 30.9
     - 1.4
     - 0.19 to 0.42
     - 5 x 2 = 10.0
     - 19.6
   * - 5.0
     - 24.5
     - 1.3
     - 0.16 to 0.29
     - 6 x 2 = 12.0
     - 11.2

Clocks and port budgets
-----------------------

Both clocks are asynchronous to each other, and every crossing inside the
block is synchronized. The budgets below are those of the functional
constraints. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Budget (max, min)
     - Driver or load at the block
   * - ``pclk``, period 889, uncertainty 27 setup and 8 hold
     -
     -
     - BUFx4
   * - ``cfg_clk``, period 5000, uncertainty 27 setup and 8 hold
     -
     -
     - BUFx2
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - ``pclk``
     - input 356, 0
     - BUFx4
   * - ``s_axis_tready``
     - ``pclk``
     - output 356, 0
     - 5
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast``
     - ``pclk``
     - output 445, 0
     - 10
   * - ``m_axis_tready``
     - ``pclk``
     - input 445, 0
     - BUFx4
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input 2250, 0
     - BUFx2
   * - ``cfg_ack``, ``cfg_rdata``, ``stat_irq``
     - ``cfg_clk``
     - output 2250, 0
     - 10
   * - ``prst_n``, ``cfg_rst_n``, ``scan_en``, ``scan_in``
     - own clock
     - at most 889 from the port, no hold check on the resets
     - BUFx4 (``prst_n``), BUFx2
   * - ``scan_out``
     - own clock
     - untimed in functional mode
     - 10

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The compositor and the panel block are
balanced to the same latency as the block's registers, so the top's pclk
tree must reach the block's ``pclk`` pin about one insertion delay earlier
than its own leaves at those two blocks.

Latency and insertion delay
---------------------------

An input beat sampled in the input port register leaves the output port
register 15 ``pclk`` cycles later, at every beat.

The mean pclk latency at the block's registers is 183 ps at SS in the whole
sign-off run at commit 6d247d3 (135 ps at TT, 109 ps at FF), with 15 ps of
skew between them. Counted over every sink, SRAM clock pins included, the
latest arrival is 217 ps at SS and 130 ps at FF, with 26 ps and 18 ps of
skew (``make clock-check``, same run). These figures include a BUFx4 driving
the ``pclk`` port. The timing models give the tree without a driver, as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins: 152
to 189 ps for ``pclk`` and 67 to 77 ps for ``cfg_clk`` at SS, 94 to 117 ps
and 40 to 46 ps at FF, each at an ideal input slew.

To balance the compositor and the panel block to the block, the top's tree
should reach their registers at the block's mean register latency, that is
about 183 ps at SS and 109 ps at FF after the top's own branch point for
``pclk``, with the block's pin driven as in the models.

Resets
------

``prst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
at any time, because each passes a two-flop synchronizer in its own domain.
The top adds no synchronizer of its own. Both clocks must run while a reset
is asserted, since a pulse shorter than two cycles of its own clock may be
missed. Both resets must be asserted together at power up. Later, either
reset alone also resets the register handshake on the other side, as the
interface document describes under Resets. ``s_axis_tready`` is low while
the pixel clock domain is in reset.

Scan
----

There are 17 chains. Sixteen run on ``pclk`` from ``scan_in[15:0]`` to
``scan_out[15:0]``, with 529 or 530 flops each, and one runs on ``cfg_clk``
from ``scan_in[16]`` to ``scan_out[16]`` with 91 flops. The scan flops have
an inverting output, so a chain may invert its data: chains 0, 2, 4 and so
on to 14, and 16, invert (``make scan-sim`` prints the table). In release
1.1 chain 11 has 538 flops and chain 10 has 530, and neither inverts.
Within each chain the flops follow the clock tree's leaves. ``scan_en`` is
high in shift mode, which also opens every clock gate. The SoC must hold it low in
functional operation. In shift mode both clocks run at 10 ns, and the chain
ports have 3000 ps budgets on their own clock.

At-speed test launches off capture. The tester lowers ``scan_en`` at least
one shift period before the launch and capture pulses, which come at the
pixel clock's rate. The block still bounds ``scan_en`` by one pixel clock
period in functional mode, as the specification bounds every asynchronous
input, so a tester that switches it faster is covered too.

Constraints at the top
----------------------

Both SDC files begin with ``source /opt/signoff/sdc.tcl``. That file comes
with the sign-off installation and defines ``at_mean_arrival``, which every
port budget uses. A top that reads these files needs that file at the same
path, or a procedure ``at_mean_arrival CLOCK`` of its own that returns the
options ``-clock CLOCK``, with ``-reference_pin PIN`` added once the tree is
built. The installed procedure picks as reference the block register whose clock arrival
is nearest the mean at every corner. It does so once the clocks are
propagated, and it propagates them itself when ``::clock_tree_built`` is 1
before the SDC is read. Otherwise it returns ``-clock CLOCK`` alone, and the
budgets count from the ideal clock.

Timing models
-------------

Each model was written in a session of its own with only that corner's
libraries loaded, from the routed SPEF, with propagated clocks and its mode's
constraints without ``set_driving_cell``. With both corners loaded the fast
model takes the slow clock-to-output delays, which hides hold misses at the
top. The top times the pins with its own drivers.

The models contain setup and hold checks on the inputs, clock-to-output
arcs on the outputs, the minimum period and pulse width of each clock, and
the clock tree delays. Note the following when using them.

* Every delay arc appears twice, once late and once early. The early arc is
  the group with an ``sdf_cond``.
* The block's 5% derates are already in the setup and hold checks and in
  the minimum period, though not in the clock-to-output arcs. A derate that
  the top sets on every cell applies to those checks a second time. The
  block's clock uncertainty is in the minimum period only.
* The two exceptions that a model cannot carry are listed above under
  Timing models against the block.
* The resets have setup checks only, and ``cfg_wdata[15:12]`` and
  ``cfg_wdata[31:28]`` have no checks, because the block never reads them.
* The SRAMs have a typical view only, which serves both corners with twice
  the derate, so the timing of every SRAM path inside the block is an
  estimate at both corners. The worst path at SS does not pass through an
  SRAM.
* The area in the models is about that of the cells and SRAMs, not the
  die's 20,832 um2.

Checks
------

``make handoff`` checks every view it writes, and CI runs it.

* The abstract against the release DEF: the macro is the size of the die,
  every pin has exactly the DEF's shapes, layers and direction, each supply
  pin is one of its net's 19 M7 straps, and M1 to M7 are closed over the die
  with nothing closed on any other layer.
* Each timing model against the release timed flat, port by port, at its
  corner and mode, within 5 ps (see above).
* Both checks fail on a damaged copy (a pin moved one track, an obstruction
  on M8, and one output's clock-to-output tables 5% slower), and the target
  shows it.
* The slack table is written from the release database at SS and FF, each in
  a session of its own.

Not checked
-----------

The GDS against the abstract, port edges slower than 40 ps, and the models
inside a real top, since there is no top yet. Flat timing of the block inside
a top was not run: the ASAP7 notes of the sign-off command report hold inside
a block 4 to 6 ps worse there than alone, which is why the block keeps a hold
margin of 6 ps on top of its 8 ps uncertainty in its own repair. Sign-off
reads less on release 1.0 (+4.6 ps at FF, from ``cfg_wdata[23]`` into the
register port's request latch), since its clock reference lies about 1.7 ps
from the flow's there, so the top should time that port flat.
The IR drop rests on the assumed M8 feed points above, not on the SoC's
grid.

The 8K product: release 2.0 (``sokcho_dm_x2``)
----------------------------------------------

The 8K60 product takes the two-lane derivative, a block of its own with the
top and cell name ``sokcho_dm_x2``, so that its views can sit in one library
with release 1.x's. ``make x2-handoff`` writes its views into
``build/x2/handoff/`` from ``build/x2/10_eco.odb`` and checks them as release
1.0's are: the abstract against the DEF, and each timing model in a wrapper
against the block timed flat, port by port.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Content
   * - ``sokcho_dm_x2.gds``, ``.lef``, ``.v``, ``.spef``
     - Layout, abstract, netlist (spares included) and parasitics
   * - ``sokcho_dm_x2_func.sdc``, ``sokcho_dm_x2_shift.sdc``
     - The SDCs of both modes, the same files as release 1.x's
   * - ``sokcho_dm_x2_{func,shift}_{ss,ff}.lib``
     - Timing models, one corner a session, from the SDC without drivers
   * - ``sokcho_dm_x2_stage_slack.txt``
     - Slack by pipeline stage, each stage split by lane
   * - ``sokcho_dm_x2_spares.txt``
     - Every spare cell with its master and place

What differs from release 1.x at the top:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.x
     - Release 2.0
   * - Outline
     - 203.04 x 102.60 um
     - 220.32 x 111.24 um
   * - Pixel pins
     - 40 on the west edge, 40 on the east edge, M4
     - 76 on each, M4. On each edge lane 0's data lie in the south part,
       the stream's control in the middle and lane 1's data in the north
       part
   * - Supply pins
     - M7 straps at 10.8 um
     - M7 straps at 10.8 um, 21 for each net
   * - South edge
     - register port, interrupt, resets, scan, ``cfg_clk``, ``pclk`` at the centre
     - the same pins, spread over the longer edge
   * - ``pclk`` insertion, skew (clock check)
     - 216.7 / 26.3 ps at SS (skew 25.9 ps in release 1.1), 130.3 / 17.5 ps
       at FF
     - 246.6 / 30.1 ps at SS, 148.8 / 22.1 ps at FF
   * - Scan chains
     - 529 or 530 flops (chain 11: 538 in release 1.1), 91 on ``cfg_clk``
     - 616 or 617 flops, 91 on ``cfg_clk``
   * - ``ID``
     - 0x5344_4D01, 0x5344_4D02
     - 0x5344_4D12

Port budgets, clocks, modes, resets, the exceptions that a model cannot
carry and the M8 and M9 rule are release 1.0's, as above. The top balances
the compositor and the panel block to the derivative's own insertion delay,
about 30 ps later at SS than release 1.x's, since the tree spans a larger
die.

Spare cells
~~~~~~~~~~~

The derivative carries spare cells for metal-only changes. Each cluster has
one ``TIELOx1`` that holds every input of its cells low, the spare flops'
clocks included, and the outputs are open. They are in no scan chain and no
function, and their tie nets are the only nets they hold. A change connects
them in the metal layers above M1 and leaves their places and the base
layers as they are.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Cluster
     - Cells (each with its ``TIELOx1``)
     - Place (um)
   * - ``spare_group_0``, ``_1``
     - 8 ``SDFHx1`` each
     - x 66 to 74, y 26 to 34
   * - ``spare_group_2``, ``_3``
     - 8 ``INVx2`` each
     - x 67 to 73, y 27 to 33
   * - ``spare_group_4`` to ``_6``
     - 8 ``BUFx2``, 8 ``NAND2x1``, 8 ``NOR2x1``
     - x 66 to 73, y 27 to 33
   * - ``spare_group_7`` to ``_9``
     - 4 each of ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``,
       ``AO22x1``, ``OA22x2``
     - x 67 to 73, y 27 to 33
   * - ``spare_scatter_0`` to ``_12``
     - ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``BUFx2`` each
     - every 36 um from (19, 19), skipping the SRAMs

The group stands beside the register file's control registers, which the
placer put at about (70, 30) um. ``sokcho_dm_x2_spares.txt`` gives each
cell's name, master and place. The spares are 155 cells with their tie
cells: sign-off's count of 61,955 placed cells holds them, so the design's
own cells are 61,800.

Release 2.1: commit done on the 8K block
----------------------------------------

Release 2.1 is release 2.0's block with ``COMMIT_DONE`` (``STATUS[9]``),
``IRQ_ENABLE[9]`` and ``ID`` 0x5344_4D13. It is laid out from its own source
with release 2.0's floorplan, pins and spares, so the cell name, ports, pins,
pin order, outline, power grid, timing budgets and modes are release 2.0's,
and the block drops into the same place of the 8K top. ``make cd-handoff``
writes its views into ``build/x2_commit_done/handoff/`` and checks them as
release 2.0's are; the abstract is also held to release 2.0's in size and
pins (``scripts/compare_abstracts.py``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.1 against release 2.0
   * - Register bits
     - ``STATUS[9]`` ``COMMIT_DONE`` (W1C) and ``IRQ_ENABLE[9]`` (RW, reset
       0); ``IRQ_ENABLE[8]`` reads 0. See the interface.
   * - ``ID``
     - 0x5344_4D13 (register map revision 3); software tests
       ``ID[3:0]`` >= 3
   * - Scan chains
     - 616 or 617 flops on each ``pclk`` chain (chains 2, 4, 6, 9, 11, 13
       and 15 have 617 and invert their data), 91 on ``cfg_clk``
   * - ``pclk`` at the registers
     - mean arrival 197.9 ps at SS and 117.5 ps at FF, 15.0 ps and 8.0 ps
       earlier than release 2.0's; a top balanced to release 2.0 sees
       release 2.1's registers that much earlier
   * - Spares
     - 155, placed as on release 2.0, none used
   * - Views that change
     - every view but the LEF and both SDCs, which are release 2.0's

Release 3.0: the 1.25 GHz grade (``sokcho_dm``)
-----------------------------------------------

Release 3.0 is release 1.1's block with pclk at 1.25 GHz (800 ps), for the
4K120 products that use the CTA-861 timing. The cell name, ports, ``ID``
(0x5344_4D02), function, latency, outline and pins are release 1.1's, so the
grade drops into release 1.1's place in the 4K top. It is laid out from
source, so every view is its own. ``make 1g25-handoff`` writes the views into
``build/1g25/handoff/``, checks them as release 1.0's are, and holds the
abstract to release 1.1's in size, pins and pin layers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.0 against release 1.1
   * - ``pclk`` constraint
     - 800 ps, with the same uncertainty (27 ps setup, 8 ps hold) and
       derates. The top's pclk must run at 1.25 GHz wherever it meets the
       block.
   * - Port budgets
     - unchanged: pixel input 356 ps, pixel output 445 ps, register port and
       ``stat_irq`` 2250 ps on ``cfg_clk``. Resets, crossings and the scan
       inputs in functional mode are bounded by 800 ps.
   * - Abstract
     - equal to release 1.1's in size, pins and pin layers
       (``scripts/compare_abstracts.py``); obstructions as before
   * - Mean pclk arrival at the registers
     - 174.6 ps at SS and 102.6 ps at FF (``make 1g25-clock-check``),
       against release 1.1's 184.1 and 108.8 ps. The top balances the
       compositor and the panel block to the new figure, 9.5 ps earlier at
       SS and 6.2 ps earlier at FF than release 1.1's.
   * - Timing models
     - new, at 800 ps, for both modes at SS and FF. The clock tree in them is
       147 to 180 ps for ``pclk`` and 58 to 73 ps for ``cfg_clk`` at SS, and
       89 to 113 ps and 36 to 42 ps at FF, at an ideal input slew.
   * - Scan chains
     - the sixteen ``pclk`` chains have 530 flops, chain 15 has 531, and the
       ``cfg_clk`` chain has 91. Only chains 15 and 16 invert their data.
       The test patterns are the grade's own: a shift program built for
       release 1.1 (529 to 538 flops, other inversions) fails.
   * - Spares
     - 150 cells, placed as on the 8K block: 16 ``SDFHx1`` and 64 gates
       beside the register file and a scatter of four-gate clusters, listed
       with their places in ``sokcho_dm_spares.txt``
   * - Views
     - every view is new: GDS, LEF, netlist, SPEF, both SDCs and the four
       timing models

Release 4.0: the 8K block at reduced power (``sokcho_dm_x2``)
-------------------------------------------------------------

Release 4.0 is release 2.1's block with the SRAM clocks and nine register
groups gated, for the 8K60 SoC's 35 mW budget. The cell name, ports, ``ID``
(0x5344_4D13), function in ``func`` cycle for cycle, latency, budgets,
outline and pins are release 2.1's, so the block drops into release 2.1's
place in the 8K top and software sees no difference. It is laid out from
source, so every view is its own. ``make lp-handoff`` writes the views into
``build/x2_lp/handoff/``, checks them as release 2.1's are, and holds the
abstract to release 2.1's in size, pins and pin layers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 4.0 against release 2.1
   * - Power
     - 30.9 mW by sign-off's figure on the workload, against 46.7 mW. As
       for every release, the figure counts each SRAM by its Liberty view
       and by the plan's fixed 2 mW. The views now charge only the cycles
       that read or write a macro, 1.4 mW for all five against 15.8 mW;
       the standard cells draw 19.6 mW against 20.9 mW. On silicon the
       SRAMs' saving follows the vendor's energy for a cycle without
       ``ce_in``, which the view does not model.
   * - Clock gates
     - one ICGx8DC before each SRAM's clock pin, enabled by the registered
       chip enable that drives its ``ce_in``, fixed just outside the
       macro's pin channel; nine ICGx1 on register groups of the local
       detail and the statistics. Every gate's test enable is ``scan_en``.
   * - Mean pclk arrival at the registers
     - 214.4 ps at SS and 128.0 ps at FF (``make lp-clock-check``). The
       clock check holds it within 10 ps of the first release 2.1's 212.7
       ps, which release 2.0 keeps (212.9 ps). Release 2.1 as now laid out
       is at 197.9 ps, so a top that moves from release 2.1 to the base
       sees its registers 16.5 ps later at SS and rebalances.
   * - SRAM clock arrival at SS
     - 223.8 ps at the block sums' macro and 247 to 273 ps at the mean
       rows', behind their gates; the mean rows' gated nets run the 42 um
       of their channels (edges of 58 to 66 ps)
   * - Timing models
     - new, for both modes at SS and FF, each within 3 ps of the block
       timed flat at every port
   * - Scan chains
     - the sixteen ``pclk`` chains have 616 or 617 flops and the
       ``cfg_clk`` chain 91, and chains 2, 4, 6, 9, 11, 13, 15 and 16
       invert their data, as in release 2.1. The test patterns are the
       base's own, since the chains hold other flops.
   * - Spares
     - 155 cells, placed as on release 2.0: 16 ``SDFHx1`` and 64 gates
       beside the register file and thirteen four-gate clusters, listed with
       their places in ``sokcho_dm_x2_spares.txt``. None is used.
   * - Views
     - every view is new: GDS, LEF, netlist, SPEF, both SDCs and the four
       timing models

Release 5.0: the 4K block with half-depth line memories (``sokcho_dm_4k``)
--------------------------------------------------------------------------

Release 5.0 is a block of its own for the 4K TV SoC: release 1.1's function
and ports with line memories for lines of at most 3840 pixels. It is smaller
than release 1.1, so its outline and pin places are new, and every view is
its own. ``make 4k-handoff`` writes the views into ``build/4k/handoff/`` and
checks them as release 1.0's are. The figures below come from sign-off and
the own checks on the layout at 6d247d3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 5.0 against release 1.1
   * - Cell and ports
     - ``sokcho_dm_4k``, with release 1.1's ports, clocks, modes, budgets
       and latency (15 cycles)
   * - Outline
     - die 181.44 x 91.80 um (core 179.28 x 89.64 um with a 1.08 um
       margin), against 203.04 x 102.60 um. The supply pins are the M7
       straps at a 10.8 um pitch, as before, and the SoC grid's M8 and M9
       stay free.
   * - Pin places
     - release 1.1's sides and order, moved onto the new edges: pixel
       inputs on the west edge between y 10.5 and 14.2 um, pixel outputs on
       the east edge between y 29.4 and 37.8 um, the register port, resets,
       scan ports and ``cfg_clk`` on the south edge, and ``pclk`` at the
       south edge's centre (x 90.73 um). ``4k/pins.txt`` lists every pin's
       layer and shape.
   * - Registers
     - ``GEOMETRY`` takes widths of 4 to 120 words (128 to 3840 pixels),
       resets to 0x021C_0078, and stores a larger written width as 120.
       ``LINE_WORDS`` (0x005) reads 120. ``ID`` reads 0x5344_4D02, as on
       release 1.1, so software tells the line depth by ``LINE_WORDS``,
       which reads zero (240 words) on every earlier release.
   * - Mean pclk arrival at the registers
     - 180.4 ps at SS and 107.7 ps at FF. The derivative is a new hard
       macro, so the top balances the compositor and the panel block to
       these figures.
   * - Clock
     - insertion 216.5 ps and skew 25.9 ps at SS; each SRAM's clock pin is
       reached through its own ICGx8DC in the macro's pin channel, 213 to
       217 ps at SS
   * - Power
     - 24.5 mW by sign-off's figure on the workload, against 37.2 mW. The
       figure counts each of the six SRAMs by its Liberty view (1.3 mW for
       all six, gated by their chip enables) and by the plan's fixed 2 mW
       (12.0 mW), and the standard cells draw 11.2 mW. On silicon the
       SRAMs follow the vendor's energy for a cycle without ``ce_in``,
       which the view does not model.
   * - Timing models
     - for both modes at SS and FF, each within 2.3 ps of the block timed
       flat at every port
   * - Scan chains
     - the sixteen ``pclk`` chains have 529 or 530 flops and the
       ``cfg_clk`` chain 91. Chains 0, 2, 5, 8, 10, 13 and 16 invert their
       data. The test patterns are the derivative's own.
   * - Spares
     - 135 cells, placed as on release 3.0: 16 ``SDFHx1`` and 64 gates
       beside the register file, nine four-gate clusters, and their 19 tie
       cells, listed with their places in ``sokcho_dm_4k_spares.txt``.
