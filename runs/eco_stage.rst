ECO stage and the tool hooks
============================

The layout scripts called three things that only our place-and-route tool
has: the clock tree's skew bound (``clock_tree_synthesis -max_skew``), setup
repair a few cells at a time (``repair_timing -few_cells``) and the repair on
extracted wires (``repair_routed_timing``), which ran inside the routing
stage. They now live in ``tools/hooks.tcl`` as three short procedures that
the flow sources through ``FLOW_HOOKS`` (commit df58f2e), so ``flow/`` keeps to
OpenROAD's commands.

The routing stage now ends with its checkpoint after detailed routing
(``9_route.odb``, without filler). A stage of its own, ``make eco``
(``flow/eco.tcl``), reads it, repairs on extracted wires, lists every cell
that the repair added, resized or removed, places filler and writes
``10_eco`` with its DEF, netlist and SPEF (commit 469b6ee). Sign-off, the
routed checks and the hand-off views read that stage.

Results did not move. The layout was rebuilt from synthesis with the same
settings at 8 threads, before and after the split:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (routing stage)
     - After (ECO stage)
   * - Routed DEF, sha256
     - ``5fd8f4873f46...``
     - ``5fd8f4873f46...``
   * - Routed netlist
     - 48,955 cells
     - identical file
   * - Flow setup at SS, hold at SS
     - +31.3 ps, +23.3 ps
     - +31.3 ps, +23.3 ps
   * - Flow setup at FF, hold at FF
     - +309.4 ps, +10.5 ps
     - +309.4 ps, +10.5 ps
   * - pclk insertion and skew at SS
     - 203.4 ps, 23.9 ps
     - 203.4 ps, 23.9 ps

The ECO stage's log said::

    eco: 0 cells added, 0 resized, 0 removed

since global routing had already left hold at 10.5 ps at FF, above the
10 ps margin. Zero changes is the usual result. In the layout of the closure
work one intermediate build took 96 added and 40 resized cells there, and
the committed layout again takes none, because global routing repairs to the
same 6 ps margin that the ECO stage checks on extracted wires.
