Cell growth from synthesis to the routed block
==============================================

Synthesis gave 40,919 cells and the routed block 48,955 (both counts with the
five SRAMs, without taps and filler), 20% more. ``make cell-growth``
(``scripts/cell_growth.py``) sorts every cell that the routed netlist has and
the synthesized one does not by what added it and where it leads: hold cells
by the pin that their chain ends on, buffers by whether they end on scan
enables, and the clock tree, port buffers and tie cells by name.

Before, at commit ba36539 (the layout of the whole sign-off run at 513c9f5,
whose routed DEF is the same file)::

    hold repair, to scan input SI                          5336
    setup repair                                           1332
    scan_en tree                                            649
    clock tree                                              276
    hold repair, to register D (from ports 245, inside 38)  283
    hold repair, to logic                                   223
    port buffers                                            190
    Hold repair cells by master: BUFx2_ASAP7_75t_L 3720, BUFx4_ASAP7_75t_L 2170

Hold cells were 5,890 of the 8,036 added, and nine in ten of them sat on scan
connections.

Cause
-----

The chains were stitched by location after the first global placement, before
the clock tree existed. Of the 8,465 links between two flops, 5,641 joined
flops on different leaf nets of the tree, and 4,391 of those needed a hold
cell. Only 120 of the 2,824 links within one leaf did. A link across leaves
sees the skew between the leaves and the 5% derate on both branches below
their common buffer, and a direct QN to SI connection has no logic delay to
set against it. At FF the placement estimate put half of all scan links below
15 ps of hold slack, which was the clock tree stage's margin. The global route
stage then repaired to 15 ps again and the routed stage to 10 ps, each margin
on top of the specification's 8 ps hold uncertainty.

Fixes
-----

1. Chains in leaf order. ``flow/scan_reorder.tcl`` runs in the clock tree
   stage once the tree stands and the SRAM clock pins are hung on it. Each
   chain keeps its flops, scan ports and length. Its flops are visited leaf
   net by leaf net, the nearest leaf next and the nearest flop next within a
   leaf, starting at the scan input, and the rule that no chain ends on a
   synchronizer's first stage is kept. Links across leaves fell from 5,591
   to 434 (clock tree stage log). The first version moved the input of
   whatever cell drove ``scan_out``, and where that was a repair buffer that
   also drove logic, the logic took the wrong flop: sign-off's equivalence
   check found 99 registers differing and its gate-level runs failed. Now
   only the pin that takes ``scan_out`` moves, and buffers that an old link
   leaves without loads are removed (36 in this layout).
2. One hold margin. The clock tree stage repairs only real misses (margin 0),
   since the placement estimate reads FF hold up to 14 ps away from global
   routing. Global routing and the ECO stage on extracted wires repair to
   6 ps, which is what flat timing at the top was seen to take from hold
   inside a block.
3. Scan enable timed for the test method, tried and taken back. At-speed
   test launches off capture (plan, Scan), so ``scan_en`` has one 10 ns shift
   period less the 3 ns shift-mode input delay to settle, and a 7,000 ps
   bound in the functional constraint cut its tree from 649 to 465 cells.
   The specification's sign-off limits bound every asynchronous input by one
   pixel clock period (0.889 ns), and sign-off's ``sdc`` check failed on the
   7 ns bound, so the functional constraint keeps 889 ps.
4. Port buffers held. With these changes setup repair replaced the input
   buffers of ``s_axis_tvalid`` and ``s_axis_tuser`` with buffers 10 um
   inside the core, and the timing models then missed the block by 9.8 ps on
   those ports. The place stage now buffers the two ports that
   ``buffer_ports`` passes over and holds every port buffer and port net.

Each change was judged on a whole flow run to GDS in a scratch copy
(about a minute each at 8 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed cells
     - Hold cells on SI
     - Flow FF hold (ps)
     - Flow SS setup (ps)
   * - before
     - margins 15, 15, 10
     - 48,955
     - 5,349
     - +10.5
     - +31.3
   * - margins
     - margins 5, 5, 3
     - 47,309
     - 3,756
     - +6.7
     - +35.1
   * - delay cells
     - as above, hold repair with HB1 to HB4
     - 47,587
     - 4,282
     - +6.1
     - +35.1
   * - margins, scan enable
     - margins 0, 0, 3, ``scan_en`` 7 ns
     - 46,127
     - 2,808
     - +3.3
     - +59.2
   * - leaf order
     - chains in leaf order, margins 15, 15, 10
     - 44,505
     - 887
     - +12.0
     - +39.3
   * - leaf order, margins, scan enable
     - fixes 1 to 3
     - 43,925
     - 355
     - +7.9
     - +52.2
   * - fixes 1 to 4
     - as the row above, port buffers held
     - 44,146
     - 474
     - +11.2
     - +61.5
   * - committed
     - fixes 1, 2 and 4
     - 43,968
     - 373
     - +8.5
     - +39.7

Delay cells gave the same count (one cell a repaired link either way) for
65 um2 less area, so they stay barred. The order of the chains removed more
cells than any margin.

The scan enable rows show what the one-period bound costs: about 180 cells
of the scan enable tree and 10 to 20 ps of setup slack at SS, which setup
repair spends on the paths that cross that tree's region.

After, at the committed layout::

    setup repair                                           1247
    scan_en tree                                            643
    hold repair, to scan input SI                           373
    hold repair, to logic                                   322
    clock tree                                              270
    hold repair, to register D (from ports 209, inside 40)  249
    port buffers                                            190
    Hold repair cells by master: BUFx4_ASAP7_75t_L 503, BUFx2_ASAP7_75t_L 476

Routed cells 43,968 (+7.5% on synthesis), of which 979 hold cells, against
5,890 before. Of the 8,527 links between two flops, 432 cross leaves and 288
of those took a hold cell; no link within a leaf did. Scan links are shorter
too: the median link fell from 3.5 to 1.3 um and all links together from
36.4 to 17.3 mm. The longest link is 182 um, where a chain's last leaf lay
across the core.

Sign-off hold after the change is given in the run record of the whole
sign-off run.

Not done: the 270 clock tree cells and 1,247 setup repair cells were not
looked into, and the stitch before the tree still orders by location, so the
first global routing of scan nets after placement is not what is routed.
