// Reset synchronizer with a pipelined fan-out tree of COPIES leaves.
module reset_sync #(
    parameter COPIES = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [COPIES-1:0] rst
);

    wire rst_n_sync;

    // the port is sampled by plain flops only, so the scan flops need no reset pin
    sync_2ff u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    reg              root_q;
    reg [COPIES-1:0] leaf_q;

    always @(posedge clk) begin
        root_q <= ~rst_n_sync;
        leaf_q <= {COPIES{root_q}};
    end

    assign rst = leaf_q;

endmodule
