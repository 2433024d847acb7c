First whole sign-off run
========================

Commit 07732b3 with the sign-off configuration pointed at the routed DEF and
GDS and the feed points of the IR model, ``make final power-sources`` with
``LANES=1`` and 4 threads, then ``signoff run signoff/sokcho_dm.toml -j 8``
(21 minutes).

The flow reached a routed, filled layout with no router violation. Its own
reports before sign-off::

    SS setup worst slack    31.2 ps, total negative slack       0.0 ps
    SS hold  worst slack    23.3 ps, total negative slack       0.0 ps
    FF setup worst slack   308.2 ps, total negative slack       0.0 ps
    FF hold  worst slack    10.5 ps, total negative slack       0.0 ps
    ok   SS insertion 202.9 ps (limit 350), at u_detail.u_mean_ram_2.u_macro/clk
    ok   SS skew 23.8 ps (limit 80), earliest 179.1 ps at u_detail.u_block_sums.block_s09_q[0]$_DFF_P_/CLK
    ok   FF insertion 125.0 ps (limit 350), at u_detail.u_mean_ram_2.u_macro/clk
    ok   FF skew 20.0 ps (limit 80), earliest 105.0 ps at u_curve.bank0_q[1451]$_DFFE_PP_/CLK

Sign-off passed 26 checks and failed three::

    FAIL  structure    5 of 6 items passed, 49 s
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[12], cfg_wdata[13], cfg_wdata[14], cfg_wdata[15], cfg_wdata[28] and 3 more
    FAIL  crossings    1 of 2 items passed, 372 s
            fail unlisted/func: 78 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset.u_sync.stage1_q (cfg_clk), prst_n (asynchronous) to u_pclk_reset.u_sync.stage1_q (pclk), u_port.ack_toggle_q (pclk) to u_port.u_sync_ack.stage1_q (cfg_clk) and 10 more.
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sokcho_dm: run once with --record, and commit it
    SIGNOFF FAIL sokcho_dm (not signed off): 26 passed; failed: structure, crossings, record

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +41.2 ps
   * - hold slack, worst mode and corner
     - +11.7 ps
   * - pclk latency and skew at the registers
     - 173 ps and 16 ps
   * - placed cells (no fill, tap or decap)
     - 48,950
   * - utilization
     - 56.9%
   * - power on the workload
     - 37.1 mW, of it 25.8 mW in the SRAMs at 2 mW each and their Liberty
   * - static IR drop
     - 1.40% (9.8 mV)
   * - wire length
     - 267,931 um, none on M8 or M9

Diagnosis and fix. The unread inputs are the write data bits that no
register of the register map has (15:12 and 31:28), so they are listed as
allowed with that reason. The crossings are all in the register port and the
two reset synchronizers, as the plan draws them: the request and acknowledge
toggles, the hold and confirm flags and the statistics-ready level pass
two-flop synchronizers, and the held address, data and read data are taken
only when a synchronized toggle moves. They are now listed with their
schemes, so sign-off checks each one's structure. The record needs a run
with ``--record``, which the next whole run makes.

Not covered by this run: the scan shift through every chain and the
four-state reset simulation, which are the project's own scripts.
