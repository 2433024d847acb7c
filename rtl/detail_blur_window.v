// Window of column sums around the current word and the 5-tap blur at stage 8.
// The window holds the columns of words w - 1 to w + 1 for the beat entering
// stage 8 and shifts as the last beat of a word enters stage 8; at a line end
// it loads words 0 and 1 of the next line, with column 0 repeated on the left.
// Each beat gets the two blurred sums it interpolates between, and the row
// selects for the stage-9 weights, with the end blocks of a line replicated.
module detail_blur_window #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire [71:0]        column_sums,
    input  wire               load_first,
    input  wire               load_second,
    input  wire               word_step,
    input  wire               line_step,
    input  wire               next_word_ahead,
    input  wire [7:0]         next_word,
    input  wire               next_word_last,
    input  wire [4:0]         next_phase,
    output wire [20:0]        left_s08,
    output wire [20:0]        right_s08,
    output wire [5*LANES-1:0] select_s08
);

    // words read ahead
    reg [71:0] ahead_q;
    reg [71:0] second_q;

    always @(posedge clk) begin
        if (load_first) begin
            ahead_q <= column_sums;
        end
        if (load_second) begin
            second_q <= column_sums;
        end
    end

    // columns -3 to 7 around the word
    reg [53:0] before_q;
    reg [71:0] middle_q;
    reg [71:0] after_q;

    always @(posedge clk) begin
        if (line_step) begin
            before_q <= {3{ahead_q[17:0]}};
            middle_q <= ahead_q;
            after_q <= second_q;
        end else if (word_step) begin
            before_q <= middle_q[71:18];
            middle_q <= after_q;
            if (next_word_ahead) begin
                after_q <= ahead_q;
            end else begin
                after_q <= {4{after_q[71:54]}};
            end
        end
    end

    // pixel offset o of lane 0 and block b in the word, for the beat entering stage 8
    wire [4:0] pixel = (LANES == 2) ? {next_phase[3:0], 1'b0} : next_phase;
    wire [1:0] block = pixel[4:3];
    wire       right_half = pixel[2];

    // S[j0] takes columns j0 - 2 to j0 + 2, with j0 = b - 1 or b
    wire [233:0] columns = {54'd0, after_q[53:0], middle_q, before_q};
    wire [2:0]   first_column = {1'b0, block} + {2'd0, right_half};
    wire [107:0] taps = columns[18*first_column +: 108];

    wire [20:0] left = {3'd0, taps[17:0]}
                     + {2'd0, taps[35:18], 1'b0}
                     + {2'd0, taps[53:36], 1'b0}
                     + {2'd0, taps[71:54], 1'b0}
                     + {3'd0, taps[89:72]};
    wire [20:0] right = {3'd0, taps[35:18]}
                      + {2'd0, taps[53:36], 1'b0}
                      + {2'd0, taps[71:54], 1'b0}
                      + {2'd0, taps[89:72], 1'b0}
                      + {3'd0, taps[107:90]};

    // j0 = -1 is clamped to block 0 and j0 + 1 = nb to nb - 1
    wire clamp_left = (next_word == 8'd0) & (block == 2'd0) & ~right_half;
    wire clamp_right = next_word_last & (block == 2'd3) & right_half;

    reg [20:0]        left_s08_q;
    reg [20:0]        right_s08_q;
    reg [5*LANES-1:0] select_s08_q;

    // Each lane's weights are (16 - wn) = {o2, ~o1, ~o0, 1} and
    // wn = {~o2, o1, o0, 1}, so each weight bit takes one of the two sums.
    integer lane;
    reg [2:0]         offset;
    reg [5*LANES-1:0] select;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            offset = pixel[2:0] + lane[2:0];
            select[5*lane] = clamp_left;
            select[5*lane+1] = ~clamp_right;
            select[5*lane+2] = clamp_left | (~clamp_right & offset[0]);
            select[5*lane+3] = clamp_left | (~clamp_right & offset[1]);
            select[5*lane+4] = clamp_left | (~clamp_right & ~offset[2]);
        end
    end

    always @(posedge clk) begin
        left_s08_q <= left;
        right_s08_q <= right;
        select_s08_q <= select;
    end

    assign left_s08 = left_s08_q;
    assign right_s08 = right_s08_q;
    assign select_s08 = select_s08_q;

endmodule
