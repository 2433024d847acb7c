`timescale 1ns / 1ps

// Scan shift through every chain of the netlist
module scan_shift_tb;

  // Chain count, lengths and inversions, extracted from the netlist under test
  `include "scan_chains.svh"

  localparam int LONGEST = max_length();
  localparam int CYCLES = 2 * LONGEST;

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[i]) if (CHAIN_LENGTH[i] > longest) longest = CHAIN_LENGTH[i];
    return longest;
  endfunction

  // Shift clocks at 10 ns
  logic pclk = 1'b0;
  logic cfg_clk = 1'b0;
  always #5 pclk = ~pclk;
  always #5 cfg_clk = ~cfg_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire s_tready, m_tvalid, m_tuser, m_tlast, cfg_ack, stat_irq;
  wire [35:0] m_tdata;
  wire [31:0] cfg_rdata;

  sokcho_dm dut (
    .pclk(pclk),
    .prst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Patterns
  // Each chain gets its own pseudo-random stream, so a swapped or shortened chain shows up.
  bit pattern [CHAINS][CYCLES];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[7];
      end
    end
  end

  // Shift
  // Outputs are sampled and inputs driven at the falling edge, away from the capturing edge.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int failed;
    logic expected;

    foreach (mismatches[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge pclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Results
    failed = 0;
    $display("chain  flops  inverts  compared  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %8d  %10d  %s", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain],
               mismatches[chain] == 0 && compared[chain] > 0 ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
        if (first_mismatch[chain] >= 0)
          $display("chain %0d: first mismatch at shift cycle %0d, bit %0d of the pattern",
                   chain, first_mismatch[chain], first_mismatch[chain] - CHAIN_LENGTH[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
