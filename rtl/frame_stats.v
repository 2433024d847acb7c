// Minimum, maximum and sum of I over the beats of a frame, taken from the
// stage-9 intensity of every lane. The first beat of a frame restarts the
// accumulators, so the results are complete in the cycle after frame end.
module frame_stats #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire [12*LANES-1:0] intensity_s09,
    input  wire                in_frame_s09,
    input  wire                frame_start_s09,
    output wire [11:0]         stat_min,
    output wire [11:0]         stat_max,
    output wire [36:0]         stat_sum
);

    // beat minimum, maximum and sum
    reg [11:0] beat_min;
    reg [11:0] beat_max;
    reg [12:0] beat_sum;
    integer lane;

    always @(*) begin
        beat_min = intensity_s09[11:0];
        beat_max = intensity_s09[11:0];
        beat_sum = {1'b0, intensity_s09[11:0]};
        for (lane = 1; lane < LANES; lane = lane + 1) begin
            if (intensity_s09[12*lane +: 12] < beat_min)
                beat_min = intensity_s09[12*lane +: 12];
            if (intensity_s09[12*lane +: 12] > beat_max)
                beat_max = intensity_s09[12*lane +: 12];
            beat_sum = beat_sum + {1'b0, intensity_s09[12*lane +: 12]};
        end
    end

    // accumulators
    reg [11:0] min_q;
    reg [11:0] max_q;
    reg [36:0] sum_q;

    always @(posedge clk) begin
        if (in_frame_s09) begin
            if (frame_start_s09 || beat_min < min_q)
                min_q <= beat_min;
            if (frame_start_s09 || beat_max > max_q)
                max_q <= beat_max;
            if (frame_start_s09)
                sum_q <= {24'd0, beat_sum};
            else
                sum_q <= sum_q + {24'd0, beat_sum};
        end
    end

    assign stat_min = min_q;
    assign stat_max = max_q;
    assign stat_sum = sum_q;

endmodule
