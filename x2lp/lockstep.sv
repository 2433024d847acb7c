// Release 4.0 in lock-step with release 2.1's RTL, for the pixel bench's own runs

// One clock gate of release 4.0 against the load condition of the same
// registers in release 2.1. In functional mode the gated clock must rise exactly
// once in a cycle whose condition was high at the rising edge, and never in one
// whose condition was low. The condition is sampled at the rising edge and the
// cycle is judged at the falling edge that closes it, so a rise in the low phase
// counts against the next rising edge.
module gate_lockstep_check #(
  parameter string GATE = ""
) (
  input wire clk,
  input wire armed,
  input wire scan_en,
  input wire condition,
  input wire gated_clk
);

  localparam int REPORTED = 5;

  longint cycles = 0;
  longint loads = 0;
  longint gated_edges = 0;
  int failures = 0;
  int rises = 0;
  logic condition_sampled = 1'b0;
  logic judged = 1'b0;
  string name;

  task automatic report(input string text);
    failures++;
    if (failures <= REPORTED) begin
      $error("lock-step gate %s: %s (cycle %0d after the reset)", GATE, text, cycles);
    end
  endtask

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      rises++;
    end
  end

  always @(posedge clk) begin
    condition_sampled = condition;
    judged = armed === 1'b1 && scan_en === 1'b0;
  end

  always @(negedge clk) begin
    if (judged && scan_en === 1'b0) begin
      cycles++;
      gated_edges += rises;
      if (condition_sampled === 1'b1) begin
        loads++;
      end
      if (condition_sampled !== 1'b0 && condition_sampled !== 1'b1) begin
        report($sformatf("release 2.1's load condition is %b", condition_sampled));
      end else if (rises > 1) begin
        report($sformatf("gated clock rose %0d times in one cycle", rises));
      end else if (rises == 1 && condition_sampled === 1'b0) begin
        report("gated clock rose in a cycle in which release 2.1 does not load");
      end else if (rises == 0 && condition_sampled === 1'b1) begin
        report("gated clock did not rise in a cycle in which release 2.1 loads");
      end
    end
    rises = 0;
    judged = 1'b0;
  end

  final begin
    name = GATE;
    while (name.len() < 40) begin
      name = {name, " "};
    end
    $display("lock-step gate %s %8d cycles judged  loads %8d  gated %8d  failed %0d", name, cycles, loads,
             gated_edges, failures);
    if (cycles == 0) begin
      $error("lock-step gate %s: no cycle judged", GATE);
    end
  end

endmodule

// Release 2.1's copy (modules renamed r21_NAME) takes the same inputs as the
// design. Once the synchronized resets of both copies have been high at a rising
// edge of their clock, every output port is compared at every rising and falling
// edge of pclk and cfg_clk, which judges the value that each output held since
// the edge before. The first difference ends the run.
module release_21_lockstep (
  input wire         pclk,
  input wire         prst_n,
  input wire         cfg_clk,
  input wire         cfg_rst_n,
  input wire [71:0]  s_axis_tdata,
  input wire         s_axis_tvalid,
  input wire         s_axis_tuser,
  input wire         s_axis_tlast,
  input wire         s_axis_tready,
  input wire [71:0]  m_axis_tdata,
  input wire         m_axis_tvalid,
  input wire         m_axis_tuser,
  input wire         m_axis_tlast,
  input wire         m_axis_tready,
  input wire         cfg_req,
  input wire         cfg_we,
  input wire [11:0]  cfg_addr,
  input wire [31:0]  cfg_wdata,
  input wire         cfg_ack,
  input wire [31:0]  cfg_rdata,
  input wire         stat_irq,
  input wire         scan_en,
  input wire [16:0]  scan_in,
  input wire [16:0]  scan_out,
  input wire [5:0]   pclk_rst,
  input wire [0:0]   cfg_rst
);

  wire        reference_tready;
  wire [71:0] reference_tdata;
  wire        reference_tvalid;
  wire        reference_tuser;
  wire        reference_tlast;
  wire        reference_ack;
  wire [31:0] reference_rdata;
  wire        reference_irq;
  wire [16:0] reference_scan_out;

  r21_sokcho_dm_x2 u_reference (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (reference_tready),
    .m_axis_tdata  (reference_tdata),
    .m_axis_tvalid (reference_tvalid),
    .m_axis_tuser  (reference_tuser),
    .m_axis_tlast  (reference_tlast),
    .m_axis_tready (m_axis_tready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (reference_ack),
    .cfg_rdata     (reference_rdata),
    .stat_irq      (reference_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // resets acted
  logic pixel_reset_acted = 1'b0;
  logic config_reset_acted = 1'b0;

  always @(posedge pclk) begin
    if (pclk_rst === 6'h3f && u_reference.pclk_rst === 6'h3f) begin
      pixel_reset_acted <= 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst === 1'b1 && u_reference.cfg_rst === 1'b1) begin
      config_reset_acted <= 1'b1;
    end
  end

  wire comparing = pixel_reset_acted & config_reset_acted;

  // outputs
  longint pclk_cycles = 0;
  longint cfg_cycles = 0;
  longint compares = 0;
  logic differed = 1'b0;

  task automatic compare(input string port, input logic [71:0] actual, input logic [71:0] expected);
    if (!differed && actual !== expected) begin
      differed = 1'b1;
      $error("lock-step: %s is %0h, release 2.1 gives %0h (pclk cycle %0d, cfg_clk cycle %0d of the comparison)", port,
             actual, expected, pclk_cycles, cfg_cycles);
      $finish;
    end
  endtask

  always @(posedge pclk) begin
    if (comparing) begin
      pclk_cycles++;
    end
  end

  always @(posedge cfg_clk) begin
    if (comparing) begin
      cfg_cycles++;
    end
  end

  always @(posedge pclk or negedge pclk or posedge cfg_clk or negedge cfg_clk) begin
    if (comparing) begin
      compares++;
      compare("s_axis_tready", s_axis_tready, reference_tready);
      compare("m_axis_tdata", m_axis_tdata, reference_tdata);
      compare("m_axis_tvalid", m_axis_tvalid, reference_tvalid);
      compare("m_axis_tuser", m_axis_tuser, reference_tuser);
      compare("m_axis_tlast", m_axis_tlast, reference_tlast);
      compare("cfg_ack", cfg_ack, reference_ack);
      compare("cfg_rdata", cfg_rdata, reference_rdata);
      compare("stat_irq", stat_irq, reference_irq);
      compare("scan_out", scan_out, reference_scan_out);
    end
  end

  final begin
    $display("lock-step: outputs compared at %0d clock edges, %0d pclk and %0d cfg_clk cycles, %s", compares,
             pclk_cycles, cfg_cycles, differed ? "stopped at the first difference" : "no difference");
    if (compares == 0) begin
      $error("lock-step: no output compared");
    end
  end

  // register-group gates, new in release 4.0
  gate_lockstep_check #("u_detail.u_block_sums.u_cg_read") u_read (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_detail.u_block_sums.read_captured_q),
    .gated_clk (sokcho_dm_x2.u_detail.u_block_sums.u_cg_read.gated_clk)
  );

  gate_lockstep_check #("u_detail.u_block_sums.u_cg_done_0") u_done_0 (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_detail.u_block_sums.add_s09_q & u_reference.u_detail.u_block_sums.block_last_s09_q
                & (u_reference.u_detail.u_block_sums.block_s09_q == 2'd0)),
    .gated_clk (sokcho_dm_x2.u_detail.u_block_sums.u_cg_done_0.gated_clk)
  );

  gate_lockstep_check #("u_detail.u_block_sums.u_cg_done_1") u_done_1 (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_detail.u_block_sums.add_s09_q & u_reference.u_detail.u_block_sums.block_last_s09_q
                & (u_reference.u_detail.u_block_sums.block_s09_q == 2'd1)),
    .gated_clk (sokcho_dm_x2.u_detail.u_block_sums.u_cg_done_1.gated_clk)
  );

  gate_lockstep_check #("u_detail.u_block_sums.u_cg_done_2") u_done_2 (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_detail.u_block_sums.add_s09_q & u_reference.u_detail.u_block_sums.block_last_s09_q
                & (u_reference.u_detail.u_block_sums.block_s09_q == 2'd2)),
    .gated_clk (sokcho_dm_x2.u_detail.u_block_sums.u_cg_done_2.gated_clk)
  );

  gate_lockstep_check #("u_detail.u_blur_window.u_cg_ahead") u_ahead (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_detail.u_blur_window.load_first),
    .gated_clk (sokcho_dm_x2.u_detail.u_blur_window.u_cg_ahead.gated_clk)
  );

  gate_lockstep_check #("u_detail.u_blur_window.u_cg_second") u_second (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_detail.u_blur_window.load_second),
    .gated_clk (sokcho_dm_x2.u_detail.u_blur_window.u_cg_second.gated_clk)
  );

  gate_lockstep_check #("u_detail.u_blur_window.u_cg_columns") u_columns (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_detail.u_blur_window.line_step | u_reference.u_detail.u_blur_window.word_step),
    .gated_clk (sokcho_dm_x2.u_detail.u_blur_window.u_cg_columns.gated_clk)
  );

  gate_lockstep_check #("u_stats.u_cg_min") u_min (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_stats.in_frame_s09
                & (u_reference.u_stats.frame_start_s09 | (u_reference.u_stats.beat_min < u_reference.u_stats.min_q))),
    .gated_clk (sokcho_dm_x2.u_stats.u_cg_min.gated_clk)
  );

  gate_lockstep_check #("u_stats.u_cg_max") u_max (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_stats.in_frame_s09
                & (u_reference.u_stats.frame_start_s09 | (u_reference.u_stats.beat_max > u_reference.u_stats.max_q))),
    .gated_clk (sokcho_dm_x2.u_stats.u_cg_max.gated_clk)
  );

  // gates of both releases, against release 2.1's own enables
  gate_lockstep_check #("u_registers.u_cg_shadow") u_shadow (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_registers.u_cg_shadow.enable),
    .gated_clk (sokcho_dm_x2.u_registers.u_cg_shadow.gated_clk)
  );

  gate_lockstep_check #("u_registers.u_cg_active") u_active (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_registers.u_cg_active.enable),
    .gated_clk (sokcho_dm_x2.u_registers.u_cg_active.gated_clk)
  );

  gate_lockstep_check #("u_registers.u_cg_readback") u_readback (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_registers.u_cg_readback.enable),
    .gated_clk (sokcho_dm_x2.u_registers.u_cg_readback.gated_clk)
  );

  gate_lockstep_check #("u_port.u_cg_request") u_request (
    .clk       (cfg_clk),
    .armed     (config_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_port.u_cg_request.enable),
    .gated_clk (sokcho_dm_x2.u_port.u_cg_request.gated_clk)
  );

  gate_lockstep_check #("u_curve.u_cg_bank0") u_bank0 (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_curve.u_cg_bank0.enable),
    .gated_clk (sokcho_dm_x2.u_curve.u_cg_bank0.gated_clk)
  );

  gate_lockstep_check #("u_curve.u_cg_bank1") u_bank1 (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_curve.u_cg_bank1.enable),
    .gated_clk (sokcho_dm_x2.u_curve.u_cg_bank1.gated_clk)
  );

  gate_lockstep_check #("u_fit.u_cg_engine") u_engine (
    .clk       (pclk),
    .armed     (pixel_reset_acted),
    .scan_en   (scan_en),
    .condition (u_reference.u_fit.u_cg_engine.enable),
    .gated_clk (sokcho_dm_x2.u_fit.u_cg_engine.gated_clk)
  );

endmodule

bind sokcho_dm_x2 release_21_lockstep lockstep (.*);
