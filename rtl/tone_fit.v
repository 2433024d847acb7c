// Tone curve fit, run once after each frame end. A restoring divider gives
// the frame mean and the two gains, one quotient bit a cycle, and a single
// two-cycle multiplier then evaluates the curve at the 65 knots 64 k through
// a short pipeline that writes one {slope, base} entry of the back bank a
// cycle. A start-of-frame beat entering stage 9 abandons a fit that has not
// finished.
module tone_fit (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        frame_end_s09,
    input  wire        sof_enter_s09,
    input  wire [11:0] stat_min,
    input  wire [11:0] stat_max,
    input  wire [36:0] stat_sum,
    input  wire [7:0]  width_words,
    input  wire [9:0]  height_blocks,
    input  wire [11:0] target_low,
    input  wire [11:0] target_high,
    output wire        write_enable,
    output wire [5:0]  write_index,
    output wire [23:0] write_data,
    output wire        fit_ready,
    output wire        fit_overrun
);

    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] CAPTURE    = 4'd1;
    localparam [3:0] SIZE       = 4'd2;
    localparam [3:0] MEAN_SETUP = 4'd3;
    localparam [3:0] MEAN_DIV   = 4'd4;
    localparam [3:0] MEAN_CLAMP = 4'd5;
    localparam [3:0] TARGET     = 4'd6;
    localparam [3:0] G1_SETUP   = 4'd7;
    localparam [3:0] G1_DIV     = 4'd8;
    localparam [3:0] G2_SETUP   = 4'd9;
    localparam [3:0] G2_DIV     = 4'd10;
    localparam [3:0] KNOTS      = 4'd11;
    localparam [3:0] READY      = 4'd12;

    // control
    reg  [3:0]  state_q;
    reg  [3:0]  state_next;
    reg  [12:0] step_q;
    reg  [3:0]  count_q;
    reg  [6:0]  knot_q;
    reg         issue_q;
    reg         partial_valid_q;
    reg         product_valid_q;
    reg         round_valid_q;
    reg         value_valid_q;
    reg         stored_valid_q;
    reg         write_valid_q;
    reg         overrun_q;

    // datapath
    reg [11:0] min_q;
    reg [11:0] max_q;
    reg [36:0] sum_q;
    reg [11:0] low_q;
    reg [11:0] high_q;
    reg [12:0] mult_x_q;
    reg [11:0] mult_y_q;
    reg [18:0] partial_low_q;
    reg [18:0] partial_high_q;
    reg [24:0] product_q;
    reg [37:0] remainder_q;
    reg [37:0] divisor_q;
    reg [12:0] quotient_q;
    reg [11:0] mean_q;
    reg [11:0] min_mapped_q;
    reg [11:0] mean_mapped_q;
    reg [11:0] max_mapped_q;
    reg [12:0] gain1_q;
    reg [12:0] gain2_q;

    // knot pipeline
    reg [1:0]  segment_partial_q;
    reg [1:0]  segment_product_q;
    reg [1:0]  segment_round_q;
    reg [1:0]  segment_value_q;
    reg [12:0] x_partial_q;
    reg [12:0] x_product_q;
    reg [12:0] x_round_q;
    reg [12:0] x_value_q;
    reg [6:0]  knot_partial_q;
    reg [6:0]  knot_product_q;
    reg [6:0]  knot_round_q;
    reg [6:0]  knot_value_q;
    reg [6:0]  knot_stored_q;
    reg [11:0] rounded_q;
    reg [11:0] value_q;
    reg [11:0] previous_q;
    reg [5:0]  write_index_q;
    reg [23:0] write_data_q;

    wire busy = (state_q != IDLE) && (state_q != READY);
    wire start = frame_end_s09;
    wire abandon = sof_enter_s09 && (busy || start);
    wire last_knot = (knot_q == 7'd64);
    wire count_done = (count_q == 4'd0);
    wire knots_drained = write_valid_q && !issue_q && !partial_valid_q && !product_valid_q
                       && !round_valid_q && !value_valid_q && !stored_valid_q;

    // sequencer
    always @(*) begin
        state_next = state_q;
        if (abandon || (state_q == READY && sof_enter_s09)) begin
            state_next = IDLE;
        end else if (start) begin
            state_next = CAPTURE;
        end else begin
            case (state_q)
                CAPTURE:    state_next = SIZE;
                SIZE:       state_next = count_done ? MEAN_SETUP : SIZE;
                MEAN_SETUP: state_next = MEAN_DIV;
                MEAN_DIV:   state_next = count_done ? MEAN_CLAMP : MEAN_DIV;
                MEAN_CLAMP: state_next = TARGET;
                TARGET:     state_next = G1_SETUP;
                G1_SETUP:   state_next = G1_DIV;
                G1_DIV:     state_next = count_done ? G2_SETUP : G1_DIV;
                G2_SETUP:   state_next = G2_DIV;
                G2_DIV:     state_next = count_done ? KNOTS : G2_DIV;
                KNOTS:      state_next = knots_drained ? READY : KNOTS;
                default:    state_next = state_q;
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state_q <= IDLE;
            step_q <= 13'd1;
            count_q <= 4'd0;
            overrun_q <= 1'b0;
        end else begin
            state_q <= state_next;
            step_q <= 13'd1 << state_next;
            overrun_q <= abandon;
            case (state_next)
                SIZE:     count_q <= (state_q == SIZE) ? count_q - 4'd1 : 4'd1;
                MEAN_DIV: count_q <= (state_q == MEAN_DIV) ? count_q - 4'd1 : 4'd11;
                G1_DIV:   count_q <= (state_q == G1_DIV) ? count_q - 4'd1 : 4'd12;
                G2_DIV:   count_q <= (state_q == G2_DIV) ? count_q - 4'd1 : 4'd12;
                default:  count_q <= count_q;
            endcase
        end
    end

    // knot pipeline valids
    always @(posedge clk) begin
        if (rst || state_next != KNOTS) begin
            knot_q <= 7'd0;
            issue_q <= 1'b0;
            partial_valid_q <= 1'b0;
            product_valid_q <= 1'b0;
            round_valid_q <= 1'b0;
            value_valid_q <= 1'b0;
            stored_valid_q <= 1'b0;
            write_valid_q <= 1'b0;
        end else begin
            if (issue_q)
                knot_q <= knot_q + 7'd1;
            issue_q <= (state_q != KNOTS) || (issue_q && !last_knot);
            partial_valid_q <= issue_q;
            product_valid_q <= partial_valid_q;
            round_valid_q <= product_valid_q;
            value_valid_q <= round_valid_q;
            stored_valid_q <= value_valid_q;
            write_valid_q <= stored_valid_q && (knot_stored_q != 7'd0);
        end
    end

    // datapath, clocked only while a fit runs
    wire engine_clk;

    clock_gate u_cg_engine (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (engine_clk)
    );

    // restoring divider step
    wire [38:0] difference = {1'b0, remainder_q} - {1'b0, divisor_q};
    wire        quotient_bit = ~difference[38];

    // clamps
    wire [11:0] mean_quotient = quotient_q[11:0];
    wire [11:0] mean_clamped = (mean_quotient < min_q) ? min_q
                             : (mean_quotient > max_q) ? max_q
                             : mean_quotient;
    wire [11:0] min_target = (min_q < low_q) ? low_q : (min_q > high_q) ? high_q : min_q;
    wire [11:0] max_target = (max_q < low_q) ? low_q : (max_q > high_q) ? high_q : max_q;
    wire [11:0] mean_target = (mean_q < low_q) ? low_q : (mean_q > high_q) ? high_q : mean_q;

    // knot segment
    wire [12:0] knot_x = {knot_q[6:0], 6'd0};
    wire        below_min = (knot_x <= {1'b0, min_q});
    wire        below_mean = (knot_x <= {1'b0, mean_q});
    wire        below_max = (knot_x <= {1'b0, max_q});
    wire [1:0]  knot_segment = below_min ? 2'd0 : below_mean ? 2'd1 : below_max ? 2'd2 : 2'd3;

    // knot value from its segment
    // a knot below the minimum lies under 4096, so its low 12 bits are exact
    wire [11:0] x_low_bits = x_value_q[11:0];
    wire [11:0] below_floor = (min_mapped_q > low_q) ? min_mapped_q : low_q;
    wire [11:0] below_value = (x_value_q < {1'b0, min_mapped_q}) ? ((x_low_bits > low_q) ? x_low_bits : low_q) : below_floor;
    wire [11:0] above_ceiling = (max_mapped_q < high_q) ? max_mapped_q : high_q;
    wire [11:0] above_value = (x_value_q > {1'b0, max_mapped_q}) ? ((x_value_q < {1'b0, high_q}) ? x_low_bits : high_q) : above_ceiling;
    wire [11:0] lower_ramp = min_mapped_q + rounded_q;
    wire [11:0] upper_ramp = mean_mapped_q + rounded_q;
    reg  [11:0] knot_value;

    always @(*) begin
        case (segment_value_q)
            2'd0:    knot_value = below_value;
            2'd1:    knot_value = lower_ramp;
            2'd2:    knot_value = upper_ramp;
            default: knot_value = above_value;
        endcase
    end

    always @(posedge engine_clk) begin
        // shared multiplier, two halves of the multiplier bits then their sum
        partial_low_q <= mult_x_q * mult_y_q[5:0];
        partial_high_q <= mult_x_q * mult_y_q[11:6];
        product_q <= {6'd0, partial_low_q} + {partial_high_q, 6'd0};

        if (step_q[CAPTURE]) begin
            min_q <= stat_min;
            max_q <= stat_max;
            sum_q <= stat_sum;
            low_q <= target_low;
            high_q <= (target_high < target_low) ? target_low : target_high;
            mult_x_q <= {5'd0, width_words};
            mult_y_q <= {2'd0, height_blocks};
        end

        // sum + n / 2 over n = 256 width_words height_blocks
        if (step_q[MEAN_SETUP]) begin
            remainder_q <= {1'b0, sum_q} + {6'd0, product_q, 7'd0};
            divisor_q <= {product_q[18:0], 19'd0};
            min_mapped_q <= min_target;
            max_mapped_q <= max_target;
        end

        if (step_q[MEAN_CLAMP])
            mean_q <= mean_clamped;

        if (step_q[TARGET])
            mean_mapped_q <= mean_target;

        if (step_q[G1_SETUP]) begin
            remainder_q <= {14'd0, mean_mapped_q - min_mapped_q, 12'd0};
            divisor_q <= {14'd0, mean_q - min_q, 12'd0};
        end

        if (step_q[G2_SETUP]) begin
            gain1_q <= (mean_q > min_q) ? quotient_q : 13'd0;
            remainder_q <= {14'd0, max_mapped_q - mean_mapped_q, 12'd0};
            divisor_q <= {14'd0, max_q - mean_q, 12'd0};
        end

        if (step_q[MEAN_DIV] || step_q[G1_DIV] || step_q[G2_DIV]) begin
            if (quotient_bit)
                remainder_q <= difference[37:0];
            divisor_q <= {1'b0, divisor_q[37:1]};
            quotient_q <= {quotient_q[11:0], quotient_bit};
        end

        if (step_q[G2_DIV] && count_done)
            gain2_q <= (max_q > mean_q) ? {quotient_q[11:0], quotient_bit} : 13'd0;

        if (step_q[KNOTS]) begin
            if (issue_q) begin
                mult_x_q <= (knot_segment == 2'd1) ? gain1_q : gain2_q;
                mult_y_q <= (knot_segment == 2'd1) ? knot_x[11:0] - min_q : knot_x[11:0] - mean_q;
            end
            segment_partial_q <= knot_segment;
            x_partial_q <= knot_x;
            knot_partial_q <= knot_q;
            segment_product_q <= segment_partial_q;
            x_product_q <= x_partial_q;
            knot_product_q <= knot_partial_q;
            segment_round_q <= segment_product_q;
            x_round_q <= x_product_q;
            knot_round_q <= knot_product_q;
            rounded_q <= product_q[23:12] + {11'd0, product_q[11]};
            segment_value_q <= segment_round_q;
            x_value_q <= x_round_q;
            knot_value_q <= knot_round_q;
            value_q <= knot_value;
            knot_stored_q <= knot_value_q;
            if (stored_valid_q) begin
                previous_q <= value_q;
                write_index_q <= knot_stored_q[5:0] - 6'd1;
                write_data_q <= {value_q - previous_q, previous_q};
            end
        end
    end

    assign write_enable = write_valid_q;
    assign write_index = write_index_q;
    assign write_data = write_data_q;
    assign fit_ready = (state_q == READY);
    assign fit_overrun = overrun_q;

endmodule
