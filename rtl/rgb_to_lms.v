// BT.2100 RGB to LMS on 24-bit linear light, coefficients over 4096.
// Every coefficient is split into signed power-of-two rows (a negative row
// is the inverted operand with its +1 folded into a constant), and stage 3
// reduces the rows of each output to a sum and a carry vector with 3:2
// compressors. Stage 4 adds the two vectors and drops the 12 fraction bits.
module rgb_to_lms (
    input  wire        clk,
    input  wire [23:0] red_s02,
    input  wire [23:0] green_s02,
    input  wire [23:0] blue_s02,
    output wire [23:0] lms_l_s04,
    output wire [23:0] lms_m_s04,
    output wire [23:0] lms_s_s04
);

    wire [35:0] red        = {12'd0, red_s02};
    wire [35:0] green      = {12'd0, green_s02};
    wire [35:0] blue       = {12'd0, blue_s02};
    wire [35:0] green_inv  = ~green;
    wire [35:0] blue_inv   = ~blue;

    // L = 1688 R + 2146 G + 262 B + 2048
    wire [35:0] l_row_0  = red << 10;
    wire [35:0] l_row_1  = red << 9;
    wire [35:0] l_row_2  = red << 7;
    wire [35:0] l_row_3  = red << 4;
    wire [35:0] l_row_4  = red << 3;
    wire [35:0] l_row_5  = green << 11;
    wire [35:0] l_row_6  = green << 6;
    wire [35:0] l_row_7  = green << 5;
    wire [35:0] l_row_8  = green << 1;
    wire [35:0] l_row_9  = blue << 8;
    wire [35:0] l_row_10 = blue << 2;
    wire [35:0] l_row_11 = blue << 1;
    wire [35:0] l_row_12 = 36'd2048;

    // L tree
    wire [35:0] l_sum_1a   = l_row_0 ^ l_row_1 ^ l_row_2;
    wire [35:0] l_carry_1a = ((l_row_0 & l_row_1) | (l_row_0 & l_row_2) | (l_row_1 & l_row_2)) << 1;
    wire [35:0] l_sum_1b   = l_row_3 ^ l_row_4 ^ l_row_5;
    wire [35:0] l_carry_1b = ((l_row_3 & l_row_4) | (l_row_3 & l_row_5) | (l_row_4 & l_row_5)) << 1;
    wire [35:0] l_sum_1c   = l_row_6 ^ l_row_7 ^ l_row_8;
    wire [35:0] l_carry_1c = ((l_row_6 & l_row_7) | (l_row_6 & l_row_8) | (l_row_7 & l_row_8)) << 1;
    wire [35:0] l_sum_1d   = l_row_9 ^ l_row_10 ^ l_row_11;
    wire [35:0] l_carry_1d = ((l_row_9 & l_row_10) | (l_row_9 & l_row_11) | (l_row_10 & l_row_11)) << 1;

    wire [35:0] l_sum_2a   = l_sum_1a ^ l_carry_1a ^ l_sum_1b;
    wire [35:0] l_carry_2a = ((l_sum_1a & l_carry_1a) | (l_sum_1a & l_sum_1b) | (l_carry_1a & l_sum_1b)) << 1;
    wire [35:0] l_sum_2b   = l_carry_1b ^ l_sum_1c ^ l_carry_1c;
    wire [35:0] l_carry_2b = ((l_carry_1b & l_sum_1c) | (l_carry_1b & l_carry_1c) | (l_sum_1c & l_carry_1c)) << 1;
    wire [35:0] l_sum_2c   = l_sum_1d ^ l_carry_1d ^ l_row_12;
    wire [35:0] l_carry_2c = ((l_sum_1d & l_carry_1d) | (l_sum_1d & l_row_12) | (l_carry_1d & l_row_12)) << 1;

    wire [35:0] l_sum_3a   = l_sum_2a ^ l_carry_2a ^ l_sum_2b;
    wire [35:0] l_carry_3a = ((l_sum_2a & l_carry_2a) | (l_sum_2a & l_sum_2b) | (l_carry_2a & l_sum_2b)) << 1;
    wire [35:0] l_sum_3b   = l_carry_2b ^ l_sum_2c ^ l_carry_2c;
    wire [35:0] l_carry_3b = ((l_carry_2b & l_sum_2c) | (l_carry_2b & l_carry_2c) | (l_sum_2c & l_carry_2c)) << 1;

    wire [35:0] l_sum_4    = l_sum_3a ^ l_carry_3a ^ l_sum_3b;
    wire [35:0] l_carry_4  = ((l_sum_3a & l_carry_3a) | (l_sum_3a & l_sum_3b) | (l_carry_3a & l_sum_3b)) << 1;

    wire [35:0] l_sum_5    = l_sum_4 ^ l_carry_4 ^ l_carry_3b;
    wire [35:0] l_carry_5  = ((l_sum_4 & l_carry_4) | (l_sum_4 & l_carry_3b) | (l_carry_4 & l_carry_3b)) << 1;

    // M = 683 R + 2951 G + 462 B + 2048, with 2951 = 4096 - 1024 - 128 + 8 - 1
    // and 462 = 512 - 64 + 16 - 2. The constant holds the rounding and the +1
    // of every inverted row, in the free low bits of the G << 12 row.
    wire [35:0] m_row_0  = red << 9;
    wire [35:0] m_row_1  = red << 7;
    wire [35:0] m_row_2  = red << 5;
    wire [35:0] m_row_3  = red << 3;
    wire [35:0] m_row_4  = red << 1;
    wire [35:0] m_row_5  = red;
    wire [35:0] m_row_6  = (green << 12) | 36'd3267;
    wire [35:0] m_row_7  = green_inv << 10;
    wire [35:0] m_row_8  = green_inv << 7;
    wire [35:0] m_row_9  = green << 3;
    wire [35:0] m_row_10 = green_inv;
    wire [35:0] m_row_11 = blue << 9;
    wire [35:0] m_row_12 = blue_inv << 6;
    wire [35:0] m_row_13 = blue << 4;
    wire [35:0] m_row_14 = blue_inv << 1;

    // M tree
    wire [35:0] m_sum_1a   = m_row_0 ^ m_row_1 ^ m_row_2;
    wire [35:0] m_carry_1a = ((m_row_0 & m_row_1) | (m_row_0 & m_row_2) | (m_row_1 & m_row_2)) << 1;
    wire [35:0] m_sum_1b   = m_row_3 ^ m_row_4 ^ m_row_5;
    wire [35:0] m_carry_1b = ((m_row_3 & m_row_4) | (m_row_3 & m_row_5) | (m_row_4 & m_row_5)) << 1;
    wire [35:0] m_sum_1c   = m_row_6 ^ m_row_7 ^ m_row_8;
    wire [35:0] m_carry_1c = ((m_row_6 & m_row_7) | (m_row_6 & m_row_8) | (m_row_7 & m_row_8)) << 1;
    wire [35:0] m_sum_1d   = m_row_9 ^ m_row_10 ^ m_row_11;
    wire [35:0] m_carry_1d = ((m_row_9 & m_row_10) | (m_row_9 & m_row_11) | (m_row_10 & m_row_11)) << 1;
    wire [35:0] m_sum_1e   = m_row_12 ^ m_row_13 ^ m_row_14;
    wire [35:0] m_carry_1e = ((m_row_12 & m_row_13) | (m_row_12 & m_row_14) | (m_row_13 & m_row_14)) << 1;

    wire [35:0] m_sum_2a   = m_sum_1a ^ m_carry_1a ^ m_sum_1b;
    wire [35:0] m_carry_2a = ((m_sum_1a & m_carry_1a) | (m_sum_1a & m_sum_1b) | (m_carry_1a & m_sum_1b)) << 1;
    wire [35:0] m_sum_2b   = m_carry_1b ^ m_sum_1c ^ m_carry_1c;
    wire [35:0] m_carry_2b = ((m_carry_1b & m_sum_1c) | (m_carry_1b & m_carry_1c) | (m_sum_1c & m_carry_1c)) << 1;
    wire [35:0] m_sum_2c   = m_sum_1d ^ m_carry_1d ^ m_sum_1e;
    wire [35:0] m_carry_2c = ((m_sum_1d & m_carry_1d) | (m_sum_1d & m_sum_1e) | (m_carry_1d & m_sum_1e)) << 1;

    wire [35:0] m_sum_3a   = m_sum_2a ^ m_carry_2a ^ m_sum_2b;
    wire [35:0] m_carry_3a = ((m_sum_2a & m_carry_2a) | (m_sum_2a & m_sum_2b) | (m_carry_2a & m_sum_2b)) << 1;
    wire [35:0] m_sum_3b   = m_carry_2b ^ m_sum_2c ^ m_carry_2c;
    wire [35:0] m_carry_3b = ((m_carry_2b & m_sum_2c) | (m_carry_2b & m_carry_2c) | (m_sum_2c & m_carry_2c)) << 1;

    wire [35:0] m_sum_4    = m_sum_3a ^ m_carry_3a ^ m_sum_3b;
    wire [35:0] m_carry_4  = ((m_sum_3a & m_carry_3a) | (m_sum_3a & m_sum_3b) | (m_carry_3a & m_sum_3b)) << 1;

    wire [35:0] m_sum_5    = m_sum_4 ^ m_carry_4 ^ m_carry_3b;
    wire [35:0] m_carry_5  = ((m_sum_4 & m_carry_4) | (m_sum_4 & m_carry_3b) | (m_carry_4 & m_carry_3b)) << 1;

    wire [35:0] m_sum_6    = m_sum_5 ^ m_carry_5 ^ m_carry_1e;
    wire [35:0] m_carry_6  = ((m_sum_5 & m_carry_5) | (m_sum_5 & m_carry_1e) | (m_carry_5 & m_carry_1e)) << 1;

    // S = 99 R + 309 G + 3688 B + 2048, with 3688 = 4096 - 512 + 128 - 32 + 8
    wire [35:0] s_row_0  = red << 6;
    wire [35:0] s_row_1  = red << 5;
    wire [35:0] s_row_2  = red << 1;
    wire [35:0] s_row_3  = red;
    wire [35:0] s_row_4  = green << 8;
    wire [35:0] s_row_5  = green << 5;
    wire [35:0] s_row_6  = green << 4;
    wire [35:0] s_row_7  = green << 2;
    wire [35:0] s_row_8  = green;
    wire [35:0] s_row_9  = (blue << 12) | 36'd2592;
    wire [35:0] s_row_10 = blue_inv << 9;
    wire [35:0] s_row_11 = blue << 7;
    wire [35:0] s_row_12 = blue_inv << 5;
    wire [35:0] s_row_13 = blue << 3;

    // S tree
    wire [35:0] s_sum_1a   = s_row_0 ^ s_row_1 ^ s_row_2;
    wire [35:0] s_carry_1a = ((s_row_0 & s_row_1) | (s_row_0 & s_row_2) | (s_row_1 & s_row_2)) << 1;
    wire [35:0] s_sum_1b   = s_row_3 ^ s_row_4 ^ s_row_5;
    wire [35:0] s_carry_1b = ((s_row_3 & s_row_4) | (s_row_3 & s_row_5) | (s_row_4 & s_row_5)) << 1;
    wire [35:0] s_sum_1c   = s_row_6 ^ s_row_7 ^ s_row_8;
    wire [35:0] s_carry_1c = ((s_row_6 & s_row_7) | (s_row_6 & s_row_8) | (s_row_7 & s_row_8)) << 1;
    wire [35:0] s_sum_1d   = s_row_9 ^ s_row_10 ^ s_row_11;
    wire [35:0] s_carry_1d = ((s_row_9 & s_row_10) | (s_row_9 & s_row_11) | (s_row_10 & s_row_11)) << 1;

    wire [35:0] s_sum_2a   = s_sum_1a ^ s_carry_1a ^ s_sum_1b;
    wire [35:0] s_carry_2a = ((s_sum_1a & s_carry_1a) | (s_sum_1a & s_sum_1b) | (s_carry_1a & s_sum_1b)) << 1;
    wire [35:0] s_sum_2b   = s_carry_1b ^ s_sum_1c ^ s_carry_1c;
    wire [35:0] s_carry_2b = ((s_carry_1b & s_sum_1c) | (s_carry_1b & s_carry_1c) | (s_sum_1c & s_carry_1c)) << 1;
    wire [35:0] s_sum_2c   = s_sum_1d ^ s_carry_1d ^ s_row_12;
    wire [35:0] s_carry_2c = ((s_sum_1d & s_carry_1d) | (s_sum_1d & s_row_12) | (s_carry_1d & s_row_12)) << 1;

    wire [35:0] s_sum_3a   = s_sum_2a ^ s_carry_2a ^ s_sum_2b;
    wire [35:0] s_carry_3a = ((s_sum_2a & s_carry_2a) | (s_sum_2a & s_sum_2b) | (s_carry_2a & s_sum_2b)) << 1;
    wire [35:0] s_sum_3b   = s_carry_2b ^ s_sum_2c ^ s_carry_2c;
    wire [35:0] s_carry_3b = ((s_carry_2b & s_sum_2c) | (s_carry_2b & s_carry_2c) | (s_sum_2c & s_carry_2c)) << 1;

    wire [35:0] s_sum_4    = s_sum_3a ^ s_carry_3a ^ s_sum_3b;
    wire [35:0] s_carry_4  = ((s_sum_3a & s_carry_3a) | (s_sum_3a & s_sum_3b) | (s_carry_3a & s_sum_3b)) << 1;

    wire [35:0] s_sum_5    = s_sum_4 ^ s_carry_4 ^ s_carry_3b;
    wire [35:0] s_carry_5  = ((s_sum_4 & s_carry_4) | (s_sum_4 & s_carry_3b) | (s_carry_4 & s_carry_3b)) << 1;

    wire [35:0] s_sum_6    = s_sum_5 ^ s_carry_5 ^ s_row_13;
    wire [35:0] s_carry_6  = ((s_sum_5 & s_carry_5) | (s_sum_5 & s_row_13) | (s_carry_5 & s_row_13)) << 1;

    // The carry vectors are zero below bit 3 (bit 4 for S), so the sum bits
    // there never reach the result and are not kept.
    reg  [35:3] l_sum_s03_q;
    reg  [35:3] l_carry_s03_q;
    reg  [35:3] m_sum_s03_q;
    reg  [35:3] m_carry_s03_q;
    reg  [35:4] s_sum_s03_q;
    reg  [35:4] s_carry_s03_q;

    always @(posedge clk) begin
        l_sum_s03_q   <= l_sum_5[35:3];
        l_carry_s03_q <= l_carry_5[35:3];
        m_sum_s03_q   <= m_sum_6[35:3];
        m_carry_s03_q <= m_carry_6[35:3];
        s_sum_s03_q   <= s_sum_6[35:4];
        s_carry_s03_q <= s_carry_6[35:4];
    end

    // add and round
    // Each row of coefficients sums to 4096, so L, M and S stay below 2**24
    // and need no saturation.
    wire [35:3] l_total = l_sum_s03_q + l_carry_s03_q;
    wire [35:3] m_total = m_sum_s03_q + m_carry_s03_q;
    wire [35:4] s_total = s_sum_s03_q + s_carry_s03_q;

    reg  [23:0] lms_l_s04_q;
    reg  [23:0] lms_m_s04_q;
    reg  [23:0] lms_s_s04_q;

    always @(posedge clk) begin
        lms_l_s04_q <= l_total[35:12];
        lms_m_s04_q <= m_total[35:12];
        lms_s_s04_q <= s_total[35:12];
    end

    assign lms_l_s04 = lms_l_s04_q;
    assign lms_m_s04 = lms_m_s04_q;
    assign lms_s_s04 = lms_s_s04_q;

endmodule
