// Register port between cfg_clk and pclk. The cfg_clk half latches a request
// and flips a request toggle, and the pclk half performs the access and flips
// the acknowledge toggle once the read data is held, which the cfg_clk half
// turns into a one-cycle cfg_ack. Either reset raises a hold flag that keeps
// both halves in reset, and the toggles of the holding half are cleared only
// after the other half has confirmed it, so no half sees a toggle move while it
// is out of reset. A latched request survives a pclk reset and is sent again,
// while a cfg_clk reset drops it. No request is latched while a cfg_clk reset
// is on its way through its synchronizer and tree (cfg_rst_coming), so a
// request raised after a short reset pulse waits for the hold to end and is
// carried out once.
module register_port (
    input  wire        pclk,
    input  wire        pclk_rst,
    output wire        access_valid,
    output wire        access_write,
    output wire [11:0] access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] read_data,
    input  wire        stat_ready,

    input  wire        cfg_clk,
    input  wire        cfg_rst,
    input  wire        cfg_rst_coming,
    input  wire        scan_en,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    output wire        stat_irq
);

    // A hold first waits for one round trip through both synchronizers (about
    // 20 ns), so a confirmation left from an earlier reset has drained. After
    // the toggles are cleared it waits about three cfg_clk cycles, so the other
    // half has synchronized them before it leaves reset.
    localparam [5:0] PCLK_WAIT = 6'd24;
    localparam [5:0] PCLK_LAST = 6'd40;
    localparam [2:0] CFG_WAIT  = 3'd4;
    localparam [2:0] CFG_LAST  = 3'd7;

    // cfg_clk half registers seen by pclk
    reg        request_toggle_q;
    reg        request_write_q;
    reg [11:0] request_addr_q;
    reg [31:0] request_wdata_q;
    reg        cfg_hold_q;
    reg        cfg_confirm_q;

    // pclk half registers seen by cfg_clk
    reg        ack_toggle_q;
    reg [31:0] read_hold_q;
    reg        pclk_hold_q;
    reg        pclk_confirm_q;

    // pclk half

    wire request_toggle_sync;
    wire cfg_hold_sync;
    wire cfg_confirm_sync;

    sync_2ff u_sync_request (
        .clk (pclk),
        .d   (request_toggle_q),
        .q   (request_toggle_sync)
    );

    sync_2ff u_sync_cfg_hold (
        .clk (pclk),
        .d   (cfg_hold_q),
        .q   (cfg_hold_sync)
    );

    sync_2ff u_sync_cfg_confirm (
        .clk (pclk),
        .d   (cfg_confirm_q),
        .q   (cfg_confirm_sync)
    );

    reg [5:0] pclk_count_q;

    wire pclk_half_rst = pclk_rst | pclk_hold_q | cfg_hold_sync;
    wire pclk_flush = cfg_hold_sync | (pclk_hold_q & (pclk_count_q > PCLK_WAIT));

    always @(posedge pclk) begin
        if (pclk_rst) begin
            pclk_hold_q <= 1'b1;
            pclk_count_q <= 6'd0;
        end else if (pclk_hold_q) begin
            if (pclk_count_q == PCLK_LAST)
                pclk_hold_q <= 1'b0;
            else if (pclk_count_q < PCLK_WAIT || cfg_confirm_sync)
                pclk_count_q <= pclk_count_q + 6'd1;
        end
    end

    always @(posedge pclk) begin
        pclk_confirm_q <= cfg_hold_sync;
    end

    // access
    reg seen_toggle_q;
    reg access_valid_q;
    reg read_wait_q;
    reg read_done_q;
    reg        access_write_q;
    reg [11:0] access_addr_q;
    reg [31:0] access_wdata_q;

    wire request_new = ~pclk_half_rst & (request_toggle_sync != seen_toggle_q);

    always @(posedge pclk) begin
        if (pclk_flush) begin
            seen_toggle_q <= 1'b0;
            ack_toggle_q <= 1'b0;
            read_hold_q <= 32'd0;
        end else begin
            if (request_new)
                seen_toggle_q <= request_toggle_sync;
            if (read_done_q && !pclk_half_rst) begin
                ack_toggle_q <= seen_toggle_q;
                read_hold_q <= read_data;
            end
        end
    end

    always @(posedge pclk) begin
        if (pclk_half_rst) begin
            access_valid_q <= 1'b0;
            read_wait_q <= 1'b0;
            read_done_q <= 1'b0;
        end else begin
            access_valid_q <= request_new;
            read_wait_q <= access_valid_q;
            read_done_q <= read_wait_q;
        end
    end

    // the request latch has been stable since before its toggle moved
    always @(posedge pclk) begin
        if (request_new) begin
            access_write_q <= request_write_q;
            access_addr_q <= request_addr_q;
            access_wdata_q <= request_wdata_q;
        end
    end

    assign access_valid = access_valid_q;
    assign access_write = access_write_q;
    assign access_addr = access_addr_q;
    assign access_wdata = access_wdata_q;

    // cfg_clk half

    wire ack_toggle_sync;
    wire pclk_hold_sync;
    wire pclk_confirm_sync;
    wire stat_ready_sync;

    sync_2ff u_sync_ack (
        .clk (cfg_clk),
        .d   (ack_toggle_q),
        .q   (ack_toggle_sync)
    );

    sync_2ff u_sync_pclk_hold (
        .clk (cfg_clk),
        .d   (pclk_hold_q),
        .q   (pclk_hold_sync)
    );

    sync_2ff u_sync_pclk_confirm (
        .clk (cfg_clk),
        .d   (pclk_confirm_q),
        .q   (pclk_confirm_sync)
    );

    sync_2ff u_sync_stat_ready (
        .clk (cfg_clk),
        .d   (stat_ready),
        .q   (stat_ready_sync)
    );

    reg [2:0] cfg_count_q;

    wire cfg_half_rst = cfg_rst | cfg_hold_q | pclk_hold_sync;
    wire cfg_flush = pclk_hold_sync | (cfg_hold_q & (cfg_count_q > CFG_WAIT));

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_hold_q <= 1'b1;
            cfg_count_q <= 3'd0;
        end else if (cfg_hold_q) begin
            if (cfg_count_q == CFG_LAST)
                cfg_hold_q <= 1'b0;
            else if (cfg_count_q < CFG_WAIT || pclk_confirm_sync)
                cfg_count_q <= cfg_count_q + 3'd1;
        end
    end

    always @(posedge cfg_clk) begin
        cfg_confirm_q <= pclk_hold_sync;
    end

    // request and acknowledge
    reg        pending_q;
    reg        sent_q;
    reg        cfg_ack_q;
    reg [31:0] cfg_rdata_q;

    wire toggles_equal = (ack_toggle_sync == request_toggle_q);
    wire latch_now = ~cfg_half_rst & ~cfg_rst_coming & ~pending_q & cfg_req & ~cfg_ack_q;
    wire send_now = ~cfg_half_rst & toggles_equal & (latch_now | (pending_q & ~sent_q));
    wire ack_now = ~cfg_half_rst & pending_q & sent_q & toggles_equal;

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            pending_q <= 1'b0;
        else if (latch_now)
            pending_q <= 1'b1;
        else if (ack_now)
            pending_q <= 1'b0;
    end

    always @(posedge cfg_clk) begin
        if (cfg_half_rst)
            sent_q <= 1'b0;
        else if (send_now)
            sent_q <= 1'b1;
        else if (ack_now)
            sent_q <= 1'b0;
    end

    always @(posedge cfg_clk) begin
        if (cfg_flush)
            request_toggle_q <= 1'b0;
        else if (send_now)
            request_toggle_q <= ~request_toggle_q;
    end

    always @(posedge cfg_clk) begin
        if (cfg_half_rst) begin
            cfg_ack_q <= 1'b0;
            cfg_rdata_q <= 32'd0;
        end else begin
            cfg_ack_q <= ack_now;
            cfg_rdata_q <= ack_now ? read_hold_q : 32'd0;
        end
    end

    // request latch
    wire request_clk;

    clock_gate u_cg_request (
        .clk       (cfg_clk),
        .enable    (latch_now),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        request_write_q <= cfg_we;
        request_addr_q <= cfg_addr;
        request_wdata_q <= cfg_wdata;
    end

    // interrupt
    reg stat_irq_q;

    always @(posedge cfg_clk) begin
        if (cfg_rst)
            stat_irq_q <= 1'b0;
        else
            stat_irq_q <= stat_ready_sync;
    end

    assign cfg_ack = cfg_ack_q;
    assign cfg_rdata = cfg_rdata_q;
    assign stat_irq = stat_irq_q;

endmodule
