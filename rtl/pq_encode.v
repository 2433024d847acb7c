// PQ encode of one 24-bit linear value to a 12-bit code.
// Stage 5 finds the leading one and normalizes, stage 6 reads the segment
// table with the exponent and the four bits below the leading one, and
// stage 7 interpolates with the next eight bits, rounds and saturates. The
// table holds base and rise in 1/16 code, so 12 bits are dropped at the end.
module pq_encode (
    input  wire        clk,
    input  wire [23:0] linear_s04,
    output wire [11:0] code_s07
);

    // Leading one, as a 32-bit normalize so that the exponent is the inverted
    // shift count. Each step keeps only the bits that can still reach the
    // twelve bits below the leading one.
    wire [31:0] value       = {8'd0, linear_s04};
    wire        shift_16    = value[31:16] == 16'd0;
    wire [31:4] value_16    = shift_16 ? {value[15:0], 12'd0} : value[31:4];
    wire        shift_8     = value_16[31:24] == 8'd0;
    wire [31:12] value_8    = shift_8 ? value_16[23:4] : value_16[31:12];
    wire        shift_4     = value_8[31:28] == 4'd0;
    wire [31:16] value_4    = shift_4 ? value_8[27:12] : value_8[31:16];
    wire        shift_2     = value_4[31:30] == 2'd0;
    wire [31:18] value_2    = shift_2 ? value_4[29:16] : value_4[31:18];
    wire        shift_1     = ~value_2[31];
    wire [11:0] mantissa    = shift_1 ? value_2[29:18] : value_2[30:19];

    reg  [4:0]  exponent_s05_q;
    reg  [11:0] mantissa_s05_q;
    reg         zero_s05_q;

    always @(posedge clk) begin
        exponent_s05_q <= ~{shift_16, shift_8, shift_4, shift_2, shift_1};
        mantissa_s05_q <= mantissa;
        zero_s05_q     <= linear_s04 == 24'd0;
    end

    // segment table
    wire [15:0] table_base;
    wire [8:0]  table_rise;

    pq_encode_rom u_rom (
        .segment ({exponent_s05_q, mantissa_s05_q[11:8]}),
        .base    (table_base),
        .rise    (table_rise)
    );

    reg  [15:0] base_s06_q;
    reg  [8:0]  rise_s06_q;
    reg  [7:0]  fraction_s06_q;
    reg         zero_s06_q;

    always @(posedge clk) begin
        base_s06_q     <= table_base;
        rise_s06_q     <= table_rise;
        fraction_s06_q <= mantissa_s05_q[7:0];
        zero_s06_q     <= zero_s05_q;
    end

    // interpolate, round, saturate
    wire [24:0] total = {1'b0, base_s06_q, 8'd0} + rise_s06_q * fraction_s06_q + 25'd2048;

    reg  [11:0] code_s07_q;

    always @(posedge clk) begin
        if (zero_s06_q)
            code_s07_q <= 12'd0;
        else if (total[24])
            code_s07_q <= 12'hfff;
        else
            code_s07_q <= total[23:12];
    end

    assign code_s07 = code_s07_q;

endmodule
