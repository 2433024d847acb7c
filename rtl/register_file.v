// Register map in the pixel clock domain. Host writes go to the shadow
// registers, and a commit flag carried with a start-of-frame beat loads the
// active copies at stage 8 (geometry) and stage 9 (target range and gains).
// Frame end latches the curve of the frame and then its statistics into the
// readback registers, but only while STAT_READY is clear. Reads take two
// cycles: one for the curve and register selection and one for the merge.
module register_file (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    // host access, one cycle per transfer
    input  wire             access_valid,
    input  wire             access_write,
    input  wire [11:0]      access_addr,
    input  wire [31:0]      access_wdata,
    output wire [31:0]      read_data,

    // commit
    input  wire             sof_accept,
    output wire             commit_pending,
    input  wire             commit_s07,
    input  wire             commit_s08,
    input  wire             commit_in_flight,

    // active settings
    output wire [7:0]       width_words,
    output wire [9:0]       height_blocks,
    output wire [11:0]      target_low,
    output wire [11:0]      target_high,
    output wire [7:0]       detail_gain,
    output wire [16*12-1:0] sat_gain,

    // status events
    input  wire             fit_overrun,
    input  wire             eol_early,
    input  wire             eol_missing,
    input  wire             sof_early,
    input  wire             outside_beat,
    input  wire             output_stall,

    // readback
    input  wire             frame_end_s09,
    input  wire [64*24-1:0] curve,
    input  wire [11:0]      stat_min,
    input  wire [11:0]      stat_max,
    input  wire [36:0]      stat_sum,
    output wire             stat_ready
);

    localparam [11:0] ADDR_ID        = 12'h000;
    localparam [11:0] ADDR_STATUS    = 12'h001;
    localparam [11:0] ADDR_COMMIT    = 12'h002;
    localparam [11:0] ADDR_MISSED    = 12'h003;
    localparam [11:0] ADDR_GEOMETRY  = 12'h010;
    localparam [11:0] ADDR_TARGET    = 12'h011;
    localparam [11:0] ADDR_DETAIL    = 12'h012;
    localparam [11:0] ADDR_STAT_MIN  = 12'h040;
    localparam [11:0] ADDR_STAT_MAX  = 12'h041;
    localparam [11:0] ADDR_STAT_LO   = 12'h042;
    localparam [11:0] ADDR_STAT_HI   = 12'h043;
    localparam [31:0] ID_VALUE       = 32'h5344_4D01;

    reg pending_q;

    // access decode
    wire write = access_valid & access_write;
    wire sat_gain_addr = (access_addr[11:4] == 8'h02);
    wire shadow_addr = (access_addr == ADDR_GEOMETRY) | (access_addr == ADDR_TARGET)
                     | (access_addr == ADDR_DETAIL) | sat_gain_addr;
    wire commit_busy = pending_q | commit_in_flight;
    wire shadow_write = write & shadow_addr & ~commit_busy;
    wire write_locked = write & shadow_addr & commit_busy;

    // commit flag
    always @(posedge clk) begin
        if (rst)
            pending_q <= 1'b0;
        else if (write && access_addr == ADDR_COMMIT)
            pending_q <= access_wdata[0];
        else if (sof_accept)
            pending_q <= 1'b0;
    end

    // shadow registers
    wire shadow_clk;

    clock_gate u_cg_shadow (
        .clk       (clk),
        .enable    (rst | shadow_write),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    reg [7:0]       width_shadow_q;
    reg [9:0]       height_shadow_q;
    reg [11:0]      low_shadow_q;
    reg [11:0]      high_shadow_q;
    reg [7:0]       detail_shadow_q;
    reg [16*12-1:0] sat_shadow_q;

    wire [7:0] width_written = access_wdata[7:0];
    wire [9:0] height_written = access_wdata[25:16];
    integer entry;

    always @(posedge shadow_clk) begin
        if (rst) begin
            width_shadow_q <= 8'd240;
            height_shadow_q <= 10'd540;
            low_shadow_q <= 12'd0;
            high_shadow_q <= 12'd4095;
            detail_shadow_q <= 8'h40;
            sat_shadow_q <= {16{12'h400}};
        end else begin
            if (access_addr == ADDR_GEOMETRY) begin
                width_shadow_q <= (width_written < 8'd4) ? 8'd4
                                : (width_written > 8'd240) ? 8'd240
                                : width_written;
                height_shadow_q <= (height_written < 10'd1) ? 10'd1
                                 : (height_written > 10'd540) ? 10'd540
                                 : height_written;
            end
            if (access_addr == ADDR_TARGET) begin
                low_shadow_q <= access_wdata[11:0];
                high_shadow_q <= access_wdata[27:16];
            end
            if (access_addr == ADDR_DETAIL)
                detail_shadow_q <= access_wdata[7:0];
            for (entry = 0; entry < 16; entry = entry + 1)
                if (sat_gain_addr && access_addr[3:0] == entry[3:0])
                    sat_shadow_q[12*entry +: 12] <= access_wdata[11:0];
        end
    end

    // active registers
    wire active_clk;

    clock_gate u_cg_active (
        .clk       (clk),
        .enable    (rst | commit_s07 | commit_s08),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    reg [7:0]       width_q;
    reg [9:0]       height_q;
    reg [11:0]      low_q;
    reg [11:0]      high_q;
    reg [7:0]       detail_q;
    reg [16*12-1:0] sat_q;

    always @(posedge active_clk) begin
        if (rst) begin
            width_q <= 8'd240;
            height_q <= 10'd540;
            low_q <= 12'd0;
            high_q <= 12'd4095;
            detail_q <= 8'h40;
            sat_q <= {16{12'h400}};
        end else begin
            // geometry as the flagged beat enters stage 8, the rest as it enters stage 9
            if (commit_s07) begin
                width_q <= width_shadow_q;
                height_q <= height_shadow_q;
            end
            if (commit_s08) begin
                low_q <= low_shadow_q;
                high_q <= high_shadow_q;
                detail_q <= detail_shadow_q;
                sat_q <= sat_shadow_q;
            end
        end
    end

    // frame end: curve now, statistics in the next cycle
    reg stat_ready_q;
    reg take_stats_q;

    wire take_curve = frame_end_s09 & ~stat_ready_q;
    wire missed_frame = frame_end_s09 & stat_ready_q;

    always @(posedge clk) begin
        if (rst)
            take_stats_q <= 1'b0;
        else
            take_stats_q <= take_curve;
    end

    wire readback_clk;

    clock_gate u_cg_readback (
        .clk       (clk),
        .enable    (rst | take_curve | take_stats_q),
        .scan_en   (scan_en),
        .gated_clk (readback_clk)
    );

    reg [64*24-1:0] curve_readback_q;
    reg [11:0]      min_readback_q;
    reg [11:0]      max_readback_q;
    reg [36:0]      sum_readback_q;

    always @(posedge readback_clk) begin
        if (rst) begin
            curve_readback_q <= {64*24{1'b0}};
            min_readback_q <= 12'd0;
            max_readback_q <= 12'd0;
            sum_readback_q <= 37'd0;
        end else begin
            if (take_curve)
                curve_readback_q <= curve;
            if (take_stats_q) begin
                min_readback_q <= stat_min;
                max_readback_q <= stat_max;
                sum_readback_q <= stat_sum;
            end
        end
    end

    // status bits; an event wins over a clear in the same cycle
    reg  [7:1] status_q;
    wire [7:0] status_clear = (write && access_addr == ADDR_STATUS) ? access_wdata[7:0] : 8'd0;
    wire [7:1] status_event = {write_locked, output_stall, outside_beat, sof_early,
                               eol_missing, eol_early, fit_overrun};

    always @(posedge clk) begin
        if (rst) begin
            stat_ready_q <= 1'b0;
            status_q <= 7'd0;
        end else begin
            stat_ready_q <= take_stats_q | (stat_ready_q & ~status_clear[0]);
            status_q <= status_event | (status_q & ~status_clear[7:1]);
        end
    end

    // missed frames
    reg [15:0] missed_q;

    always @(posedge clk) begin
        if (rst)
            missed_q <= 16'd0;
        else if (write && access_addr == ADDR_MISSED)
            missed_q <= 16'd0;
        else if (missed_frame && missed_q != 16'hFFFF)
            missed_q <= missed_q + 16'd1;
    end

    // read, first cycle
    reg [31:0] register_word_q;
    reg [23:0] curve_word_q;
    reg        curve_select_q;
    reg [31:0] register_word;

    always @(*) begin
        case (access_addr)
            ADDR_ID:       register_word = ID_VALUE;
            ADDR_STATUS:   register_word = {23'd0, commit_busy, status_q, stat_ready_q};
            ADDR_COMMIT:   register_word = {31'd0, pending_q};
            ADDR_MISSED:   register_word = {16'd0, missed_q};
            ADDR_GEOMETRY: register_word = {6'd0, height_shadow_q, 8'd0, width_shadow_q};
            ADDR_TARGET:   register_word = {4'd0, high_shadow_q, 4'd0, low_shadow_q};
            ADDR_DETAIL:   register_word = {24'd0, detail_shadow_q};
            ADDR_STAT_MIN: register_word = {20'd0, min_readback_q};
            ADDR_STAT_MAX: register_word = {20'd0, max_readback_q};
            ADDR_STAT_LO:  register_word = sum_readback_q[31:0];
            ADDR_STAT_HI:  register_word = {27'd0, sum_readback_q[36:32]};
            default:       register_word = sat_gain_addr ? {20'd0, sat_shadow_q[12*access_addr[3:0] +: 12]} : 32'd0;
        endcase
    end

    always @(posedge clk) begin
        register_word_q <= register_word;
        curve_word_q <= curve_readback_q[24*access_addr[5:0] +: 24];
        curve_select_q <= (access_addr[11:6] == 6'b000100);
    end

    // read, second cycle
    reg [31:0] read_data_q;

    always @(posedge clk) begin
        read_data_q <= curve_select_q ? {4'd0, curve_word_q[23:12], 4'd0, curve_word_q[11:0]} : register_word_q;
    end

    assign read_data = read_data_q;
    assign commit_pending = pending_q;
    assign width_words = width_q;
    assign height_blocks = height_q;
    assign target_low = low_q;
    assign target_high = high_q;
    assign detail_gain = detail_q;
    assign sat_gain = sat_q;
    assign stat_ready = stat_ready_q;

endmodule
