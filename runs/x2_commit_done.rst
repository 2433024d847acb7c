Release 2.1: commit done on spare cells
=======================================

Release 2.1 adds ``COMMIT_DONE`` to the derivative as a change of metal and
vias on release 2.0's routed database (plan, Release 2.1). This record is of
the ECO stage at commit 1c62e93 and its whole sign-off (``make cd-signoff
THREADS=8 SIGNOFF_ARGS=--release``), run on the build folder of release 2.0,
whose routed DEF is the released ``47ae0c6d...``. The release run from a
clean clone is in the release record.

Mapping onto spares
-------------------

The stage (``make cd-layout``, 14 s) prints its clock trace, the spares it
takes and every connection. Its main lines::

    eco: leaf clknet_leaf_38_pclk clocks 7 STATUS flops, from pclk through 6 cells
    eco: u_registers.irq_q is on clknet_leaf_31_pclk, from port pclk through 6 cells
    eco:   spare_group_1_07 SDFHx1_ASAP7_75t_L u_registers.commit_done_q
    eco:   spare_group_1_06 SDFHx1_ASAP7_75t_L u_registers.irq_enable_done_q
    eco:   done_clear: spare_group_7_01 AND2x2 drives commit_done_eco_done_clear from A=_044946_, B=_016143_
    eco:   done_hold: spare_group_9_04 OA22x2 from A1=commit_done_eco_done_n, A2=commit_done_eco_done_clear, B1=_009806_, B2=_009806_
    eco:   done_next: spare_group_6_06 NOR2x1 from A=net3096, B=commit_done_eco_done_hold
    eco:   irq_next: spare_group_7_06 OR2x2 from A=_032789_, B=commit_done_eco_irq_term
    eco:   u_registers.irq_q$_SDFF_PP0_ D: _032789_ -> commit_done_eco_irq_next
    eco:   spare_group_1_07 scan: chain 5 (616 -> 617), ahead of u_pclk_reset.leaf_q\[3\]$_DFF_P_ on clknet_leaf_38_pclk, 8.1 um
    eco:   spare_group_1_06 scan: chain 4 (616 -> 617), ahead of u_registers.sat_shadow_q\[189\]$_SDFFE_PP0P_ on clknet_leaf_0__010338_, 2.1 um
    eco:   spare_group_4_02 BUFx2: scan link from u_registers.sat_shadow_q\[185\]$_SDFFE_PP0P_ (clknet_leaf_0__010338_) to spare_group_1_06 (clknet_leaf_38_pclk)
    eco: routed the edits: overflow 0.0 edges 0 violations 0 setup 35.6 hold 8.0 tns 0.0
    eco: change list: 0 cells added, 0 removed, 0 resized, 0 moved
    eco: change's paths, ss setup: 11 endpoints, worst slack 167.2 ps at u_registers.register_word_q[0]$_DFF_P_/D
    eco: change's paths, ff hold: 11 endpoints, worst slack 17.4 ps at spare_group_1_06/SI

The tapped nets were found by ``find_nets.py``: ``_044946_`` is the
``STATUS`` write decode, ``_016143_`` and ``_005134_`` are write data bit 9
and its complement, ``_009806_`` is ``commit_s08`` inverted, ``net3096`` is
the register file's reset (a buffer of ``u_pclk_reset.leaf_q[3]``) and
``_044702_``, ``_044703_`` and ``_044697_`` are the inverted read decodes of
``STATUS``, ``IRQ_ENABLE`` and ``ID``. The first try took ``_041576_`` for the
reset: on 2,048 random patterns it matched, but it is the reset ORed with the
decode of address 0x02B. Sign-off's ``equiv`` failed the two new flops and
``irq_q`` on it, and the net finder was changed to run every value of the
port's address and flags and to keep only nets whose fan-in lies in the
signal's own registers.

.. image:: x2_commit_done_eco.png

The picture shows the register file's corner (x 55 to 85 um, y 10 to 40 um):
the group's free spares in green, the 17 used ones in red and the wires of
the 43 rerouted nets in purple, with the clock leaf's new branch running north
to the ``STATUS`` flops (``make cd-pictures``).

