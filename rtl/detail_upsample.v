// Linear upsampling of the blurred block means into Ib at stage 9
module detail_upsample #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire [20:0]        left_s08,
    input  wire [20:0]        right_s08,
    input  wire [5*LANES-1:0] select_s08,
    input  wire               use_s08,
    output wire [12*LANES-1:0] blurred_s09
);

    reg [12*LANES-1:0] blurred_s09_q;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [4:0]  select = select_s08[5*lane +: 5];
            wire [20:0] row_0a = select[0] ? right_s08 : left_s08;
            wire [20:0] row_0b = select[1] ? right_s08 : left_s08;
            wire [20:0] row_1 = select[2] ? right_s08 : left_s08;
            wire [20:0] row_2 = select[3] ? right_s08 : left_s08;
            wire [20:0] row_3 = select[4] ? right_s08 : left_s08;
            wire [24:0] total = {4'd0, row_0a}
                              + {4'd0, row_0b}
                              + {3'd0, row_1, 1'b0}
                              + {2'd0, row_2, 2'd0}
                              + {1'b0, row_3, 3'd0}
                              + 25'd4096;

            always @(posedge clk) begin
                blurred_s09_q[12*lane +: 12] <= use_s08 ? total[24:13] : 12'd0;
            end
        end
    endgenerate

    assign blurred_s09 = blurred_s09_q;

endmodule
