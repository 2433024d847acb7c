// Two banks of 64 tone curve entries ({slope, base}, 12 bits each). The lanes
// read the front bank, the fit writes the back bank, and the banks swap when
// a start-of-frame beat enters stage 9 while a finished fit is waiting. Both
// banks hold the identity curve after reset.
module tone_curve (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire             sof_enter_s09,
    input  wire             fit_ready,
    input  wire             write_enable,
    input  wire [5:0]       write_index,
    input  wire [23:0]      write_data,
    output wire [64*24-1:0] curve
);

    reg front_q;

    wire swap = sof_enter_s09 & fit_ready;

    always @(posedge clk) begin
        if (rst)
            front_q <= 1'b0;
        else if (swap)
            front_q <= ~front_q;
    end

    // local reset copies, each loading two entries of both banks
    reg [31:0] bank_rst_q;

    always @(posedge clk) begin
        bank_rst_q <= {32{rst}};
    end

    // bank clocks run only for a fit write or reset
    wire bank0_enable = bank_rst_q[0] | (write_enable & front_q);
    wire bank1_enable = bank_rst_q[1] | (write_enable & ~front_q);
    wire bank0_clk;
    wire bank1_clk;

    clock_gate u_cg_bank0 (
        .clk       (clk),
        .enable    (bank0_enable),
        .scan_en   (scan_en),
        .gated_clk (bank0_clk)
    );

    clock_gate u_cg_bank1 (
        .clk       (clk),
        .enable    (bank1_enable),
        .scan_en   (scan_en),
        .gated_clk (bank1_clk)
    );

    reg [64*24-1:0] bank0_q;
    reg [64*24-1:0] bank1_q;
    integer entry;

    always @(posedge bank0_clk) begin
        for (entry = 0; entry < 64; entry = entry + 1) begin
            if (bank_rst_q[entry / 2])
                bank0_q[24*entry +: 24] <= {12'd64, entry[5:0], 6'd0};
            else if (write_enable && write_index == entry[5:0])
                bank0_q[24*entry +: 24] <= write_data;
        end
    end

    always @(posedge bank1_clk) begin
        for (entry = 0; entry < 64; entry = entry + 1) begin
            if (bank_rst_q[entry / 2])
                bank1_q[24*entry +: 24] <= {12'd64, entry[5:0], 6'd0};
            else if (write_enable && write_index == entry[5:0])
                bank1_q[24*entry +: 24] <= write_data;
        end
    end

    assign curve = front_q ? bank1_q : bank0_q;

endmodule
