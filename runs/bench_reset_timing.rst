Bench reset checks on every configuration
=========================================

The testbench's reset checks follow the interface's reset timing (interface,
Resets) from commit b12a786; the checks themselves are in the bench. This
record gives the runs of that bench on the RTL and on the netlists of all
seven configurations, and the damaged copy that it must fail.

Netlists
--------

Each configuration's layout was rebuilt from committed files on a new
machine, with the new bench file in place (no layout stage reads it), by
``make final eco-final``, ``make 1g25-final``, ``make 4k-final``, ``make
x2-final``, ``make cd-final cd-synth-names`` and ``make lp-final``, all with
``THREADS=8``, in two chains side by side. Every routed DEF equals its
release's record, so the netlists are the released ones. Then, for each
configuration,
``signoff run signoff/CONFIG.toml --only lock,design,bench,gatesim``, each
with its own ``--out`` (``build/signoff_tb/CONFIG``), one after another.
``gatesim`` runs every bench run on the synthesized netlist and on the final
netlist, each from three random starts and from all ones. Each release's
bench is the patched copy of the new file under its build folder; all six
copies carry the new checks, and release 1.0's run read the file of commit
b12a786 (sha256 f50985fc).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Routed DEF (sha256)
     - lock
     - design
     - bench
     - gatesim
     - Time (s)
   * - ``sokcho_dm``
     - 1.0
     - 893a7c7c
     - 3 of 3
     - 14 of 14
     - 13 of 13
     - 18 of 18
     - 143
   * - ``sokcho_dm_eco1``
     - 1.1
     - a9c82409
     - 2 of 2
     - 14 of 14
     - 15 of 15
     - 22 of 22
     - 144
   * - ``sokcho_dm_x2``
     - 2.0
     - 47ae0c6d
     - 3 of 3
     - 14 of 14
     - 16 of 16
     - 24 of 24
     - 221
   * - ``sokcho_dm_x2_eco1``
     - 2.1
     - f7c66bba
     - 2 of 2
     - 14 of 14
     - 16 of 16
     - 24 of 24
     - 236
   * - ``sokcho_dm_1g25``
     - 3.0
     - decd2b9d
     - 3 of 3
     - 14 of 14
     - 15 of 15
     - 22 of 22
     - 148
   * - ``sokcho_dm_x2_lp``
     - 4.0
     - fd110719
     - 3 of 3
     - 14 of 14
     - 16 of 16
     - 24 of 24
     - 198
   * - ``sokcho_dm_4k``
     - 5.0
     - 3aafcade
     - 3 of 3
     - 14 of 14
     - 16 of 16
     - 24 of 24
     - 219

Every run ended ``SIGNOFF PARTIAL`` with the four checks passed and the rest
not run, as ``--only`` asks; no netlist failed a check. The first lines of
release 1.0's run::

    signoff 1.6d: sokcho_dm (block, asap7); logs in .../build/signoff_tb/sokcho_dm
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        13 of 13 items passed, 26 s
    PASS  gatesim      18 of 18 items passed, 140 s

``make bench-checks`` (the bench with its checkers bound, on release 1.0's
RTL) passed all nine runs at commit b12a786.

Damaged copy
------------

``reset_stage`` in ``make bench-checks-fails``: release 1.0's RTL with one
more stage in ``reset_sync`` (``root_q`` to a new flop to ``leaf_q``), so
each reset acts one edge later. The bench must fail ``reset_pixel`` on it::

    ERROR at 6998.208 ns: s_axis_tready high during a pixel clock reset
    ERROR at 21281.771 ns: s_axis_tready high during a pixel clock reset
    reset_stage: the checker failed the damaged copy, as it must

The bench file before commit b12a786, run by hand on the same copy, passed
``reset_pixel`` and ``overrun`` and failed only ``reset_config`` (``stat_irq
high during a register clock reset``).

CI
--

``.ci/run`` on a clean clone of 35c1e4e with an empty ``HOME``: 59 passed,
0 failed in 1,300 s (21.7 minutes), ``reset_stage`` among the damaged copies
of ``bench-checks-fails``.
