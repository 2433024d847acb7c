// Share of cycles in which each register group of the local detail and the
// statistics loads, and in which each SRAM is enabled, over one bench run.
// Groups without a load enable load in every cycle and are counted with the
// clock. Bound into release 2.1's RTL, these shares decide which groups take a
// clock gate in the low-power base.

module load_share_count #(
  parameter string GROUP = "",
  parameter int FLOPS = 0
) (
  input wire clk,
  input wire load
);

  longint cycles = 0;
  longint loads = 0;
  string name;

  always @(posedge clk) begin
    if (bench_checks::scan_en === 1'b0) begin
      cycles++;
      if (load === 1'b1) begin
        loads++;
      end
    end
  end

  final begin
    name = GROUP;
    while (name.len() < 40) begin
      name = {name, " "};
    end
    $display("load share %s flops %4d  loads %8d  cycles %8d  share %6.2f%%", name, FLOPS, loads, cycles,
             cycles ? 100.0 * loads / cycles : 0.0);
  end

endmodule

// block sums
module block_sums_loads (
  input wire       clk,
  input wire       add_s09_q,
  input wire       block_last_s09_q,
  input wire [1:0] block_s09_q,
  input wire       read_captured_q
);

  wire done_last = add_s09_q & block_last_s09_q;

  load_share_count #("block sums, running sum", 15) u_run (clk, add_s09_q);
  load_share_count #("block sums, done 0", 15) u_done_0 (clk, done_last & (block_s09_q == 2'd0));
  load_share_count #("block sums, done 1", 15) u_done_1 (clk, done_last & (block_s09_q == 2'd1));
  load_share_count #("block sums, done 2", 15) u_done_2 (clk, done_last & (block_s09_q == 2'd2));
  load_share_count #("block sums, read word", 72) u_read (clk, read_captured_q);
  load_share_count #("block sums, read capture", 72) u_capture (clk, 1'b1);
  load_share_count #("block sums, SRAM port", 80) u_port (clk, 1'b1);

endmodule

// mean ring
module mean_ring_loads (
  input wire clk
);

  load_share_count #("mean ring, read capture", 256) u_capture (clk, 1'b1);

endmodule

// blur window
module blur_window_loads (
  input wire clk,
  input wire load_first,
  input wire load_second,
  input wire line_step,
  input wire word_step
);

  load_share_count #("blur window, first word ahead", 72) u_ahead (clk, load_first);
  load_share_count #("blur window, second word ahead", 72) u_second (clk, load_second);
  load_share_count #("blur window, columns", 198) u_columns (clk, line_step | word_step);
  load_share_count #("blur window, blurred sums", 52) u_sums (clk, 1'b1);

endmodule

// upsampler
module upsample_loads (
  input wire clk
);

  load_share_count #("upsampler, blurred intensity", 24) u_taps (clk, 1'b1);

endmodule

// statistics
module stats_loads (
  input wire        clk,
  input wire        in_frame_s09,
  input wire        frame_start_s09,
  input wire [11:0] beat_min,
  input wire [11:0] beat_max,
  input wire [11:0] min_q,
  input wire [11:0] max_q
);

  load_share_count #("statistics, minimum", 12) u_min (clk, in_frame_s09 & (frame_start_s09 | (beat_min < min_q)));
  load_share_count #("statistics, maximum", 12) u_max (clk, in_frame_s09 & (frame_start_s09 | (beat_max > max_q)));
  load_share_count #("statistics, sum", 37) u_sum (clk, in_frame_s09);

endmodule

// SRAM enables
module sram_loads #(
  parameter string GROUP = ""
) (
  input wire clk,
  input wire ce
);

  load_share_count #(GROUP, 0) u_ce (clk, ce);

endmodule

bind detail_block_sums block_sums_loads block_sums_loads (.*);
bind detail_mean_ring mean_ring_loads mean_ring_loads (.*);
bind detail_blur_window blur_window_loads blur_window_loads (.*);
bind detail_upsample upsample_loads upsample_loads (.*);
bind frame_stats stats_loads stats_loads (.*);
bind local_detail sram_loads #("SRAM u_sum_ram, ce_in") sum_ram_loads (.clk(clk), .ce(sum_ce));
bind local_detail sram_loads #("SRAM u_mean_ram_0, ce_in") mean_ram_0_loads (.clk(clk), .ce(mean_ce[0]));
bind local_detail sram_loads #("SRAM u_mean_ram_1, ce_in") mean_ram_1_loads (.clk(clk), .ce(mean_ce[1]));
bind local_detail sram_loads #("SRAM u_mean_ram_2, ce_in") mean_ram_2_loads (.clk(clk), .ce(mean_ce[2]));
bind local_detail sram_loads #("SRAM u_mean_ram_3, ce_in") mean_ram_3_loads (.clk(clk), .ce(mean_ce[3]));
