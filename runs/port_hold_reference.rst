Port hold reference of the derivative
=====================================

The derivative's flow repairs hold on the pixel and scan input ports with 15 ps
beyond the budget (x2/port_hold_margin.tcl). That figure came from the first
sign-off of release 2.0, which failed hold there by -5.1 ps at FF while the
flow's two-corner session read +8.3 ps. We wanted to know how much of that gap
comes from the clock arrival that the port budgets count from.

Sign-off counts an input budget from the mean clock arrival at the registers,
with one corner loaded and the routed parasitics read first. The flow reads
its SDC before any parasitics, so it picks its reference pin from the clock
cells and pin loads alone, and both corners are loaded in one session.
``make x2-port-hold-reference`` (scripts/port_hold_reference.tcl) times the
routed layout of release 2.0 both ways and prints the two arrivals and the
worst hold from each input group. The script stops on a layout without a
clock tree or without a SPEF, and when a session's figures are missing.

Run on release 2.0's routed database (DEF 47ae0c6d, rebuilt at 9a4e1a6):

.. code-block:: text

   Clock arrival that the input budgets count from (ps)
   Corner  Group          Clock    Ports  Sign-off      Flow  Difference
   SS      s_axis_*       pclk        75     212.7     214.0        +1.4
   SS      scan_in[*]     pclk        16     212.7     214.0        +1.4
   SS      cfg_*          cfg_clk     46      91.4      90.7        -0.7
   FF      s_axis_*       pclk        75     124.6     124.3        -0.3
   FF      scan_in[*]     pclk        16     124.6     124.3        -0.3
   FF      cfg_*          cfg_clk     46      53.0      53.4        +0.4
   TT *    s_axis_*       pclk        75     156.0     156.2        +0.3

   Worst hold slack from the input ports (ps)
   Corner  Group          Clock    Ports  Sign-off      Flow  Difference
   SS      s_axis_*       pclk        75      99.7     101.5        +1.8
   SS      scan_in[*]     pclk        16      68.4      70.2        +1.8
   FF      s_axis_*       pclk        75      41.6      41.6        +0.0
   FF      scan_in[*]     pclk        16      37.6      37.6        +0.0
   FF      cfg_*          cfg_clk     46       8.1       9.5        +1.4

   * the flow times SS and FF only: its reference pins at this corner alone

On this layout the two references lie within 1.4 ps of each other, and the
flow reads port hold at most 1.8 ps better than the one-corner timing. So
15 ps covers the reference difference by at least 13.2 ps at every corner and
group it applies to (pixel inputs, ``m_axis_tready`` and ``scan_in[15:0]``).
The wires alone move a register's offset from the mean by -18.6 to +23.3 ps
at SS, and the pin that the flow picks without them can land a few ps off
the mean on another layout, so the difference depends on the layout.

This does not explain the 13.4 ps gap of the first sign-off run: that layout
was not kept, and on the kept one the reference accounts for at most 1.8 ps.
The 15 ps therefore stays an allowance, not a derived bound. The next base
should have its flow read the SDC again after extraction, so that it picks
its reference the way sign-off does, and drop the margin. Release 2.0's and
2.1's layouts do not change for this.
