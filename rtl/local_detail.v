// Local detail: block sums, block means, the 5 x 4 blur and the upsampling to Ib.
// The frame position at stage 8 drives a fixed slot schedule: every access of
// the five SRAMs is started by the beat in stage 9 at a fixed phase of its
// word, so one macro never sees two accesses in a cycle, with or without gaps.
// Ib leaves in the stage-9 register beside I, and is used only in block rows
// of 1 and more of a frame.
module local_detail #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                valid_s07,
    input  wire                sof_s07,
    input  wire                eol_s07,
    input  wire [7:0]          width_words,
    input  wire [9:0]          height_blocks,
    input  wire [12*LANES-1:0] intensity_s09,
    output wire [12*LANES-1:0] blurred_s09,
    output wire                blurred_use_s09,
    output wire                in_frame_s09,
    output wire                frame_start_s09,
    output wire                frame_end_s09,
    output wire                eol_early_s09,
    output wire                eol_missing_s09,
    output wire                sof_early_s09,
    output wire                outside_beat_s09
);

    // frame position
    wire [7:0] next_word;
    wire [4:0] next_phase;
    wire       next_word_last;
    wire       next_word_ahead;
    wire       word_step;
    wire       line_step;
    wire       in_frame_s08;
    wire       frame_start_s08;
    wire       frame_end_s08;
    wire [7:0] word_s08;
    wire [4:0] phase_s08;
    wire [2:0] line_s08;
    wire [9:0] row_s08;
    wire       word_last_s08;
    wire       word_ahead_s08;
    wire       row_last_s08;
    wire       eol_early_s08;
    wire       eol_missing_s08;
    wire       sof_early_s08;
    wire       outside_beat_s08;

    frame_position #(
        .LANES (LANES)
    ) u_position (
        .clk              (clk),
        .rst              (rst),
        .valid_s07        (valid_s07),
        .sof_s07          (sof_s07),
        .eol_s07          (eol_s07),
        .width_words      (width_words),
        .height_blocks    (height_blocks),
        .next_word        (next_word),
        .next_phase       (next_phase),
        .next_word_last   (next_word_last),
        .next_word_ahead  (next_word_ahead),
        .word_step        (word_step),
        .line_step        (line_step),
        .in_frame_s08     (in_frame_s08),
        .frame_start_s08  (frame_start_s08),
        .frame_end_s08    (frame_end_s08),
        .word_s08         (word_s08),
        .phase_s08        (phase_s08),
        .line_s08         (line_s08),
        .row_s08          (row_s08),
        .word_last_s08    (word_last_s08),
        .word_ahead_s08   (word_ahead_s08),
        .row_last_s08     (row_last_s08),
        .eol_early_s08    (eol_early_s08),
        .eol_missing_s08  (eol_missing_s08),
        .sof_early_s08    (sof_early_s08),
        .outside_beat_s08 (outside_beat_s08)
    );

    // frame flags into stage 9
    wire use_s08 = in_frame_s08 & (row_s08 != 10'd0);

    reg in_frame_s09_q;
    reg frame_start_s09_q;
    reg frame_end_s09_q;
    reg eol_early_s09_q;
    reg eol_missing_s09_q;
    reg sof_early_s09_q;
    reg outside_beat_s09_q;
    reg use_s09_q;

    always @(posedge clk) begin
        if (rst) begin
            in_frame_s09_q <= 1'b0;
            frame_start_s09_q <= 1'b0;
            frame_end_s09_q <= 1'b0;
            eol_early_s09_q <= 1'b0;
            eol_missing_s09_q <= 1'b0;
            sof_early_s09_q <= 1'b0;
            outside_beat_s09_q <= 1'b0;
            use_s09_q <= 1'b0;
        end else begin
            in_frame_s09_q <= in_frame_s08;
            frame_start_s09_q <= frame_start_s08;
            frame_end_s09_q <= frame_end_s08;
            eol_early_s09_q <= eol_early_s08;
            eol_missing_s09_q <= eol_missing_s08;
            sof_early_s09_q <= sof_early_s08;
            outside_beat_s09_q <= outside_beat_s08;
            use_s09_q <= use_s08;
        end
    end

    // block sums and means
    wire         sum_ce;
    wire         sum_we;
    wire [7:0]   sum_addr;
    wire [127:0] sum_wdata;
    wire [127:0] sum_rdata;
    wire [63:0]  mean_wdata;

    detail_block_sums #(
        .LANES (LANES)
    ) u_block_sums (
        .clk           (clk),
        .rst           (rst),
        .in_frame_s08  (in_frame_s08),
        .word_s08      (word_s08),
        .phase_s08     (phase_s08),
        .line_s08      (line_s08),
        .intensity_s09 (intensity_s09),
        .sum_ce        (sum_ce),
        .sum_we        (sum_we),
        .sum_addr      (sum_addr),
        .sum_wdata     (sum_wdata),
        .sum_rdata     (sum_rdata[71:0]),
        .mean_wdata    (mean_wdata)
    );

    sram_256x128 u_sum_ram (
        .clk   (clk),
        .ce    (sum_ce),
        .we    (sum_we),
        .addr  (sum_addr),
        .wdata (sum_wdata),
        .rdata (sum_rdata)
    );

    // mean row ring
    wire [3:0]   mean_ce;
    wire         mean_we;
    wire [7:0]   mean_addr;
    wire [255:0] mean_rdata;
    wire [71:0]  column_sums;
    wire         load_first;
    wire         load_second;

    detail_mean_ring #(
        .LANES (LANES)
    ) u_mean_ring (
        .clk            (clk),
        .rst            (rst),
        .in_frame_s08   (in_frame_s08),
        .word_s08       (word_s08),
        .phase_s08      (phase_s08),
        .line_s08       (line_s08),
        .row_s08        (row_s08),
        .word_last_s08  (word_last_s08),
        .word_ahead_s08 (word_ahead_s08),
        .row_last_s08   (row_last_s08),
        .mean_ce        (mean_ce),
        .mean_we        (mean_we),
        .mean_addr      (mean_addr),
        .mean_rdata     (mean_rdata),
        .column_sums    (column_sums),
        .load_first     (load_first),
        .load_second    (load_second)
    );

    sram_256x64 u_mean_ram_0 (
        .clk   (clk),
        .ce    (mean_ce[0]),
        .we    (mean_we),
        .addr  (mean_addr),
        .wdata (mean_wdata),
        .rdata (mean_rdata[63:0])
    );

    sram_256x64 u_mean_ram_1 (
        .clk   (clk),
        .ce    (mean_ce[1]),
        .we    (mean_we),
        .addr  (mean_addr),
        .wdata (mean_wdata),
        .rdata (mean_rdata[127:64])
    );

    sram_256x64 u_mean_ram_2 (
        .clk   (clk),
        .ce    (mean_ce[2]),
        .we    (mean_we),
        .addr  (mean_addr),
        .wdata (mean_wdata),
        .rdata (mean_rdata[191:128])
    );

    sram_256x64 u_mean_ram_3 (
        .clk   (clk),
        .ce    (mean_ce[3]),
        .we    (mean_we),
        .addr  (mean_addr),
        .wdata (mean_wdata),
        .rdata (mean_rdata[255:192])
    );

    // blur window and upsampling
    wire [20:0]        left_s08;
    wire [20:0]        right_s08;
    wire [5*LANES-1:0] select_s08;

    detail_blur_window #(
        .LANES (LANES)
    ) u_blur_window (
        .clk             (clk),
        .column_sums     (column_sums),
        .load_first      (load_first),
        .load_second     (load_second),
        .word_step       (word_step),
        .line_step       (line_step),
        .next_word_ahead (next_word_ahead),
        .next_word       (next_word),
        .next_word_last  (next_word_last),
        .next_phase      (next_phase),
        .left_s08        (left_s08),
        .right_s08       (right_s08),
        .select_s08      (select_s08)
    );

    detail_upsample #(
        .LANES (LANES)
    ) u_upsample (
        .clk         (clk),
        .left_s08    (left_s08),
        .right_s08   (right_s08),
        .select_s08  (select_s08),
        .use_s08     (use_s08),
        .blurred_s09 (blurred_s09)
    );

    assign blurred_use_s09 = use_s09_q;
    assign in_frame_s09 = in_frame_s09_q;
    assign frame_start_s09 = frame_start_s09_q;
    assign frame_end_s09 = frame_end_s09_q;
    assign eol_early_s09 = eol_early_s09_q;
    assign eol_missing_s09 = eol_missing_s09_q;
    assign sof_early_s09 = sof_early_s09_q;
    assign outside_beat_s09 = outside_beat_s09_q;

endmodule
