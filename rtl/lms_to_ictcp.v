// L'M'S' to ICtCp with the BT.2100 coefficients over 4096.
// Stage 8 reduces the signed power-of-two rows of Ct and Cp to a sum and a
// carry vector each. Stage 9 adds them, drops 12 bits with an arithmetic
// shift and saturates to 12 bits signed. I is the rounded mean of L' and M',
// (L' + M' + 1) >> 1, which never needs the saturation.
module lms_to_ictcp (
    input  wire        clk,
    input  wire [11:0] lms_l_s07,
    input  wire [11:0] lms_m_s07,
    input  wire [11:0] lms_s_s07,
    output wire [11:0] intensity_s09,
    output wire [11:0] chroma_t_s09,
    output wire [11:0] chroma_p_s09
);

    wire [27:0] l     = {16'd0, lms_l_s07};
    wire [27:0] m     = {16'd0, lms_m_s07};
    wire [27:0] s     = {16'd0, lms_s_s07};
    wire [27:0] l_inv = ~l;
    wire [27:0] m_inv = ~m;
    wire [27:0] s_inv = ~s;

    // Ct = 6610 L' - 13613 M' + 7003 S' + 2048, with
    // 6610 = 8192 - 2048 + 512 - 64 + 16 + 2,
    // 13613 = 16384 - 4096 + 1024 + 256 + 64 - 16 - 4 + 1 and
    // 7003 = 8192 - 1024 - 128 - 32 - 4 - 1. The +1 of every inverted row and
    // the rounding are in one constant row. Ct fits 27 bits and Cp 28.
    localparam [26:0] T_CONSTANT = 27'd2048 + 27'd2048 + 27'd64
                                 + 27'd16384 + 27'd1024 + 27'd256 + 27'd64 + 27'd1
                                 + 27'd1024 + 27'd128 + 27'd32 + 27'd4 + 27'd1;

    wire [26:0] t_row_0  = l[26:0] << 13;
    wire [26:0] t_row_1  = l_inv[26:0] << 11;
    wire [26:0] t_row_2  = l[26:0] << 9;
    wire [26:0] t_row_3  = l_inv[26:0] << 6;
    wire [26:0] t_row_4  = l[26:0] << 4;
    wire [26:0] t_row_5  = l[26:0] << 1;
    wire [26:0] t_row_6  = m_inv[26:0] << 14;
    wire [26:0] t_row_7  = m[26:0] << 12;
    wire [26:0] t_row_8  = m_inv[26:0] << 10;
    wire [26:0] t_row_9  = m_inv[26:0] << 8;
    wire [26:0] t_row_10 = m_inv[26:0] << 6;
    wire [26:0] t_row_11 = m[26:0] << 4;
    wire [26:0] t_row_12 = m[26:0] << 2;
    wire [26:0] t_row_13 = m_inv[26:0];
    wire [26:0] t_row_14 = s[26:0] << 13;
    wire [26:0] t_row_15 = s_inv[26:0] << 10;
    wire [26:0] t_row_16 = s_inv[26:0] << 7;
    wire [26:0] t_row_17 = s_inv[26:0] << 5;
    wire [26:0] t_row_18 = s_inv[26:0] << 2;
    wire [26:0] t_row_19 = s_inv[26:0];
    wire [26:0] t_row_20 = T_CONSTANT;

    // Ct tree
    wire [26:0] t_sum_1a   = t_row_0 ^ t_row_1 ^ t_row_2;
    wire [26:0] t_carry_1a = ((t_row_0 & t_row_1) | (t_row_0 & t_row_2) | (t_row_1 & t_row_2)) << 1;
    wire [26:0] t_sum_1b   = t_row_3 ^ t_row_4 ^ t_row_5;
    wire [26:0] t_carry_1b = ((t_row_3 & t_row_4) | (t_row_3 & t_row_5) | (t_row_4 & t_row_5)) << 1;
    wire [26:0] t_sum_1c   = t_row_6 ^ t_row_7 ^ t_row_8;
    wire [26:0] t_carry_1c = ((t_row_6 & t_row_7) | (t_row_6 & t_row_8) | (t_row_7 & t_row_8)) << 1;
    wire [26:0] t_sum_1d   = t_row_9 ^ t_row_10 ^ t_row_11;
    wire [26:0] t_carry_1d = ((t_row_9 & t_row_10) | (t_row_9 & t_row_11) | (t_row_10 & t_row_11)) << 1;
    wire [26:0] t_sum_1e   = t_row_12 ^ t_row_13 ^ t_row_14;
    wire [26:0] t_carry_1e = ((t_row_12 & t_row_13) | (t_row_12 & t_row_14) | (t_row_13 & t_row_14)) << 1;
    wire [26:0] t_sum_1f   = t_row_15 ^ t_row_16 ^ t_row_17;
    wire [26:0] t_carry_1f = ((t_row_15 & t_row_16) | (t_row_15 & t_row_17) | (t_row_16 & t_row_17)) << 1;
    wire [26:0] t_sum_1g   = t_row_18 ^ t_row_19 ^ t_row_20;
    wire [26:0] t_carry_1g = ((t_row_18 & t_row_19) | (t_row_18 & t_row_20) | (t_row_19 & t_row_20)) << 1;

    wire [26:0] t_sum_2a   = t_sum_1a ^ t_carry_1a ^ t_sum_1b;
    wire [26:0] t_carry_2a = ((t_sum_1a & t_carry_1a) | (t_sum_1a & t_sum_1b) | (t_carry_1a & t_sum_1b)) << 1;
    wire [26:0] t_sum_2b   = t_carry_1b ^ t_sum_1c ^ t_carry_1c;
    wire [26:0] t_carry_2b = ((t_carry_1b & t_sum_1c) | (t_carry_1b & t_carry_1c) | (t_sum_1c & t_carry_1c)) << 1;
    wire [26:0] t_sum_2c   = t_sum_1d ^ t_carry_1d ^ t_sum_1e;
    wire [26:0] t_carry_2c = ((t_sum_1d & t_carry_1d) | (t_sum_1d & t_sum_1e) | (t_carry_1d & t_sum_1e)) << 1;
    wire [26:0] t_sum_2d   = t_carry_1e ^ t_sum_1f ^ t_carry_1f;
    wire [26:0] t_carry_2d = ((t_carry_1e & t_sum_1f) | (t_carry_1e & t_carry_1f) | (t_sum_1f & t_carry_1f)) << 1;

    wire [26:0] t_sum_3a   = t_sum_2a ^ t_carry_2a ^ t_sum_2b;
    wire [26:0] t_carry_3a = ((t_sum_2a & t_carry_2a) | (t_sum_2a & t_sum_2b) | (t_carry_2a & t_sum_2b)) << 1;
    wire [26:0] t_sum_3b   = t_carry_2b ^ t_sum_2c ^ t_carry_2c;
    wire [26:0] t_carry_3b = ((t_carry_2b & t_sum_2c) | (t_carry_2b & t_carry_2c) | (t_sum_2c & t_carry_2c)) << 1;
    wire [26:0] t_sum_3c   = t_sum_2d ^ t_carry_2d ^ t_sum_1g;
    wire [26:0] t_carry_3c = ((t_sum_2d & t_carry_2d) | (t_sum_2d & t_sum_1g) | (t_carry_2d & t_sum_1g)) << 1;

    wire [26:0] t_sum_4a   = t_sum_3a ^ t_carry_3a ^ t_sum_3b;
    wire [26:0] t_carry_4a = ((t_sum_3a & t_carry_3a) | (t_sum_3a & t_sum_3b) | (t_carry_3a & t_sum_3b)) << 1;
    wire [26:0] t_sum_4b   = t_carry_3b ^ t_sum_3c ^ t_carry_3c;
    wire [26:0] t_carry_4b = ((t_carry_3b & t_sum_3c) | (t_carry_3b & t_carry_3c) | (t_sum_3c & t_carry_3c)) << 1;

    wire [26:0] t_sum_5    = t_sum_4a ^ t_carry_4a ^ t_sum_4b;
    wire [26:0] t_carry_5  = ((t_sum_4a & t_carry_4a) | (t_sum_4a & t_sum_4b) | (t_carry_4a & t_sum_4b)) << 1;

    wire [26:0] t_sum_6    = t_sum_5 ^ t_carry_5 ^ t_carry_4b;
    wire [26:0] t_carry_6  = ((t_sum_5 & t_carry_5) | (t_sum_5 & t_carry_4b) | (t_carry_5 & t_carry_4b)) << 1;

    wire [26:0] t_sum_7    = t_sum_6 ^ t_carry_6 ^ t_carry_1g;
    wire [26:0] t_carry_7  = ((t_sum_6 & t_carry_6) | (t_sum_6 & t_carry_1g) | (t_carry_6 & t_carry_1g)) << 1;

    // Cp = 17933 L' - 17390 M' - 543 S' + 2048, with
    // 17933 = 16384 + 2048 - 512 + 16 - 4 + 1, 17390 = 16384 + 1024 - 16 - 2
    // and 543 = 512 + 32 - 1
    localparam [27:0] P_CONSTANT = 28'd2048 + 28'd512 + 28'd4
                                 + 28'd16384 + 28'd1024
                                 + 28'd512 + 28'd32;

    wire [27:0] p_row_0  = l << 14;
    wire [27:0] p_row_1  = l << 11;
    wire [27:0] p_row_2  = l_inv << 9;
    wire [27:0] p_row_3  = l << 4;
    wire [27:0] p_row_4  = l_inv << 2;
    wire [27:0] p_row_5  = l;
    wire [27:0] p_row_6  = m_inv << 14;
    wire [27:0] p_row_7  = m_inv << 10;
    wire [27:0] p_row_8  = m << 4;
    wire [27:0] p_row_9  = m << 1;
    wire [27:0] p_row_10 = s_inv << 9;
    wire [27:0] p_row_11 = s_inv << 5;
    wire [27:0] p_row_12 = s;
    wire [27:0] p_row_13 = P_CONSTANT;

    // Cp tree
    wire [27:0] p_sum_1a   = p_row_0 ^ p_row_1 ^ p_row_2;
    wire [27:0] p_carry_1a = ((p_row_0 & p_row_1) | (p_row_0 & p_row_2) | (p_row_1 & p_row_2)) << 1;
    wire [27:0] p_sum_1b   = p_row_3 ^ p_row_4 ^ p_row_5;
    wire [27:0] p_carry_1b = ((p_row_3 & p_row_4) | (p_row_3 & p_row_5) | (p_row_4 & p_row_5)) << 1;
    wire [27:0] p_sum_1c   = p_row_6 ^ p_row_7 ^ p_row_8;
    wire [27:0] p_carry_1c = ((p_row_6 & p_row_7) | (p_row_6 & p_row_8) | (p_row_7 & p_row_8)) << 1;
    wire [27:0] p_sum_1d   = p_row_9 ^ p_row_10 ^ p_row_11;
    wire [27:0] p_carry_1d = ((p_row_9 & p_row_10) | (p_row_9 & p_row_11) | (p_row_10 & p_row_11)) << 1;

    wire [27:0] p_sum_2a   = p_sum_1a ^ p_carry_1a ^ p_sum_1b;
    wire [27:0] p_carry_2a = ((p_sum_1a & p_carry_1a) | (p_sum_1a & p_sum_1b) | (p_carry_1a & p_sum_1b)) << 1;
    wire [27:0] p_sum_2b   = p_carry_1b ^ p_sum_1c ^ p_carry_1c;
    wire [27:0] p_carry_2b = ((p_carry_1b & p_sum_1c) | (p_carry_1b & p_carry_1c) | (p_sum_1c & p_carry_1c)) << 1;
    wire [27:0] p_sum_2c   = p_sum_1d ^ p_carry_1d ^ p_row_12;
    wire [27:0] p_carry_2c = ((p_sum_1d & p_carry_1d) | (p_sum_1d & p_row_12) | (p_carry_1d & p_row_12)) << 1;

    wire [27:0] p_sum_3a   = p_sum_2a ^ p_carry_2a ^ p_sum_2b;
    wire [27:0] p_carry_3a = ((p_sum_2a & p_carry_2a) | (p_sum_2a & p_sum_2b) | (p_carry_2a & p_sum_2b)) << 1;
    wire [27:0] p_sum_3b   = p_carry_2b ^ p_sum_2c ^ p_carry_2c;
    wire [27:0] p_carry_3b = ((p_carry_2b & p_sum_2c) | (p_carry_2b & p_carry_2c) | (p_sum_2c & p_carry_2c)) << 1;

    wire [27:0] p_sum_4    = p_sum_3a ^ p_carry_3a ^ p_sum_3b;
    wire [27:0] p_carry_4  = ((p_sum_3a & p_carry_3a) | (p_sum_3a & p_sum_3b) | (p_carry_3a & p_sum_3b)) << 1;

    wire [27:0] p_sum_5    = p_sum_4 ^ p_carry_4 ^ p_carry_3b;
    wire [27:0] p_carry_5  = ((p_sum_4 & p_carry_4) | (p_sum_4 & p_carry_3b) | (p_carry_4 & p_carry_3b)) << 1;

    wire [27:0] p_sum_6    = p_sum_5 ^ p_carry_5 ^ p_row_13;
    wire [27:0] p_carry_6  = ((p_sum_5 & p_carry_5) | (p_sum_5 & p_row_13) | (p_carry_5 & p_row_13)) << 1;

    reg  [11:0] lms_l_s08_q;
    reg  [11:0] lms_m_s08_q;
    reg  [26:3] t_sum_s08_q;
    reg  [26:3] t_carry_s08_q;
    reg  [27:3] p_sum_s08_q;
    reg  [27:3] p_carry_s08_q;

    always @(posedge clk) begin
        lms_l_s08_q   <= lms_l_s07;
        lms_m_s08_q   <= lms_m_s07;
        t_sum_s08_q   <= t_sum_7[26:3];
        t_carry_s08_q <= t_carry_7[26:3];
        p_sum_s08_q   <= p_sum_6[27:3];
        p_carry_s08_q <= p_carry_6[27:3];
    end

    // add, round, saturate
    wire [11:0] i_total = {1'b0, lms_l_s08_q[11:1]} + {1'b0, lms_m_s08_q[11:1]} + {11'd0, lms_l_s08_q[0] | lms_m_s08_q[0]};
    wire [26:3] t_total = t_sum_s08_q + t_carry_s08_q;
    wire [27:3] p_total = p_sum_s08_q + p_carry_s08_q;

    wire        t_over  = t_total[26:23] != {4{t_total[26]}};
    wire        p_over  = p_total[27:23] != {5{p_total[27]}};

    reg  [11:0] intensity_s09_q;
    reg  [11:0] chroma_t_s09_q;
    reg  [11:0] chroma_p_s09_q;

    always @(posedge clk) begin
        intensity_s09_q <= i_total;
        chroma_t_s09_q  <= t_over ? {t_total[26], {11{~t_total[26]}}} : t_total[23:12];
        chroma_p_s09_q  <= p_over ? {p_total[27], {11{~p_total[27]}}} : p_total[23:12];
    end

    assign intensity_s09 = intensity_s09_q;
    assign chroma_t_s09  = chroma_t_s09_q;
    assign chroma_p_s09  = chroma_p_s09_q;

endmodule
