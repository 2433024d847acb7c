// Frame position counter at stage 8.
// We follow the programmed geometry beat by beat from the start-of-frame flag,
// whatever tlast says, and register each beat's word, phase, line and block
// row together with the frame flags and the geometry error pulses. The counter
// holds the position of the next beat that continues the frame, so the blur
// window can look at it a cycle ahead of the stage-8 registers.
module frame_position #(
    parameter LANES = 2
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       valid_s07,
    input  wire       sof_s07,
    input  wire       eol_s07,
    input  wire [7:0] width_words,
    input  wire [9:0] height_blocks,
    output wire [7:0] next_word,
    output wire [4:0] next_phase,
    output wire       next_word_last,
    output wire       next_word_ahead,
    output wire       word_step,
    output wire       line_step,
    output wire       in_frame_s08,
    output wire       frame_start_s08,
    output wire       frame_end_s08,
    output wire [7:0] word_s08,
    output wire [4:0] phase_s08,
    output wire [2:0] line_s08,
    output wire [9:0] row_s08,
    output wire       word_last_s08,
    output wire       word_ahead_s08,
    output wire       row_last_s08,
    output wire       eol_early_s08,
    output wire       eol_missing_s08,
    output wire       sof_early_s08,
    output wire       outside_beat_s08
);

    localparam [4:0] PHASE_LAST = (LANES == 2) ? 5'd15 : 5'd31;

    reg       framing_q;
    reg [7:0] word_q;
    reg [4:0] phase_q;
    reg [2:0] line_q;
    reg [9:0] row_q;

    // geometry compares on the counter
    wire [7:0] word_inc = word_q + 8'd1;
    wire [8:0] word_ahead_sum = {1'b0, word_q} + 9'd2;
    wire [9:0] row_inc = row_q + 10'd1;
    wire       phase_end = (phase_q == PHASE_LAST);
    wire       word_last = (word_inc == width_words);
    wire       word_ahead = (word_ahead_sum < {1'b0, width_words});
    wire       row_last = (row_inc == height_blocks);
    wire       line_end_next = phase_end & word_last;
    wire       frame_end_next = line_end_next & (line_q == 3'd7) & row_last;

    // the beat in stage 7
    wire start = valid_s07 & sof_s07;
    wire step = valid_s07 & ~sof_s07 & framing_q;
    wire in_frame = start | step;
    wire line_end = step & line_end_next;
    wire frame_end = step & frame_end_next;

    // counter
    always @(posedge clk) begin
        if (rst) begin
            framing_q <= 1'b0;
            word_q <= 8'd0;
            phase_q <= 5'd0;
            line_q <= 3'd0;
            row_q <= 10'd0;
        end else if (start) begin
            framing_q <= 1'b1;
            word_q <= 8'd0;
            phase_q <= 5'd1;
            line_q <= 3'd0;
            row_q <= 10'd0;
        end else if (step) begin
            if (frame_end_next) begin
                framing_q <= 1'b0;
            end
            if (phase_end) begin
                phase_q <= 5'd0;
            end else begin
                phase_q <= phase_q + 5'd1;
            end
            if (line_end_next) begin
                word_q <= 8'd0;
            end else if (phase_end) begin
                word_q <= word_inc;
            end
            if (line_end_next) begin
                line_q <= line_q + 3'd1;
            end
            if (line_end_next & (line_q == 3'd7)) begin
                row_q <= row_inc;
            end
        end
    end

    assign next_word = word_q;
    assign next_phase = phase_q;
    assign next_word_last = word_last;
    assign next_word_ahead = word_ahead;
    assign word_step = step & phase_end;
    assign line_step = line_end;

    // stage-8 flags
    reg in_frame_s08_q;
    reg frame_start_s08_q;
    reg frame_end_s08_q;
    reg eol_early_s08_q;
    reg eol_missing_s08_q;
    reg sof_early_s08_q;
    reg outside_beat_s08_q;

    always @(posedge clk) begin
        if (rst) begin
            in_frame_s08_q <= 1'b0;
            frame_start_s08_q <= 1'b0;
            frame_end_s08_q <= 1'b0;
            eol_early_s08_q <= 1'b0;
            eol_missing_s08_q <= 1'b0;
            sof_early_s08_q <= 1'b0;
            outside_beat_s08_q <= 1'b0;
        end else begin
            in_frame_s08_q <= in_frame;
            frame_start_s08_q <= start;
            frame_end_s08_q <= frame_end;
            eol_early_s08_q <= in_frame & eol_s07 & ~line_end;
            eol_missing_s08_q <= line_end & ~eol_s07;
            sof_early_s08_q <= start & framing_q;
            outside_beat_s08_q <= valid_s07 & ~sof_s07 & ~framing_q;
        end
    end

    // stage-8 position
    reg [7:0] word_s08_q;
    reg [4:0] phase_s08_q;
    reg [2:0] line_s08_q;
    reg [9:0] row_s08_q;
    reg       word_last_s08_q;
    reg       word_ahead_s08_q;
    reg       row_last_s08_q;

    // A start of frame sees the old geometry in this cycle, because GEOMETRY
    // loads as that beat enters stage 8. Its own flags don't depend on it,
    // since it is at word 0 and a line has at least four words.
    always @(posedge clk) begin
        word_s08_q <= sof_s07 ? 8'd0 : word_q;
        phase_s08_q <= sof_s07 ? 5'd0 : phase_q;
        line_s08_q <= sof_s07 ? 3'd0 : line_q;
        row_s08_q <= sof_s07 ? 10'd0 : row_q;
        word_last_s08_q <= ~sof_s07 & word_last;
        word_ahead_s08_q <= sof_s07 | word_ahead;
        row_last_s08_q <= ~sof_s07 & row_last;
    end

    assign in_frame_s08 = in_frame_s08_q;
    assign frame_start_s08 = frame_start_s08_q;
    assign frame_end_s08 = frame_end_s08_q;
    assign eol_early_s08 = eol_early_s08_q;
    assign eol_missing_s08 = eol_missing_s08_q;
    assign sof_early_s08 = sof_early_s08_q;
    assign outside_beat_s08 = outside_beat_s08_q;
    assign word_s08 = word_s08_q;
    assign phase_s08 = phase_s08_q;
    assign line_s08 = line_s08_q;
    assign row_s08 = row_s08_q;
    assign word_last_s08 = word_last_s08_q;
    assign word_ahead_s08 = word_ahead_s08_q;
    assign row_last_s08 = row_last_s08_q;

endmodule
