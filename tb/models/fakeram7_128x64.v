// Simulation model of the 128 x 64 single-port SRAM macro
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:127];
    integer word;

    // Read data is only valid in the cycle after the read. A write, an idle
    // cycle or an unknown control gives unknown data, and an unknown control
    // that may write corrupts the words it may reach.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
            rd_out <= {64{1'bx}};
        end else begin
            rd_out <= {64{1'bx}};
            if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
                mem[addr_in] <= {64{1'bx}};
            end else if (we_in !== 1'b0) begin
                for (word = 0; word < 128; word = word + 1) begin
                    mem[word] <= {64{1'bx}};
                end
            end
        end
    end

endmodule
