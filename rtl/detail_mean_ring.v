// Access schedule of the four mean row slots and the column sums of a read.
// Slot R mod 4 takes the means of block row R on its line 7. The first beat of
// each word reads word w + 2 from every slot that holds a row of this frame,
// and the beats at P/4 and P/2 of a line's last word read words 0 and 1 for
// the next line. A read is captured in the next cycle and summed over the slots
// one cycle later, with row 0 repeated for the rows above the frame.
module detail_mean_ring #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_frame_s08,
    input  wire [7:0]   word_s08,
    input  wire [4:0]   phase_s08,
    input  wire [2:0]   line_s08,
    input  wire [9:0]   row_s08,
    input  wire         word_last_s08,
    input  wire         word_ahead_s08,
    input  wire         row_last_s08,
    output wire [3:0]   mean_ce,
    output wire         mean_we,
    output wire [7:0]   mean_addr,
    input  wire [255:0] mean_rdata,
    output wire [71:0]  column_sums,
    output wire         load_first,
    output wire         load_second
);

    localparam [4:0] PHASE_LAST = (LANES == 2) ? 5'd15 : 5'd31;
    localparam [4:0] PHASE_QUARTER = (LANES == 2) ? 5'd4 : 5'd8;
    localparam [4:0] PHASE_HALF = (LANES == 2) ? 5'd8 : 5'd16;

    // rows available to the read: this line's block row, or the next line's
    wire       line_7 = (line_s08 == 3'd7);
    wire       row_high = (row_s08[9:2] != 8'd0);
    wire [3:0] row_ge;
    wire [3:0] next_row_ge;

    assign row_ge[0] = row_high | (row_s08[1:0] != 2'd0);
    assign row_ge[1] = row_high | (row_s08[1:0] >= 2'd2);
    assign row_ge[2] = row_high | (row_s08[1:0] == 2'd3);
    assign row_ge[3] = row_high;
    assign next_row_ge[0] = line_7 | row_ge[0];
    assign next_row_ge[1] = line_7 ? row_ge[0] : row_ge[1];
    assign next_row_ge[2] = line_7 ? row_ge[1] : row_ge[2];
    assign next_row_ge[3] = line_7 ? row_ge[2] : row_ge[3];

    wire ahead_read = in_frame_s08 & (phase_s08 == 5'd0) & row_ge[0] & word_ahead_s08;
    wire next_line_read = in_frame_s08 & word_last_s08 & ~(line_7 & row_last_s08) & next_row_ge[0];
    wire first_read = next_line_read & (phase_s08 == PHASE_QUARTER);
    wire second_read = next_line_read & (phase_s08 == PHASE_HALF);
    wire write_request = in_frame_s08 & (phase_s08 == PHASE_LAST) & line_7;
    wire read_request = ahead_read | first_read | second_read;

    wire [3:0] read_slots = ahead_read ? row_ge : next_row_ge;
    wire [3:0] write_slot = 4'b0001 << row_s08[1:0];
    wire [7:0] ahead_addr = word_s08 + 8'd2;

    // requests into stage 9, sampled by the macros at the end of the cycle
    reg [3:0] mean_ce_s09_q;
    reg       mean_we_s09_q;
    reg [7:0] mean_addr_s09_q;
    reg       read_s09_q;
    reg [3:1] read_slots_s09_q;
    reg       second_s09_q;

    always @(posedge clk) begin
        if (rst) begin
            mean_ce_s09_q <= 4'd0;
            mean_we_s09_q <= 1'b0;
            read_s09_q <= 1'b0;
        end else begin
            mean_ce_s09_q <= ({4{read_request}} & read_slots) | ({4{write_request}} & write_slot);
            mean_we_s09_q <= write_request;
            read_s09_q <= read_request;
        end
    end

    always @(posedge clk) begin
        if (write_request | ahead_read) begin
            mean_addr_s09_q <= write_request ? word_s08 : ahead_addr;
        end else begin
            mean_addr_s09_q <= {7'd0, second_read};
        end
        read_slots_s09_q <= read_slots[3:1];
        second_s09_q <= second_read;
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read_request & write_request));
        end
    end

    // read in flight
    reg       pending_q;
    reg [3:1] pending_slots_q;
    reg       pending_second_q;

    always @(posedge clk) begin
        if (rst) begin
            pending_q <= 1'b0;
        end else begin
            pending_q <= read_s09_q;
        end
    end

    always @(posedge clk) begin
        pending_slots_q <= read_slots_s09_q;
        pending_second_q <= second_s09_q;
    end

    // capture in every cycle, used only in the cycle after a read
    reg         captured_q;
    reg [3:1]   captured_slots_q;
    reg         captured_second_q;
    reg [255:0] captured_data_q;

    always @(posedge clk) begin
        if (rst) begin
            captured_q <= 1'b0;
        end else begin
            captured_q <= pending_q;
        end
    end

    always @(posedge clk) begin
        captured_slots_q <= pending_slots_q;
        captured_second_q <= pending_second_q;
        captured_data_q <= mean_rdata;
    end

    // column sums: slot 0 holds row 0 while fewer than four rows are written,
    // and it stands in for the missing rows (weight 4, 3 or 2)
    wire [1:0] extra_weight = captured_slots_q[3] ? 2'd0 :
                              captured_slots_q[2] ? 2'd1 :
                              captured_slots_q[1] ? 2'd2 : 2'd3;

    genvar block;
    generate
        for (block = 0; block < 4; block = block + 1) begin : g_column
            wire [15:0] mean_0 = captured_data_q[16*block +: 16];
            wire [15:0] mean_1 = captured_slots_q[1] ? captured_data_q[64+16*block +: 16] : 16'd0;
            wire [15:0] mean_2 = captured_slots_q[2] ? captured_data_q[128+16*block +: 16] : 16'd0;
            wire [15:0] mean_3 = captured_slots_q[3] ? captured_data_q[192+16*block +: 16] : 16'd0;
            wire [17:0] repeat_1 = extra_weight[0] ? {2'd0, mean_0} : 18'd0;
            wire [17:0] repeat_2 = extra_weight[1] ? {1'b0, mean_0, 1'b0} : 18'd0;
            assign column_sums[18*block +: 18] = {2'd0, mean_0} + repeat_1 + repeat_2
                                               + {2'd0, mean_1} + {2'd0, mean_2} + {2'd0, mean_3};
        end
    endgenerate

    assign load_first = captured_q & ~captured_second_q;
    assign load_second = captured_q & captured_second_q;
    assign mean_ce = mean_ce_s09_q;
    assign mean_we = mean_we_s09_q;
    assign mean_addr = mean_addr_s09_q;

endmodule
