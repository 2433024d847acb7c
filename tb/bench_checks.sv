// Checkers bound into the RTL for the pixel bench's own simulator runs (sign-off's bench takes no binds)

package bench_checks;

  // scan_en at the top, as the bench drives it
  logic scan_en;

endpackage

module scan_mode_probe (
  input wire scan_en
);

  always_comb begin
    bench_checks::scan_en = scan_en;
  end

endmodule

// In functional mode a gated clock may rise only in a cycle whose enable was
// high when the clock rose, because the cell latches its enable while the clock
// is low. The mode is taken from the top's scan_en, not from the gate's own test
// pin, so that a test pin tied high is caught rather than excused.
module clock_gate_check (
  input wire clk,
  input wire enable,
  input wire gated_clk
);

  longint clock_edges = 0;
  longint enabled_edges = 0;
  longint gated_edges = 0;
  logic enabled = 1'b0;
  logic passed = 1'b0;
  string name;

  // cycle start
  always @(posedge clk) begin
    enabled = enable | bench_checks::scan_en;
    clock_edges++;
    if (enabled === 1'b1) begin
      enabled_edges++;
    end
  end

  // An unknown gated clock (enable unknown before a reset) is no edge.
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      gated_edges++;
      passed = 1'b1;
    end
  end

  // The cycle is judged at the clock's fall, once both rising edges are in.
  always @(negedge clk) begin
    if (passed && enabled !== 1'b1) begin
      $error("clock gate %m passed an edge with its enable low (clock edge %0d)", clock_edges);
    end
    passed = 1'b0;
  end

  final begin
    name = $sformatf("%m");
    while (name.len() < 56) begin
      name = {name, " "};
    end
    $display("clock gate %s gated %8d  enabled %8d  clock %8d", name, gated_edges, enabled_edges, clock_edges);
  end

endmodule

// A 24-bit input has its leading one at bit 23 at most, so the segment stays
// below 23 * 16 + 16 = 384. The segment register has no reset. It counts as
// loaded from the first edge at which its input is known, which is the first
// edge in two states.
module pq_encode_check (
  input wire        clk,
  input wire [23:0] linear_s04,
  input wire [4:0]  exponent_s05_q,
  input wire [11:0] mantissa_s05_q
);

  wire [8:0] segment = {exponent_s05_q, mantissa_s05_q[11:8]};
  logic loaded = 1'b0;

  always @(posedge clk) begin
    if (loaded) begin
      assert (segment < 9'd384)
        else $error("encode segment %0d of %m is past the 384-entry table", segment);
    end
    if (!$isunknown(linear_s04)) begin
      loaded <= 1'b1;
    end
  end

endmodule

// No SRAM word is read that was not written in this frame. The flags follow
// the module's own reset and the frame start in stage 9. The checks start only
// once that reset has been seen asserted, because before it the SRAM controls
// hold whatever state the simulation started from.
module local_detail_check (
  input wire       clk,
  input wire       rst,
  input wire       frame_start_s09_q,
  input wire       sum_ce,
  input wire       sum_we,
  input wire [3:0] mean_ce,
  input wire       mean_we
);

  logic reset_seen = 1'b0;
  logic sum_written = 1'b0;
  logic [3:0] mean_written = 4'd0;
  wire [3:0] mean_read = mean_ce & {4{~mean_we}};

  always @(posedge clk) begin
    if (reset_seen && rst === 1'b0) begin
      assert (!(sum_ce & ~sum_we) || sum_written)
        else $error("block sums SRAM of %m read before any write in this frame");
      assert ((mean_read & ~mean_written) == 4'd0)
        else $error("mean slots %b of %m read before any write in this frame", mean_read & ~mean_written);
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
    if (rst | frame_start_s09_q) begin
      sum_written <= 1'b0;
      mean_written <= 4'd0;
    end else begin
      if (sum_ce & sum_we) begin
        sum_written <= 1'b1;
      end
      if (mean_we) begin
        mean_written <= mean_written | mean_ce;
      end
    end
  end

endmodule

bind sokcho_dm scan_mode_probe scan_probe (
  .scan_en (scan_en)
);

bind clock_gate clock_gate_check gate_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);

bind pq_encode pq_encode_check encode_check (
  .clk            (clk),
  .linear_s04     (linear_s04),
  .exponent_s05_q (exponent_s05_q),
  .mantissa_s05_q (mantissa_s05_q)
);

bind local_detail local_detail_check detail_check (
  .clk               (clk),
  .rst               (rst),
  .frame_start_s09_q (frame_start_s09_q),
  .sum_ce            (sum_ce),
  .sum_we            (sum_we),
  .mean_ce           (mean_ce),
  .mean_we           (mean_we)
);
