// PQ decode of one color component, 12-bit code to 24-bit linear light.
// Stage 1 reads the knot table with the top seven bits of the code and
// recodes the low five bits into three radix-4 Booth digits. Stage 2 adds
// the shifted base and the three digit rows of rise in one tree, rounds and
// saturates.
module pq_decode (
    input  wire        clk,
    input  wire [11:0] code_s00,
    output wire [23:0] linear_s02
);

    wire [23:0] table_base;
    wire [20:0] table_rise;

    // knot table
    pq_decode_rom u_rom (
        .segment (code_s00[11:5]),
        .base    (table_base),
        .rise    (table_rise)
    );

    // Booth digits f0 - 2 f1, f1 + f2 - 2 f3 and f3 + f4
    wire [4:0] fraction = code_s00[4:0];

    reg  [23:0] base_s01_q;
    reg  [20:0] rise_s01_q;
    reg  [1:0]  negative_s01_q;
    reg  [2:0]  single_s01_q;
    reg  [2:0]  double_s01_q;

    always @(posedge clk) begin
        base_s01_q        <= table_base;
        rise_s01_q        <= table_rise;
        negative_s01_q[0] <= fraction[1];
        single_s01_q[0]   <= fraction[0];
        double_s01_q[0]   <= fraction[1] & ~fraction[0];
        negative_s01_q[1] <= fraction[3] & ~(fraction[2] & fraction[1]);
        single_s01_q[1]   <= fraction[2] ^ fraction[1];
        double_s01_q[1]   <= (fraction[3] & ~fraction[2] & ~fraction[1]) | (~fraction[3] & fraction[2] & fraction[1]);
        single_s01_q[2]   <= fraction[4] ^ fraction[3];
        double_s01_q[2]   <= fraction[4] & fraction[3];
    end

    // Digit rows. A negative row is inverted, and its +1 goes into a zero bit
    // of the next row.
    wire [29:0] rise       = {9'd0, rise_s01_q};
    wire [29:0] multiple_0 = single_s01_q[0] ? rise : (double_s01_q[0] ? rise << 1 : 30'd0);
    wire [29:0] multiple_1 = single_s01_q[1] ? rise : (double_s01_q[1] ? rise << 1 : 30'd0);
    wire [29:0] multiple_2 = single_s01_q[2] ? rise : (double_s01_q[2] ? rise << 1 : 30'd0);

    wire [29:0] row_base   = {1'b0, base_s01_q, 5'd16};
    wire [29:0] row_0      = negative_s01_q[0] ? ~multiple_0 : multiple_0;
    wire [29:0] row_1      = ((negative_s01_q[1] ? ~multiple_1 : multiple_1) << 2) | {29'd0, negative_s01_q[0]};
    wire [29:0] row_2      = (multiple_2 << 4) | {27'd0, negative_s01_q[1], 2'd0};

    // tree
    wire [29:0] sum_1      = row_base ^ row_0 ^ row_1;
    wire [29:0] carry_1    = ((row_base & row_0) | (row_base & row_1) | (row_0 & row_1)) << 1;
    wire [29:0] sum_2      = sum_1 ^ carry_1 ^ row_2;
    wire [29:0] carry_2    = ((sum_1 & carry_1) | (sum_1 & row_2) | (carry_1 & row_2)) << 1;

    // add, round, saturate
    wire [29:0] total      = sum_2 + carry_2;

    reg  [23:0] linear_s02_q;

    always @(posedge clk) begin
        linear_s02_q <= total[29] ? 24'hffffff : total[28:5];
    end

    assign linear_s02 = linear_s02_q;

endmodule
