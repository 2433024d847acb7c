// Simulation model of the 256 x 128 single-port SRAM macro
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];
    integer word;

    // Read data is only valid in the cycle after the read. A write, an idle
    // cycle or an unknown control gives unknown data, and an unknown control
    // that may write corrupts the words it may reach.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {128{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
            rd_out <= {128{1'bx}};
        end else begin
            rd_out <= {128{1'bx}};
            if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
                mem[addr_in] <= {128{1'bx}};
            end else if (we_in !== 1'b0) begin
                for (word = 0; word < 256; word = word + 1) begin
                    mem[word] <= {128{1'bx}};
                end
            end
        end
    end

endmodule
