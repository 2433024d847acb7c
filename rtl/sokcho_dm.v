// Sokcho-DM top: input and output port registers, the pixel lanes, local
// detail, statistics, tone fit and curve banks, the register file and the
// register port, with the reset synchronizers of both clock domains.
module sokcho_dm #(
    parameter LANES = 1
) (
    input  wire                pclk,
    input  wire                prst_n,
    input  wire                cfg_clk,
    input  wire                cfg_rst_n,

    input  wire [36*LANES-1:0] s_axis_tdata,
    input  wire                s_axis_tvalid,
    input  wire                s_axis_tuser,
    input  wire                s_axis_tlast,
    output wire                s_axis_tready,

    output wire [36*LANES-1:0] m_axis_tdata,
    output wire                m_axis_tvalid,
    output wire                m_axis_tuser,
    output wire                m_axis_tlast,
    input  wire                m_axis_tready,

    input  wire                cfg_req,
    input  wire                cfg_we,
    input  wire [11:0]         cfg_addr,
    input  wire [31:0]         cfg_wdata,
    output wire                cfg_ack,
    output wire [31:0]         cfg_rdata,
    output wire                stat_irq,

    input  wire                scan_en,
    input  wire [16:0]         scan_in,
    output wire [16:0]         scan_out
);

    // resets
    wire [5:0] pclk_rst;
    wire [0:0] cfg_rst;
    wire       cfg_rst_coming;

    reset_sync #(
        .COPIES (6)
    ) u_pclk_reset (
        .clk    (pclk),
        .rst_n  (prst_n),
        .rst    (pclk_rst),
        .coming ()
    );

    reset_sync #(
        .COPIES (1)
    ) u_cfg_reset (
        .clk    (cfg_clk),
        .rst_n  (cfg_rst_n),
        .rst    (cfg_rst),
        .coming (cfg_rst_coming)
    );

    // input port registers
    reg [36*LANES-1:0] pixel_s00_q;
    reg                tready_q;

    always @(posedge pclk) begin
        pixel_s00_q <= s_axis_tdata;
    end

    always @(posedge pclk) begin
        tready_q <= ~pclk_rst[0];
    end

    wire beat_accept = s_axis_tvalid & tready_q;

    // sidebands
    wire commit_pending;
    wire valid_s07;
    wire sof_s07;
    wire eol_s07;
    wire commit_s07;
    wire valid_s08;
    wire sof_s08;
    wire commit_s08;
    wire commit_in_flight;
    wire valid_s14;
    wire valid_s15;
    wire sof_s15;
    wire eol_s15;

    sideband_pipe u_sideband (
        .clk              (pclk),
        .rst              (pclk_rst[0]),
        .beat_valid       (beat_accept),
        .beat_sof         (s_axis_tuser),
        .beat_eol         (s_axis_tlast),
        .beat_commit      (commit_pending),
        .valid_s07        (valid_s07),
        .sof_s07          (sof_s07),
        .eol_s07          (eol_s07),
        .commit_s07       (commit_s07),
        .valid_s08        (valid_s08),
        .sof_s08          (sof_s08),
        .commit_s08       (commit_s08),
        .commit_in_flight (commit_in_flight),
        .valid_s14        (valid_s14),
        .valid_s15        (valid_s15),
        .sof_s15          (sof_s15),
        .eol_s15          (eol_s15)
    );

    wire sof_enter_s09 = valid_s08 & sof_s08;

    // active settings and curve
    wire [7:0]       width_words;
    wire [9:0]       height_blocks;
    wire [11:0]      target_low;
    wire [11:0]      target_high;
    wire [7:0]       detail_gain;
    wire [16*12-1:0] sat_gain;
    wire [64*24-1:0] curve;

    // pixel lanes
    wire [12*LANES-1:0] intensity_s09;
    wire [12*LANES-1:0] blurred_s09;
    wire                blurred_use_s09;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            pixel_lane u_lane (
                .clk             (pclk),
                .pixel_s00       (pixel_s00_q[36*lane +: 36]),
                .intensity_s09   (intensity_s09[12*lane +: 12]),
                .chroma_t_s09    (),
                .blurred_s09     (blurred_s09[12*lane +: 12]),
                .blurred_use_s09 (blurred_use_s09),
                .curve           (curve),
                .sat_gain        (sat_gain),
                .detail_gain     (detail_gain),
                .valid_s14       (valid_s14),
                .pixel_s15       (m_axis_tdata[36*lane +: 36])
            );
        end
    endgenerate

    // local detail and frame position
    wire in_frame_s09;
    wire frame_start_s09;
    wire frame_end_s09;
    wire eol_early_s09;
    wire eol_missing_s09;
    wire sof_early_s09;
    wire outside_beat_s09;

    local_detail #(
        .LANES (LANES)
    ) u_detail (
        .clk              (pclk),
        .rst              (pclk_rst[1]),
        .valid_s07        (valid_s07),
        .sof_s07          (sof_s07),
        .eol_s07          (eol_s07),
        .width_words      (width_words),
        .height_blocks    (height_blocks),
        .intensity_s09    (intensity_s09),
        .blurred_s09      (blurred_s09),
        .blurred_use_s09  (blurred_use_s09),
        .in_frame_s09     (in_frame_s09),
        .frame_start_s09  (frame_start_s09),
        .frame_end_s09    (frame_end_s09),
        .eol_early_s09    (eol_early_s09),
        .eol_missing_s09  (eol_missing_s09),
        .sof_early_s09    (sof_early_s09),
        .outside_beat_s09 (outside_beat_s09)
    );

    // statistics, fit and curve banks
    wire [11:0] stat_min;
    wire [11:0] stat_max;
    wire [36:0] stat_sum;
    wire        fit_write;
    wire [5:0]  fit_index;
    wire [23:0] fit_data;
    wire        fit_ready;
    wire        fit_overrun;

    frame_stats #(
        .LANES (LANES)
    ) u_stats (
        .clk             (pclk),
        .intensity_s09   (intensity_s09),
        .in_frame_s09    (in_frame_s09),
        .frame_start_s09 (frame_start_s09),
        .stat_min        (stat_min),
        .stat_max        (stat_max),
        .stat_sum        (stat_sum)
    );

    tone_fit u_fit (
        .clk           (pclk),
        .rst           (pclk_rst[2]),
        .scan_en       (scan_en),
        .frame_end_s09 (frame_end_s09),
        .sof_enter_s09 (sof_enter_s09),
        .stat_min      (stat_min),
        .stat_max      (stat_max),
        .stat_sum      (stat_sum),
        .width_words   (width_words),
        .height_blocks (height_blocks),
        .target_low    (target_low),
        .target_high   (target_high),
        .write_enable  (fit_write),
        .write_index   (fit_index),
        .write_data    (fit_data),
        .fit_ready     (fit_ready),
        .fit_overrun   (fit_overrun)
    );

    tone_curve u_curve (
        .clk           (pclk),
        .rst           (pclk_rst[5]),
        .scan_en       (scan_en),
        .sof_enter_s09 (sof_enter_s09),
        .fit_ready     (fit_ready),
        .write_enable  (fit_write),
        .write_index   (fit_index),
        .write_data    (fit_data),
        .curve         (curve)
    );

    // output stall, sampled with the beat it refers to
    reg output_stall_q;

    always @(posedge pclk) begin
        if (pclk_rst[0])
            output_stall_q <= 1'b0;
        else
            output_stall_q <= valid_s15 & ~m_axis_tready;
    end

    // registers
    wire        access_valid;
    wire        access_write;
    wire [11:0] access_addr;
    wire [31:0] access_wdata;
    wire [31:0] read_data;
    wire        stat_ready;

    register_file u_registers (
        .clk              (pclk),
        .rst              (pclk_rst[3]),
        .scan_en          (scan_en),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .read_data        (read_data),
        .sof_accept       (beat_accept & s_axis_tuser),
        .commit_pending   (commit_pending),
        .commit_s07       (commit_s07),
        .commit_s08       (commit_s08),
        .commit_in_flight (commit_in_flight),
        .width_words      (width_words),
        .height_blocks    (height_blocks),
        .target_low       (target_low),
        .target_high      (target_high),
        .detail_gain      (detail_gain),
        .sat_gain         (sat_gain),
        .fit_overrun      (fit_overrun),
        .eol_early        (eol_early_s09),
        .eol_missing      (eol_missing_s09),
        .sof_early        (sof_early_s09),
        .outside_beat     (outside_beat_s09),
        .output_stall     (output_stall_q),
        .frame_end_s09    (frame_end_s09),
        .curve            (curve),
        .stat_min         (stat_min),
        .stat_max         (stat_max),
        .stat_sum         (stat_sum),
        .stat_ready       (stat_ready)
    );

    register_port u_port (
        .pclk         (pclk),
        .pclk_rst     (pclk_rst[4]),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .read_data    (read_data),
        .stat_ready   (stat_ready),
        .cfg_clk      (cfg_clk),
        .cfg_rst      (cfg_rst[0]),
        .cfg_rst_coming (cfg_rst_coming),
        .scan_en      (scan_en),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .stat_irq     (stat_irq)
    );

    // ports
    assign s_axis_tready = tready_q;
    assign m_axis_tvalid = valid_s15;
    assign m_axis_tuser = sof_s15;
    assign m_axis_tlast = eol_s15;

    // scan chains are stitched after placement
    assign scan_out = 17'd0;

endmodule
