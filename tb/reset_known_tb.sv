`timescale 1ns / 1ps

// Known control outputs after both resets, from an unknown start
module reset_known_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 400;

  // Clocks
  logic pclk = 1'b0;
  logic cfg_clk = 1'b0;
  always begin
    #0.445 pclk = 1'b1;
    #0.444 pclk = 1'b0;
  end
  always #2.5 cfg_clk = ~cfg_clk;

  logic prst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  wire s_tready, m_tvalid, m_tuser, m_tlast, cfg_ack, stat_irq;
  wire [35:0] m_tdata;
  wire [31:0] cfg_rdata;
  wire [16:0] scan_out;

  sokcho_dm dut (
    .pclk(pclk),
    .prst_n(prst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(36'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_tready),
    .m_axis_tdata(m_tdata),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tuser(m_tuser),
    .m_axis_tlast(m_tlast),
    .m_axis_tready(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .stat_irq(stat_irq),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // Output checks
  int errors = 0;

  task automatic check_known(string name, logic [63:0] value, string when);
    if ($isunknown(value)) begin
      errors++;
      $error("reset: %s is unknown (%0h) %s", name, value, when);
    end
  endtask

  function automatic int unknown_outputs();
    return int'($isunknown(s_tready)) + int'($isunknown(m_tvalid)) + int'($isunknown(m_tuser))
         + int'($isunknown(m_tlast)) + int'($isunknown(m_tdata)) + int'($isunknown(cfg_ack))
         + int'($isunknown(cfg_rdata)) + int'($isunknown(stat_irq));
  endfunction

  task automatic check_outputs(string when);
    check_known("s_axis_tready", s_tready, when);
    check_known("m_axis_tvalid", m_tvalid, when);
    check_known("m_axis_tuser", m_tuser, when);
    check_known("m_axis_tlast", m_tlast, when);
    check_known("m_axis_tdata", m_tdata, when);
    check_known("cfg_ack", cfg_ack, when);
    check_known("cfg_rdata", cfg_rdata, when);
    check_known("stat_irq", stat_irq, when);
  endtask

  // Reset and release
  // +no_reset leaves both resets high from the start, and the check must then fail.
  initial begin
    bit apply_reset;

    $timeformat(-9, 1, " ns", 0);
    apply_reset = !$test$plusargs("no_reset");
    prst_n = !apply_reset;
    cfg_rst_n = !apply_reset;
    #0.1;
    $display("reset: %0d of 8 outputs unknown at %0t", unknown_outputs(), $realtime);

    repeat (RESET_CYCLES) @(negedge cfg_clk);
    $display("reset: %s, %0d cfg_clk cycles at %0t", apply_reset ? "both resets asserted" : "resets never asserted",
             RESET_CYCLES, $realtime);
    check_outputs($sformatf("%0d cfg_clk cycles from the start", RESET_CYCLES));

    prst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES && errors == 0; cycle++) begin
      @(negedge pclk);
      check_outputs($sformatf("%0d pclk cycles after the release", cycle));
    end

    $display("reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tuser %b, m_axis_tlast %b, cfg_ack %b, stat_irq %b",
             s_tready, m_tvalid, m_tuser, m_tlast, cfg_ack, stat_irq);
    $display("reset: m_axis_tdata %h, cfg_rdata %h", m_tdata, cfg_rdata);
    if (errors != 0) $fatal(1, "reset: %0d unknown outputs", errors);
    $display("reset: every control output known");
    $finish;
  end

endmodule
