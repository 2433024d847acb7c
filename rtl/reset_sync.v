// Reset synchronizer with a pipelined fan-out tree of COPIES leaves. The
// leaves act at the fifth edge after the port falls; coming is high from the
// third edge on, while the reset is on its way through the tree, and stays high
// with the leaves while the port is low.
module reset_sync #(
    parameter COPIES = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [COPIES-1:0] rst,
    output wire              coming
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
    assign coming = ~rst_n_sync | root_q;

endmodule
