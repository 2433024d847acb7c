Scan shift in two simulators
============================

The routed netlist has 8,563 scan flops (SDFHx1 to SDFHx4, with a QN output
only) on 17 chains, 16 of 529 or 530 flops on ``pclk`` and one of 91 on
``cfg_clk``. The scan shift bench holds ``scan_en`` high, shifts a
pseudo-random stream into every chain and compares ``scan_out`` with the
stream delayed by the chain length. It drives ``scan_in`` and samples
``scan_out`` at the falling edge, half a period away from the capturing edge.
With the kit's RVT cell models and no timing the simulator passed every chain,
while a Verilator build of the same bench with the same models failed every
chain, with about half of the compared bits wrong.

Cause
-----

The bench is not the cause. It never changes data at the rising edge, and the
simulator passes with it. To see which flops went wrong we added a probe to a
copy of the bench that follows every link of every chain (a scan flop and the
flop whose SI it drives) over 1,000 shift cycles. It counts the links where the
capturing flop took the launching flop's new value on the same edge:

.. list-table::
   :header-rows: 1

   * - Simulator
     - Links taking the new value
     - Links taking the old value
   * - the simulator, kit models
     - 0 of 8,546
     - 8,546
   * - Verilator 5.046, kit models
     - 4,308 of 8,546
     - 4,238

Chain 16 races from its first link. Its first eight flops at the falling edges
around the first shifts, with ``scan_in`` at 1, show the new value running
through flops 0, 1 and 2 on one edge in Verilator and moving one flop per edge
in the simulator::

    Verilator       chain 16 cycle 0 QN[0:7]=10101010
                    chain 16 cycle 1 QN[0:7]=01001010
    the simulator   chain 16 cycle 0 QN[0:7]=1xxxxxxx
                    chain 16 cycle 1 QN[0:7]=00xxxxxx
                    chain 16 cycle 2 QN[0:7]=011xxxxx

The first racing link of chain 0 is ``pixel_s00_q[1]`` to ``pixel_s00_q[2]``.
Both are SDFHx2 on the same leaf net ``clknet_leaf_29_pclk``, with QN wired
straight to SI, so clock tree depth plays no part. The cause is the kit's
sequential primitive (``altos_dff``), which holds the state of every SDFH model.
Verilator turns its table into a test of the clock followed by an immediate
write of the primitive's output. The flops of one clock end up in one function
in netlist order, so a flop that comes after its scan predecessor in the
netlist reads the value written a few lines earlier. This is the generated code
for the pair, with ``scan_en`` folded to 1::

    if (pclk & pixel_s00_q[1].int_fwire_IQN) pixel_s00_q[2].int_fwire_IQN = 0U;
    if (pclk & ~pixel_s00_q[1].int_fwire_IQN) pixel_s00_q[2].int_fwire_IQN = 1U;

(the names are shortened here). In 4,318 of the 8,546 links the capturing flop
comes later in the netlist than the launching flop, close to the 4,308 links
that raced.

The netlist has no zero-delay race behind this. The last whole sign-off run
timed the same 8,546 links in shift mode, and every scan input meets hold:

.. list-table::
   :header-rows: 1

   * - Shift-mode hold slack
     - SS
     - TT
     - FF
   * - worst scan input (``scan_in[16]`` to ``request_addr_q[0]``)
     - +22.3 ps
     - +13.7 ps
     - +11.6 ps
   * - worst link between two flops
     - +30.2 ps
     - +21.3 ps
     - +12.2 ps
   * - ``pixel_s00_q[1]`` to ``pixel_s00_q[2]``
     - +66.4 ps
     - +40.5 ps
     - +26.6 ps
   * - ``request_addr_q[0]`` to ``u_sync_ack.stage1_q``
     - +50.7 ps
     - +30.0 ps
     - +19.0 ps

Fix
---

The Verilator build takes the sequential cells of the netlist (SDFHx1 to
SDFHx4 and ICGx1) from ``tb/models/asap7_sequential_cells.v`` and keeps the
kit's models for the rest. Our models update their state with nonblocking
assignments, which take effect only after every clock buffer and clock gate has
settled in the time step, so the capture cannot depend on the evaluation order
or on the depth of the clock tree. The design, the flow, the constraints and
the bench are unchanged, and the simulator target keeps the kit's models. A
cell that our models lack stops the Verilator build with an error, so the
target fails.

Results
-------

.. list-table:: Chains passed
   :header-rows: 1

   * - Case
     - Simulator, kit models
     - Verilator, kit models (before)
     - Verilator, own sequential models (after)
   * - intact netlist, 17 chains
     - 17
     - 0
     - 17
   * - chain 5 skips a flop
     - 16, chain 5 fails
     - not run
     - 16, chain 5 fails

The commands are ``make scan-sim`` and ``make scan-sim-fails`` for the
simulator and ``make scan-sim-verilator`` and ``make scan-sim-verilator-fails``
for Verilator, all on ``build/9_route.v``. The Verilator build with 4 jobs takes
37 s and the run 0.05 s. Lines from the Verilator logs, before and after::

    16     91        1       969         494  FAIL
    scan shift: 0 passed, 17 failed

    16     91        1       969           0  pass
    scan shift: 17 passed, 0 failed

    5    530        0       530         276  FAIL
    chain 5: first mismatch at shift cycle 530, bit 0 of the pattern
    scan shift: 16 passed, 1 failed
    scan shift in Verilator failed on chain 5 alone, as it must

Verilator runs two-state, so unknown values are checked in the simulator only.
The reset bench was not built in Verilator, and no run used SDF timing. The
probe that counted the links was a one-off and is not kept.
