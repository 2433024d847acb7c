// Block sums of I and the block means of a completed block row.
// The beat in stage 9 adds its I values into the sum of its 8-pixel block, and
// the last beat of a word writes the word's four sums back to the block sums
// SRAM, after adding the word read by the first beat on lines 1 to 6. On line 7
// the same add, with the rounding constant, gives the four means for the ring.
// Every access of the block sums SRAM goes out one cycle after its beat is in
// stage 9, and its read data passes a second register, since the macro sits
// far from stage 9.
module detail_block_sums #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                in_frame_s08,
    input  wire [7:0]          word_s08,
    input  wire [4:0]          phase_s08,
    input  wire [2:0]          line_s08,
    input  wire [12*LANES-1:0] intensity_s09,
    output wire                sum_ce,
    output wire                sum_we,
    output wire [7:0]          sum_addr,
    output wire [127:0]        sum_wdata,
    input  wire [71:0]         sum_rdata,
    output wire [63:0]         mean_wdata
);

    localparam [4:0] PHASE_LAST = (LANES == 2) ? 5'd15 : 5'd31;
    localparam [4:0] BLOCK_LAST = (LANES == 2) ? 5'd3 : 5'd7;
    localparam       BLOCK_SHIFT = (LANES == 2) ? 2 : 3;

    // beat decode into stage 9
    wire [4:0] block_phase = phase_s08 & BLOCK_LAST;
    wire [1:0] block_index = phase_s08[BLOCK_SHIFT +: 2];
    wire       read_request = in_frame_s08 & (phase_s08 == 5'd0) & (line_s08 != 3'd0);
    wire       write_request = in_frame_s08 & (phase_s08 == PHASE_LAST) & (line_s08 != 3'd7);

    reg       add_s09_q;
    reg       block_first_s09_q;
    reg       block_last_s09_q;
    reg [1:0] block_s09_q;
    reg       with_read_s09_q;
    reg       mean_line_s09_q;
    reg       sum_ce_s09_q;
    reg       sum_we_s09_q;
    reg [7:0] sum_addr_s09_q;
    reg       ram_ce_q;
    reg       ram_we_q;
    reg       read_pending_q;
    reg       read_captured_q;

    always @(posedge clk) begin
        if (rst) begin
            add_s09_q <= 1'b0;
            sum_ce_s09_q <= 1'b0;
            sum_we_s09_q <= 1'b0;
            ram_ce_q <= 1'b0;
            ram_we_q <= 1'b0;
            read_pending_q <= 1'b0;
            read_captured_q <= 1'b0;
        end else begin
            add_s09_q <= in_frame_s08;
            sum_ce_s09_q <= read_request | write_request;
            sum_we_s09_q <= write_request;
            ram_ce_q <= sum_ce_s09_q;
            ram_we_q <= sum_we_s09_q;
            read_pending_q <= ram_ce_q & ~ram_we_q;
            read_captured_q <= read_pending_q;
        end
    end

    always @(posedge clk) begin
        block_first_s09_q <= (block_phase == 5'd0);
        block_last_s09_q <= (block_phase == BLOCK_LAST);
        block_s09_q <= block_index;
        with_read_s09_q <= (line_s08 != 3'd0);
        mean_line_s09_q <= (line_s08 == 3'd7);
        sum_addr_s09_q <= word_s08;
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read_request & write_request));
        end
    end

    // Read data is captured in every cycle, and kept only from the cycle
    // after a read.
    reg [71:0] sum_capture_q;
    reg [71:0] sum_read_q;

    always @(posedge clk) begin
        sum_capture_q <= sum_rdata;
        if (read_captured_q) begin
            sum_read_q <= sum_capture_q;
        end
    end

    // accumulate the beat into its block
    reg [13:0] lane_sum;
    integer lane;

    always @(*) begin
        lane_sum = 14'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_sum = lane_sum + {2'd0, intensity_s09[12*lane +: 12]};
        end
    end

    reg  [14:0] run_q;
    reg  [14:0] done_0_q;
    reg  [14:0] done_1_q;
    reg  [14:0] done_2_q;
    wire [14:0] run_base = block_first_s09_q ? 15'd0 : run_q;
    wire [14:0] run_next = run_base + {1'b0, lane_sum};

    always @(posedge clk) begin
        if (add_s09_q) begin
            run_q <= run_next;
        end
        if (add_s09_q & block_last_s09_q & (block_s09_q == 2'd0)) begin
            done_0_q <= run_next;
        end
        if (add_s09_q & block_last_s09_q & (block_s09_q == 2'd1)) begin
            done_1_q <= run_next;
        end
        if (add_s09_q & block_last_s09_q & (block_s09_q == 2'd2)) begin
            done_2_q <= run_next;
        end
    end

    // write word: read sums plus partial sums, plus 2 on line 7 to round the means
    wire [71:0] read_part = with_read_s09_q ? sum_read_q : 72'd0;
    wire [17:0] round_part = {16'd0, mean_line_s09_q, 1'b0};
    wire [17:0] total_0 = read_part[17:0] + {3'd0, done_0_q} + round_part;
    wire [17:0] total_1 = read_part[35:18] + {3'd0, done_1_q} + round_part;
    wire [17:0] total_2 = read_part[53:36] + {3'd0, done_2_q} + round_part;
    wire [17:0] total_3 = read_part[71:54] + {3'd0, run_q} + {4'd0, lane_sum} + round_part;

    // block sums SRAM port
    reg [7:0]  ram_addr_q;
    reg [71:0] ram_wdata_q;

    always @(posedge clk) begin
        ram_addr_q <= sum_addr_s09_q;
        ram_wdata_q <= {total_3, total_2, total_1, total_0};
    end

    assign sum_ce = ram_ce_q;
    assign sum_we = ram_we_q;
    assign sum_addr = ram_addr_q;
    assign sum_wdata = {56'd0, ram_wdata_q};
    assign mean_wdata = {total_3[17:2], total_2[17:2], total_1[17:2], total_0[17:2]};

endmodule