Bounds and measured change
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Source
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - sign-off ``frozen`` and ``goals``
   * - Nets rerouted
     - 417 (cones of 217 and 194 nets, 6 for the two flops)
     - 43, of them 18 new
     - sign-off ``frozen``; ``make cd-pictures`` lists them
   * - Spare flops used
     - 3
     - 2
     - ``make cd-spares``
   * - Spare gates used
     - 30
     - 15 (2 BUFx2, 2 INVx2, 2 NAND2x1, 3 NOR2x1, 1 AND2x2, 2 OR2x2, 1 AO22x1, 2 OA22x2)
     - ``make cd-spares``
   * - Register file's group left free
     - half
     - 14 of 16 flops, 49 of 64 gates
     - ``make cd-spares``
   * - Masks that differ
     - metal and via only
     - M1 to M7, V1 to V6; every base layer equal
     - ``make cd-masks``
   * - Change's paths at SS
     - about +22 ps (per-stage rule)
     - setup +167.2 ps, hold +50.7 ps
     - ECO stage, flow timing

M1 differs only where via cells that reach it were placed; no cell's own
shapes changed.

Before and after
----------------

Release 2.0's figures are its release run's (a649467); release 2.1's are
this sign-off's and the project's own checks on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack, SS / TT / FF
     - +43.1 / +224.2 / +272.0 ps
     - +43.1 / +224.7 / +272.0 ps
   * - Hold slack, SS / TT / FF
     - +22.7 / +11.5 / +8.0 ps
     - +22.7 / +11.5 / +8.0 ps
   * - pclk insertion / skew, SS
     - 245.9 / 28.2 ps
     - 245.9 / 28.2 ps
   * - pclk insertion / skew, FF
     - 150.6 / 24.1 ps
     - 150.6 / 24.1 ps
   * - Per-stage spread, lane 0 / lane 1
     - 98.2 ps (stage 5) / 70.6 ps (stage 5)
     - 98.2 ps (stage 5) / 70.6 ps (stage 5)
   * - IR drop, power
     - 1.42% (9.9 mV), 46.69 mW
     - 1.42% (9.9 mV), 46.70 mW
   * - Wire length, vias
     - 704,414 um, 733,591
     - 704,552 um, 733,745
   * - Placed cells, SLVT share
     - 61,596 (155 spares), 0.0%
     - 61,596 (138 spares free, 17 used), 0.0%
   * - Coverage, mutants
     - 99.7%, 98.8%; 29 of 30, 20 of 20
     - 99.7%, 98.8%; 29 of 30, 20 of 20
   * - Scan chains on pclk
     - 616 or 617
     - 616 or 617 (chains 4 and 5 now 617)
   * - Nets rerouted, spares used and left
     - none, 0 of 155
     - 43, 17 used and 138 left

Sign-off
--------

``signoff/sokcho_dm_x2_eco1.toml`` with ``--release`` passed every check
but ``record``, which needs this configuration's row in ``runs/signoff.csv``;
a run with ``--record`` wrote it::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 640 of 30411 compare points rest on 20000 random cycles
    PASS  goals        14 of 14 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 17 (all): u_curve.u_cg_bank0.scan_en stuck at 1

The own checks all passed on the ECO layout (``make cd-steps``): the clock
check, per-stage slack and SLVT share, the floorplan and pins with the list
of unused spares, scan shift in both simulators, reset, and the failing case
of each; the floorplan check fails with release 2.0's spare list, on which
the used spares stop the chains (``make cd-routed-check-fails``). The spare
check and the mask comparison passed and failed on their damaged inputs.
Equivalence (``make cd-equivalence``): the synthesized netlist against the
patched RTL and the routed netlist against that netlist, register by
register, both EQUIVALENT (31 s and 4 s). A single proof of the routed
netlist against the RTL gave no answer in three tries of 15 to 18 minutes:
its hints come from one synthesis and the netlist from another. The
hand-off views passed their checks (``make cd-handoff``): models within
2.7 ps of flat timing and the abstract equal to release 2.0's in size and
pins.

Not checked
-----------

The bench places its W1C and ``IRQ_ENABLE`` writes by sweeping them across
the event one pixel cycle a step, so an exact-cycle fault is caught only when
a step lands on it. These rows of the interface's table have no check of
their own: an ``IRQ_ENABLE`` write in the cycle in which ``COMMIT_DONE`` is
set, a withdrawal in the cycle in which the commit is taken, a W1C during
loading that clears a bit left from an earlier commit, and a ``COMMIT`` write
exactly in the load cycle. Where each reset lands in the mid-commit runs was
measured once, not asserted. TT is timed by sign-off alone.
