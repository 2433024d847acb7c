Lane count from the first synthesis
===================================

Commit db247e8, ``make place`` with ``LANES=2`` and ``LANES=1``, 4 threads
each, SS corner, LVT cells, ideal clocks, scan flops swapped in, 5% derates
and the setup uncertainty in the constraints.

We needed the placed cell count of both settings to choose ``LANES``. The
two placements were run side by side from the same RTL and flow, and the
per-stage slack table, SLVT share and utilization come from the project's
``make slack``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesis
     - Placed cells (taps aside)
     - WNS (ps)
     - TNS
     - Utilization
     - Core (um)
   * - 1
     - 40,921 cells, 8,563 registers, 9,977 um2
     - 42,885
     - +56.2
     - 0
     - 53.8%
     - 200.88 x 100.44
   * - 2
     - 56,794 cells, 9,943 registers, 11,959 um2
     - 59,249
     - +43.1
     - 0
     - 54.6%
     - 218.16 x 109.08

Synthesis reported for ``LANES=2``::

    Note: [FLOW-040] 56794 cells, 9943 of them registers, area 11958.6; the
    clock of 889 ps is met with 10 ps to spare, by an estimate of the layout

and for ``LANES=1``::

    Note: [FLOW-040] 40921 cells, 8563 of them registers, area 9976.8; the
    clock of 889 ps is met with 27 ps to spare, by an estimate of the layout

One lane lies 7,115 cells from 50,000 and two lanes 9,249, so ``LANES`` was
set to 1. The tree and hold buffers still to come only widen the gap. The
bench was rerun with one lane: all nine runs pass, with 1 pixel a cycle and
a latency of 15.

Placed slack by stage, ``LANES=1`` (stage 0 is held by the input budget):

.. code-block:: text

    Stage  Endpoints  Worst setup slack (ps)  Behind the block's worst (ps)
        0        120                   337.6                          281.4
        1        489                    82.2                           26.0
        2        228                    70.6                           14.4
        3        600                    71.9                           15.7
        4        228                    96.7                           40.5
        5        174                   124.8                           68.6
        6        318                   115.7                           59.5
        7        120                    72.0                           15.8
        8        627                    68.3                           12.2
        9        282                    73.9                           17.8
       10        270                    81.7                           25.5
       11        402                   106.1                           49.9
       12        165                    56.2                            0.0
       13        399                   104.0                           47.8
       14        135                    89.3                           33.1
       15        117                   125.1                           68.9
    block                               56.2

    Cells (taps aside)      42885
    SLVT share              0.0% (0 cells)
    Utilization             53.8% (cells 6649 um2, SRAMs 4213 um2, core 20176 um2)

Not checked here: the clock tree, hold, routing and extracted parasitics.
These figures have ideal clocks and estimated wires.
