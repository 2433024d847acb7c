// Tone curve, local detail and saturation trim of one lane.
// Stage 10 picks Ib, reads the curve entry at Ib[11:6] and the saturation
// gain at I[11:8], and forms I - Ib. Stage 11 reduces the four products to
// carry-save pairs, stage 12 adds, rounds and saturates each of them, and
// stage 13 adds curve and detail into I'.
module tone_map (
    input  wire             clk,
    input  wire [11:0]      intensity_s09,
    input  wire [11:0]      chroma_t_s09,
    input  wire [11:0]      chroma_p_s09,
    input  wire [11:0]      blurred_s09,
    input  wire             blurred_use_s09,
    input  wire [64*24-1:0] curve,
    input  wire [16*12-1:0] sat_gain,
    input  wire [7:0]       detail_gain,
    output wire [11:0]      intensity_s13,
    output wire [11:0]      chroma_t_s12,
    output wire [11:0]      chroma_p_s12
);

    // Table reads and difference. The curve select passes one 2:1 mux (the
    // choice of Ib) ahead of the 64-to-1 multiplexer, because the choice is
    // only known with the beat in stage 9.
    wire [11:0] blurred    = blurred_use_s09 ? blurred_s09 : intensity_s09;
    wire [23:0] entry      = curve[blurred[11:6] * 24 +: 24];
    wire [11:0] gain       = sat_gain[intensity_s09[11:8] * 12 +: 12];
    wire [12:0] difference = {1'b0, intensity_s09} - {1'b0, blurred};

    reg  [11:0] base_s10_q;
    reg  [11:0] slope_s10_q;
    reg  [5:0]  offset_s10_q;
    reg  [12:0] difference_s10_q;
    reg  [7:0]  detail_gain_s10_q;
    reg  [11:0] gain_s10_q;
    reg  [11:0] chroma_t_s10_q;
    reg  [11:0] chroma_p_s10_q;

    always @(posedge clk) begin
        base_s10_q        <= entry[11:0];
        slope_s10_q       <= entry[23:12];
        offset_s10_q      <= blurred[5:0];
        difference_s10_q  <= difference;
        detail_gain_s10_q <= detail_gain;
        gain_s10_q        <= gain;
        chroma_t_s10_q    <= chroma_t_s09;
        chroma_p_s10_q    <= chroma_p_s09;
    end

    // partial products
    wire [18:0] slope_wide      = {7'd0, slope_s10_q};
    wire [20:0] difference_wide = {{8{difference_s10_q[12]}}, difference_s10_q};
    wire [23:0] chroma_t        = {{12{chroma_t_s10_q[11]}}, chroma_t_s10_q};
    wire [23:0] chroma_p        = {{12{chroma_p_s10_q[11]}}, chroma_p_s10_q};

    wire [18:0] c_row [0:6];
    wire [20:0] d_row [0:7];
    wire [23:0] t_row [0:11];
    wire [23:0] p_row [0:11];

    // the rounding constants sit in zero bits below a shifted row
    assign c_row[6] = {1'b0, base_s10_q, 6'd32};

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : curve_rows
            assign c_row[k] = offset_s10_q[k] ? slope_wide << k : 19'd0;
        end
        for (k = 0; k < 8; k = k + 1) begin : detail_rows
            if (k == 6) begin : with_rounding
                assign d_row[k] = (detail_gain_s10_q[k] ? difference_wide << k : 21'd0) | 21'd32;
            end else begin : plain
                assign d_row[k] = detail_gain_s10_q[k] ? difference_wide << k : 21'd0;
            end
        end
        for (k = 0; k < 12; k = k + 1) begin : chroma_rows
            if (k == 10) begin : with_rounding
                assign t_row[k] = (gain_s10_q[k] ? chroma_t << k : 24'd0) | 24'd512;
                assign p_row[k] = (gain_s10_q[k] ? chroma_p << k : 24'd0) | 24'd512;
            end else begin : plain
                assign t_row[k] = gain_s10_q[k] ? chroma_t << k : 24'd0;
                assign p_row[k] = gain_s10_q[k] ? chroma_p << k : 24'd0;
            end
        end
    endgenerate

    // curve tree
    wire [18:0] c_sum_1a   = c_row[0] ^ c_row[1] ^ c_row[2];
    wire [18:0] c_carry_1a = ((c_row[0] & c_row[1]) | (c_row[0] & c_row[2]) | (c_row[1] & c_row[2])) << 1;
    wire [18:0] c_sum_1b   = c_row[3] ^ c_row[4] ^ c_row[5];
    wire [18:0] c_carry_1b = ((c_row[3] & c_row[4]) | (c_row[3] & c_row[5]) | (c_row[4] & c_row[5])) << 1;
    wire [18:0] c_sum_2    = c_sum_1a ^ c_carry_1a ^ c_sum_1b;
    wire [18:0] c_carry_2  = ((c_sum_1a & c_carry_1a) | (c_sum_1a & c_sum_1b) | (c_carry_1a & c_sum_1b)) << 1;
    wire [18:0] c_sum_3    = c_sum_2 ^ c_carry_2 ^ c_carry_1b;
    wire [18:0] c_carry_3  = ((c_sum_2 & c_carry_2) | (c_sum_2 & c_carry_1b) | (c_carry_2 & c_carry_1b)) << 1;
    wire [18:0] c_sum_4    = c_sum_3 ^ c_carry_3 ^ c_row[6];
    wire [18:0] c_carry_4  = ((c_sum_3 & c_carry_3) | (c_sum_3 & c_row[6]) | (c_carry_3 & c_row[6])) << 1;

    // detail tree
    wire [20:0] d_sum_1a   = d_row[0] ^ d_row[1] ^ d_row[2];
    wire [20:0] d_carry_1a = ((d_row[0] & d_row[1]) | (d_row[0] & d_row[2]) | (d_row[1] & d_row[2])) << 1;
    wire [20:0] d_sum_1b   = d_row[3] ^ d_row[4] ^ d_row[5];
    wire [20:0] d_carry_1b = ((d_row[3] & d_row[4]) | (d_row[3] & d_row[5]) | (d_row[4] & d_row[5])) << 1;
    wire [20:0] d_sum_2a   = d_sum_1a ^ d_carry_1a ^ d_sum_1b;
    wire [20:0] d_carry_2a = ((d_sum_1a & d_carry_1a) | (d_sum_1a & d_sum_1b) | (d_carry_1a & d_sum_1b)) << 1;
    wire [20:0] d_sum_2b   = d_carry_1b ^ d_row[6] ^ d_row[7];
    wire [20:0] d_carry_2b = ((d_carry_1b & d_row[6]) | (d_carry_1b & d_row[7]) | (d_row[6] & d_row[7])) << 1;
    wire [20:0] d_sum_3    = d_sum_2a ^ d_carry_2a ^ d_sum_2b;
    wire [20:0] d_carry_3  = ((d_sum_2a & d_carry_2a) | (d_sum_2a & d_sum_2b) | (d_carry_2a & d_sum_2b)) << 1;
    wire [20:0] d_sum_4    = d_sum_3 ^ d_carry_3 ^ d_carry_2b;
    wire [20:0] d_carry_4  = ((d_sum_3 & d_carry_3) | (d_sum_3 & d_carry_2b) | (d_carry_3 & d_carry_2b)) << 1;

    // Ct tree
    wire [23:0] t_sum_1a   = t_row[0] ^ t_row[1] ^ t_row[2];
    wire [23:0] t_carry_1a = ((t_row[0] & t_row[1]) | (t_row[0] & t_row[2]) | (t_row[1] & t_row[2])) << 1;
    wire [23:0] t_sum_1b   = t_row[3] ^ t_row[4] ^ t_row[5];
    wire [23:0] t_carry_1b = ((t_row[3] & t_row[4]) | (t_row[3] & t_row[5]) | (t_row[4] & t_row[5])) << 1;
    wire [23:0] t_sum_1c   = t_row[6] ^ t_row[7] ^ t_row[8];
    wire [23:0] t_carry_1c = ((t_row[6] & t_row[7]) | (t_row[6] & t_row[8]) | (t_row[7] & t_row[8])) << 1;
    wire [23:0] t_sum_1d   = t_row[9] ^ t_row[10] ^ t_row[11];
    wire [23:0] t_carry_1d = ((t_row[9] & t_row[10]) | (t_row[9] & t_row[11]) | (t_row[10] & t_row[11])) << 1;
    wire [23:0] t_sum_2a   = t_sum_1a ^ t_carry_1a ^ t_sum_1b;
    wire [23:0] t_carry_2a = ((t_sum_1a & t_carry_1a) | (t_sum_1a & t_sum_1b) | (t_carry_1a & t_sum_1b)) << 1;
    wire [23:0] t_sum_2b   = t_carry_1b ^ t_sum_1c ^ t_carry_1c;
    wire [23:0] t_carry_2b = ((t_carry_1b & t_sum_1c) | (t_carry_1b & t_carry_1c) | (t_sum_1c & t_carry_1c)) << 1;
    wire [23:0] t_sum_3a   = t_sum_2a ^ t_carry_2a ^ t_sum_2b;
    wire [23:0] t_carry_3a = ((t_sum_2a & t_carry_2a) | (t_sum_2a & t_sum_2b) | (t_carry_2a & t_sum_2b)) << 1;
    wire [23:0] t_sum_3b   = t_carry_2b ^ t_sum_1d ^ t_carry_1d;
    wire [23:0] t_carry_3b = ((t_carry_2b & t_sum_1d) | (t_carry_2b & t_carry_1d) | (t_sum_1d & t_carry_1d)) << 1;
    wire [23:0] t_sum_4    = t_sum_3a ^ t_carry_3a ^ t_sum_3b;
    wire [23:0] t_carry_4  = ((t_sum_3a & t_carry_3a) | (t_sum_3a & t_sum_3b) | (t_carry_3a & t_sum_3b)) << 1;
    wire [23:0] t_sum_5    = t_sum_4 ^ t_carry_4 ^ t_carry_3b;
    wire [23:0] t_carry_5  = ((t_sum_4 & t_carry_4) | (t_sum_4 & t_carry_3b) | (t_carry_4 & t_carry_3b)) << 1;

    // Cp tree
    wire [23:0] p_sum_1a   = p_row[0] ^ p_row[1] ^ p_row[2];
    wire [23:0] p_carry_1a = ((p_row[0] & p_row[1]) | (p_row[0] & p_row[2]) | (p_row[1] & p_row[2])) << 1;
    wire [23:0] p_sum_1b   = p_row[3] ^ p_row[4] ^ p_row[5];
    wire [23:0] p_carry_1b = ((p_row[3] & p_row[4]) | (p_row[3] & p_row[5]) | (p_row[4] & p_row[5])) << 1;
    wire [23:0] p_sum_1c   = p_row[6] ^ p_row[7] ^ p_row[8];
    wire [23:0] p_carry_1c = ((p_row[6] & p_row[7]) | (p_row[6] & p_row[8]) | (p_row[7] & p_row[8])) << 1;
    wire [23:0] p_sum_1d   = p_row[9] ^ p_row[10] ^ p_row[11];
    wire [23:0] p_carry_1d = ((p_row[9] & p_row[10]) | (p_row[9] & p_row[11]) | (p_row[10] & p_row[11])) << 1;
    wire [23:0] p_sum_2a   = p_sum_1a ^ p_carry_1a ^ p_sum_1b;
    wire [23:0] p_carry_2a = ((p_sum_1a & p_carry_1a) | (p_sum_1a & p_sum_1b) | (p_carry_1a & p_sum_1b)) << 1;
    wire [23:0] p_sum_2b   = p_carry_1b ^ p_sum_1c ^ p_carry_1c;
    wire [23:0] p_carry_2b = ((p_carry_1b & p_sum_1c) | (p_carry_1b & p_carry_1c) | (p_sum_1c & p_carry_1c)) << 1;
    wire [23:0] p_sum_3a   = p_sum_2a ^ p_carry_2a ^ p_sum_2b;
    wire [23:0] p_carry_3a = ((p_sum_2a & p_carry_2a) | (p_sum_2a & p_sum_2b) | (p_carry_2a & p_sum_2b)) << 1;
    wire [23:0] p_sum_3b   = p_carry_2b ^ p_sum_1d ^ p_carry_1d;
    wire [23:0] p_carry_3b = ((p_carry_2b & p_sum_1d) | (p_carry_2b & p_carry_1d) | (p_sum_1d & p_carry_1d)) << 1;
    wire [23:0] p_sum_4    = p_sum_3a ^ p_carry_3a ^ p_sum_3b;
    wire [23:0] p_carry_4  = ((p_sum_3a & p_carry_3a) | (p_sum_3a & p_sum_3b) | (p_carry_3a & p_sum_3b)) << 1;
    wire [23:0] p_sum_5    = p_sum_4 ^ p_carry_4 ^ p_carry_3b;
    wire [23:0] p_carry_5  = ((p_sum_4 & p_carry_4) | (p_sum_4 & p_carry_3b) | (p_carry_4 & p_carry_3b)) << 1;

    reg  [17:5] c_sum_s11_q;
    reg  [18:5] c_carry_s11_q;
    reg  [20:5] d_sum_s11_q;
    reg  [20:5] d_carry_s11_q;
    reg  [23:6] t_sum_s11_q;
    reg  [23:6] t_carry_s11_q;
    reg  [23:6] p_sum_s11_q;
    reg  [23:6] p_carry_s11_q;

    // The carry vectors are zero below these bits, so the sum bits there
    // never carry into the result. Bit 18 of the curve sum vector is always
    // zero in this tree, so it is not kept.
    always @(posedge clk) begin
        c_sum_s11_q   <= c_sum_4[17:5];
        c_carry_s11_q <= c_carry_4[18:5];
        d_sum_s11_q   <= d_sum_4[20:5];
        d_carry_s11_q <= d_carry_4[20:5];
        t_sum_s11_q   <= t_sum_5[23:6];
        t_carry_s11_q <= t_carry_5[23:6];
        p_sum_s11_q   <= p_sum_5[23:6];
        p_carry_s11_q <= p_carry_5[23:6];
    end

    // add, round, saturate
    wire [18:5] c_total = {1'b0, c_sum_s11_q} + c_carry_s11_q;
    wire [20:5] d_total = d_sum_s11_q + d_carry_s11_q;
    wire [23:6] t_total = t_sum_s11_q + t_carry_s11_q;
    wire [23:6] p_total = p_sum_s11_q + p_carry_s11_q;

    wire        t_over  = t_total[23:21] != {3{t_total[23]}};
    wire        p_over  = p_total[23:21] != {3{p_total[23]}};

    reg  [12:0] curve_s12_q;
    reg  [14:0] detail_s12_q;
    reg  [11:0] chroma_t_s12_q;
    reg  [11:0] chroma_p_s12_q;

    always @(posedge clk) begin
        curve_s12_q    <= c_total[18:6];
        detail_s12_q   <= d_total[20:6];
        chroma_t_s12_q <= t_over ? {t_total[23], {11{~t_total[23]}}} : t_total[21:10];
        chroma_p_s12_q <= p_over ? {p_total[23], {11{~p_total[23]}}} : p_total[21:10];
    end

    // curve plus detail
    wire [15:0] tone = {3'd0, curve_s12_q} + {detail_s12_q[14], detail_s12_q};

    reg  [11:0] intensity_s13_q;

    always @(posedge clk) begin
        if (tone[15])
            intensity_s13_q <= 12'd0;
        else if (tone[14:12] != 3'd0)
            intensity_s13_q <= 12'hfff;
        else
            intensity_s13_q <= tone[11:0];
    end

    assign intensity_s13 = intensity_s13_q;
    assign chroma_t_s12  = chroma_t_s12_q;
    assign chroma_p_s12  = chroma_p_s12_q;

endmodule
