// ICtCp to L'M'S', the inverse BT.2100 matrix over 4096.
// The I' coefficient is exactly 4096, so each output is I' plus the rounded
// chroma term, (c1 Ct' + c2 Cp' + 2048) >> 12 with an arithmetic shift, and
// the chroma terms can start a stage before I' is known. Stage 13 reduces
// their rows to carry-save pairs, stage 14 adds and drops 12 bits, and
// stage 15 adds I' and saturates into the output register.
module ictcp_to_lms (
    input  wire        clk,
    input  wire [11:0] intensity_s13,
    input  wire [11:0] chroma_t_s12,
    input  wire [11:0] chroma_p_s12,
    input  wire        valid_s14,
    output wire [35:0] pixel_s15
);

    wire [23:0] t     = {{12{chroma_t_s12[11]}}, chroma_t_s12};
    wire [23:0] p     = {{12{chroma_p_s12[11]}}, chroma_p_s12};
    wire [23:0] t_inv = ~t;
    wire [23:0] p_inv = ~p;

    // L': 35 Ct' + 455 Cp' + 2048, with 35 = 32 + 4 - 1 and
    // 455 = 512 - 64 + 8 - 1
    wire [20:0] l_row_0 = t[20:0] << 5;
    wire [20:0] l_row_1 = t[20:0] << 2;
    wire [20:0] l_row_2 = t_inv[20:0];
    wire [20:0] l_row_3 = p[20:0] << 9;
    wire [20:0] l_row_4 = p_inv[20:0] << 6;
    wire [20:0] l_row_5 = p[20:0] << 3;
    wire [20:0] l_row_6 = p_inv[20:0];
    wire [20:0] l_row_7 = 21'd2048 + 21'd1 + 21'd64 + 21'd1;

    // M': -35 Ct' - 455 Cp' + 2048
    wire [20:0] m_row_0 = t_inv[20:0] << 5;
    wire [20:0] m_row_1 = t_inv[20:0] << 2;
    wire [20:0] m_row_2 = t[20:0];
    wire [20:0] m_row_3 = p_inv[20:0] << 9;
    wire [20:0] m_row_4 = p[20:0] << 6;
    wire [20:0] m_row_5 = p_inv[20:0] << 3;
    wire [20:0] m_row_6 = p[20:0];
    wire [20:0] m_row_7 = 21'd2048 + 21'd32 + 21'd4 + 21'd512 + 21'd8;

    // S': 2294 Ct' - 1313 Cp' + 2048, with 2294 = 2048 + 256 - 8 - 2 and
    // 1313 = 1024 + 256 + 32 + 1
    wire [23:0] s_row_0 = t << 11;
    wire [23:0] s_row_1 = t << 8;
    wire [23:0] s_row_2 = t_inv << 3;
    wire [23:0] s_row_3 = t_inv << 1;
    wire [23:0] s_row_4 = p_inv << 10;
    wire [23:0] s_row_5 = p_inv << 8;
    wire [23:0] s_row_6 = p_inv << 5;
    wire [23:0] s_row_7 = p_inv;
    wire [23:0] s_row_8 = 24'd2048 + 24'd8 + 24'd2 + 24'd1024 + 24'd256 + 24'd32 + 24'd1;

    // L' tree
    wire [20:0] l_sum_1a   = l_row_0 ^ l_row_1 ^ l_row_2;
    wire [20:0] l_carry_1a = ((l_row_0 & l_row_1) | (l_row_0 & l_row_2) | (l_row_1 & l_row_2)) << 1;
    wire [20:0] l_sum_1b   = l_row_3 ^ l_row_4 ^ l_row_5;
    wire [20:0] l_carry_1b = ((l_row_3 & l_row_4) | (l_row_3 & l_row_5) | (l_row_4 & l_row_5)) << 1;
    wire [20:0] l_sum_2a   = l_sum_1a ^ l_carry_1a ^ l_sum_1b;
    wire [20:0] l_carry_2a = ((l_sum_1a & l_carry_1a) | (l_sum_1a & l_sum_1b) | (l_carry_1a & l_sum_1b)) << 1;
    wire [20:0] l_sum_2b   = l_carry_1b ^ l_row_6 ^ l_row_7;
    wire [20:0] l_carry_2b = ((l_carry_1b & l_row_6) | (l_carry_1b & l_row_7) | (l_row_6 & l_row_7)) << 1;
    wire [20:0] l_sum_3    = l_sum_2a ^ l_carry_2a ^ l_sum_2b;
    wire [20:0] l_carry_3  = ((l_sum_2a & l_carry_2a) | (l_sum_2a & l_sum_2b) | (l_carry_2a & l_sum_2b)) << 1;
    wire [20:0] l_sum_4    = l_sum_3 ^ l_carry_3 ^ l_carry_2b;
    wire [20:0] l_carry_4  = ((l_sum_3 & l_carry_3) | (l_sum_3 & l_carry_2b) | (l_carry_3 & l_carry_2b)) << 1;

    // M' tree
    wire [20:0] m_sum_1a   = m_row_0 ^ m_row_1 ^ m_row_2;
    wire [20:0] m_carry_1a = ((m_row_0 & m_row_1) | (m_row_0 & m_row_2) | (m_row_1 & m_row_2)) << 1;
    wire [20:0] m_sum_1b   = m_row_3 ^ m_row_4 ^ m_row_5;
    wire [20:0] m_carry_1b = ((m_row_3 & m_row_4) | (m_row_3 & m_row_5) | (m_row_4 & m_row_5)) << 1;
    wire [20:0] m_sum_2a   = m_sum_1a ^ m_carry_1a ^ m_sum_1b;
    wire [20:0] m_carry_2a = ((m_sum_1a & m_carry_1a) | (m_sum_1a & m_sum_1b) | (m_carry_1a & m_sum_1b)) << 1;
    wire [20:0] m_sum_2b   = m_carry_1b ^ m_row_6 ^ m_row_7;
    wire [20:0] m_carry_2b = ((m_carry_1b & m_row_6) | (m_carry_1b & m_row_7) | (m_row_6 & m_row_7)) << 1;
    wire [20:0] m_sum_3    = m_sum_2a ^ m_carry_2a ^ m_sum_2b;
    wire [20:0] m_carry_3  = ((m_sum_2a & m_carry_2a) | (m_sum_2a & m_sum_2b) | (m_carry_2a & m_sum_2b)) << 1;
    wire [20:0] m_sum_4    = m_sum_3 ^ m_carry_3 ^ m_carry_2b;
    wire [20:0] m_carry_4  = ((m_sum_3 & m_carry_3) | (m_sum_3 & m_carry_2b) | (m_carry_3 & m_carry_2b)) << 1;

    // S' tree
    wire [23:0] s_sum_1a   = s_row_0 ^ s_row_1 ^ s_row_2;
    wire [23:0] s_carry_1a = ((s_row_0 & s_row_1) | (s_row_0 & s_row_2) | (s_row_1 & s_row_2)) << 1;
    wire [23:0] s_sum_1b   = s_row_3 ^ s_row_4 ^ s_row_5;
    wire [23:0] s_carry_1b = ((s_row_3 & s_row_4) | (s_row_3 & s_row_5) | (s_row_4 & s_row_5)) << 1;
    wire [23:0] s_sum_1c   = s_row_6 ^ s_row_7 ^ s_row_8;
    wire [23:0] s_carry_1c = ((s_row_6 & s_row_7) | (s_row_6 & s_row_8) | (s_row_7 & s_row_8)) << 1;
    wire [23:0] s_sum_2a   = s_sum_1a ^ s_carry_1a ^ s_sum_1b;
    wire [23:0] s_carry_2a = ((s_sum_1a & s_carry_1a) | (s_sum_1a & s_sum_1b) | (s_carry_1a & s_sum_1b)) << 1;
    wire [23:0] s_sum_2b   = s_carry_1b ^ s_sum_1c ^ s_carry_1c;
    wire [23:0] s_carry_2b = ((s_carry_1b & s_sum_1c) | (s_carry_1b & s_carry_1c) | (s_sum_1c & s_carry_1c)) << 1;
    wire [23:0] s_sum_3    = s_sum_2a ^ s_carry_2a ^ s_sum_2b;
    wire [23:0] s_carry_3  = ((s_sum_2a & s_carry_2a) | (s_sum_2a & s_sum_2b) | (s_carry_2a & s_sum_2b)) << 1;
    wire [23:0] s_sum_4    = s_sum_3 ^ s_carry_3 ^ s_carry_2b;
    wire [23:0] s_carry_4  = ((s_sum_3 & s_carry_3) | (s_sum_3 & s_carry_2b) | (s_carry_3 & s_carry_2b)) << 1;

    reg  [20:2] l_sum_s13_q;
    reg  [20:2] l_carry_s13_q;
    reg  [20:2] m_sum_s13_q;
    reg  [20:2] m_carry_s13_q;
    reg  [23:3] s_sum_s13_q;
    reg  [23:3] s_carry_s13_q;

    // the carry vectors are zero below these bits, so the sum bits there
    // never reach the result
    always @(posedge clk) begin
        l_sum_s13_q   <= l_sum_4[20:2];
        l_carry_s13_q <= l_carry_4[20:2];
        m_sum_s13_q   <= m_sum_4[20:2];
        m_carry_s13_q <= m_carry_4[20:2];
        s_sum_s13_q   <= s_sum_4[23:3];
        s_carry_s13_q <= s_carry_4[23:3];
    end

    // chroma terms
    wire [20:2] l_total = l_sum_s13_q + l_carry_s13_q;
    wire [20:2] m_total = m_sum_s13_q + m_carry_s13_q;
    wire [23:3] s_total = s_sum_s13_q + s_carry_s13_q;

    reg  [11:0] intensity_s14_q;
    reg  [8:0]  l_term_s14_q;
    reg  [8:0]  m_term_s14_q;
    reg  [11:0] s_term_s14_q;

    always @(posedge clk) begin
        intensity_s14_q <= intensity_s13;
        l_term_s14_q    <= l_total[20:12];
        m_term_s14_q    <= m_total[20:12];
        s_term_s14_q    <= s_total[23:12];
    end

    // add I', saturate, zero between beats
    wire [13:0] intensity = {2'd0, intensity_s14_q};
    wire [13:0] l_out     = intensity + {{5{l_term_s14_q[8]}}, l_term_s14_q};
    wire [13:0] m_out     = intensity + {{5{m_term_s14_q[8]}}, m_term_s14_q};
    wire [13:0] s_out     = intensity + {{2{s_term_s14_q[11]}}, s_term_s14_q};

    wire [11:0] l_code    = l_out[13] ? 12'd0 : (l_out[12] ? 12'hfff : l_out[11:0]);
    wire [11:0] m_code    = m_out[13] ? 12'd0 : (m_out[12] ? 12'hfff : m_out[11:0]);
    wire [11:0] s_code    = s_out[13] ? 12'd0 : (s_out[12] ? 12'hfff : s_out[11:0]);

    reg  [35:0] pixel_s15_q;

    always @(posedge clk) begin
        pixel_s15_q <= valid_s14 ? {s_code, m_code, l_code} : 36'd0;
    end

    assign pixel_s15 = pixel_s15_q;

endmodule
