// SRAM clock gates held to the macro's chip enable, at the macro's pins

// The top's pclk, prst_n and scan_en, as a probe bound into the top copies them.
// The checker reads them here and not by a name in the top's scope, so that the
// macro models still build alone, as sign-off's macro check builds them.
package sram_clock_reference;

  logic pclk;
  logic prst_n;
  logic scan_en;

endpackage

module sram_clock_probe (
  input wire pclk,
  input wire prst_n,
  input wire scan_en
);

  // A package variable that always_comb or a continuous assignment writes wakes
  // no process in Verilator, so the copy is made by an event-driven process.
  always @(pclk or prst_n or scan_en) begin
    sram_clock_reference::pclk = pclk;
    sram_clock_reference::prst_n = prst_n;
    sram_clock_reference::scan_en = scan_en;
  end

endmodule

// In functional mode the macro's clock must rise exactly once in a pclk cycle
// whose ce_in was 1 at the rising edge, and never in one whose ce_in was 0. The
// checker is bound into the macro models, because the wrappers do not survive
// flattening, and the probe into the top, whose ports are the same at RTL, on a
// netlist and in a flattened copy. Sign-off takes both as part of the macro
// models, since its bench may not reach into the design. Each pclk cycle runs
// from one falling edge to the next, and ce_in, a register output, is sampled at
// the falling edge that opens the cycle, which keeps the sample clear of the
// rising edge in every simulator.
module sram_clock_check (
  input wire clk,
  input wire ce_in
);

  localparam int REPORTED = 5;

  longint cycles = 0;
  longint enabled = 0;
  longint macro_edges = 0;
  int failures = 0;
  int rises = 0;
  logic ce_sampled = 1'b0;
  logic functional_sampled = 1'b0;
  logic reset_seen = 1'b0;
  logic armed = 1'b0;
  string name;

  task automatic report(input string text);
    failures++;
    if (failures <= REPORTED) begin
      $error("sram clock %s: %s (cycle %0d after the pixel reset)", name, text, cycles);
    end
  endtask

  initial begin
    name = $sformatf("%m");
  end

  // macro clock edges
  always @(posedge clk) begin
    rises++;
  end

  // cycle end, then the next cycle's samples
  always @(negedge sram_clock_reference::pclk) begin
    if (armed && functional_sampled && sram_clock_reference::scan_en === 1'b0) begin
      cycles++;
      macro_edges += rises;
      if (ce_sampled === 1'b1) begin
        enabled++;
      end
      if (ce_sampled !== 1'b0 && ce_sampled !== 1'b1) begin
        report($sformatf("ce_in is %b", ce_sampled));
      end else if (rises > 1) begin
        report($sformatf("macro clock rose %0d times in one pclk cycle", rises));
      end else if (rises == 1 && ce_sampled === 1'b0) begin
        report("macro clock rose in a pclk cycle whose ce_in was 0");
      end else if (rises == 0 && ce_sampled === 1'b1) begin
        report("macro clock did not rise in a pclk cycle whose ce_in was 1");
      end
    end
    rises = 0;
    ce_sampled = ce_in;
    functional_sampled = sram_clock_reference::scan_en === 1'b0;

    // Judging starts with the first cycle after prst_n was low and rose again.
    if (sram_clock_reference::prst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (reset_seen && sram_clock_reference::prst_n === 1'b1) begin
      armed = 1'b1;
    end
  end

  final begin
    if (cycles == 0) begin
      $error("sram clock %s: no cycle judged", name);
    end else begin
      $display("sram clock %s: %0d cycles judged, %0d enabled, %0d macro clock edges, %0d failed", name, cycles,
               enabled, macro_edges, failures);
    end
  end

endmodule

bind sokcho_dm_4k sram_clock_probe sram_clock_probe (
  .pclk    (pclk),
  .prst_n  (prst_n),
  .scan_en (scan_en)
);

bind fakeram7_128x64 sram_clock_check sram_clock_check (
  .clk   (clk),
  .ce_in (ce_in)
);
