// One pixel lane, R'G'B' in the stage-0 register to L'M'S' in the stage-15
// output register.
module pixel_lane (
    input  wire             clk,
    input  wire [35:0]      pixel_s00,
    output wire [11:0]      intensity_s09,
    output wire [11:0]      chroma_t_s09,
    input  wire [11:0]      blurred_s09,
    input  wire             blurred_use_s09,
    input  wire [64*24-1:0] curve,
    input  wire [16*12-1:0] sat_gain,
    input  wire [7:0]       detail_gain,
    input  wire             valid_s14,
    output wire [35:0]      pixel_s15
);

    wire [23:0] red_s02;
    wire [23:0] green_s02;
    wire [23:0] blue_s02;
    wire [23:0] lms_l_s04;
    wire [23:0] lms_m_s04;
    wire [23:0] lms_s_s04;
    wire [11:0] code_l_s07;
    wire [11:0] code_m_s07;
    wire [11:0] code_s_s07;
    wire [11:0] chroma_p_s09;
    wire [11:0] tone_s13;
    wire [11:0] trim_t_s12;
    wire [11:0] trim_p_s12;

    // stages 1-2
    pq_decode u_decode_r (
        .clk        (clk),
        .code_s00   (pixel_s00[11:0]),
        .linear_s02 (red_s02)
    );

    pq_decode u_decode_g (
        .clk        (clk),
        .code_s00   (pixel_s00[23:12]),
        .linear_s02 (green_s02)
    );

    pq_decode u_decode_b (
        .clk        (clk),
        .code_s00   (pixel_s00[35:24]),
        .linear_s02 (blue_s02)
    );

    // stages 3-4
    rgb_to_lms u_rgb_to_lms (
        .clk       (clk),
        .red_s02   (red_s02),
        .green_s02 (green_s02),
        .blue_s02  (blue_s02),
        .lms_l_s04 (lms_l_s04),
        .lms_m_s04 (lms_m_s04),
        .lms_s_s04 (lms_s_s04)
    );

    // stages 5-7
    pq_encode u_encode_l (
        .clk        (clk),
        .linear_s04 (lms_l_s04),
        .code_s07   (code_l_s07)
    );

    pq_encode u_encode_m (
        .clk        (clk),
        .linear_s04 (lms_m_s04),
        .code_s07   (code_m_s07)
    );

    pq_encode u_encode_s (
        .clk        (clk),
        .linear_s04 (lms_s_s04),
        .code_s07   (code_s_s07)
    );

    // stages 8-9
    lms_to_ictcp u_lms_to_ictcp (
        .clk           (clk),
        .lms_l_s07     (code_l_s07),
        .lms_m_s07     (code_m_s07),
        .lms_s_s07     (code_s_s07),
        .intensity_s09 (intensity_s09),
        .chroma_t_s09  (chroma_t_s09),
        .chroma_p_s09  (chroma_p_s09)
    );

    // stages 10-13
    tone_map u_tone_map (
        .clk             (clk),
        .intensity_s09   (intensity_s09),
        .chroma_t_s09    (chroma_t_s09),
        .chroma_p_s09    (chroma_p_s09),
        .blurred_s09     (blurred_s09),
        .blurred_use_s09 (blurred_use_s09),
        .curve           (curve),
        .sat_gain        (sat_gain),
        .detail_gain     (detail_gain),
        .intensity_s13   (tone_s13),
        .chroma_t_s12    (trim_t_s12),
        .chroma_p_s12    (trim_p_s12)
    );

    // stages 13-15
    ictcp_to_lms u_ictcp_to_lms (
        .clk           (clk),
        .intensity_s13 (tone_s13),
        .chroma_t_s12  (trim_t_s12),
        .chroma_p_s12  (trim_p_s12),
        .valid_s14     (valid_s14),
        .pixel_s15     (pixel_s15)
    );

endmodule
