// Beat sidebands (valid, start of frame, end of line, commit flag) carried
// alongside the pixel lanes from the input register to the output register.
// Only the valid bits and the commit flags have a reset. The commit flag is
// kept only up to stage 8, the last stage whose beat loads an active register.
module sideband_pipe (
    input  wire clk,
    input  wire rst,
    input  wire beat_valid,
    input  wire beat_sof,
    input  wire beat_eol,
    input  wire beat_commit,
    output wire valid_s07,
    output wire sof_s07,
    output wire eol_s07,
    output wire commit_s07,
    output wire valid_s08,
    output wire sof_s08,
    output wire commit_s08,
    output wire commit_in_flight,
    output wire valid_s14,
    output wire valid_s15,
    output wire sof_s15,
    output wire eol_s15
);

    reg valid_s00_q;
    reg valid_s01_q;
    reg valid_s02_q;
    reg valid_s03_q;
    reg valid_s04_q;
    reg valid_s05_q;
    reg valid_s06_q;
    reg valid_s07_q;
    reg valid_s08_q;
    reg valid_s09_q;
    reg valid_s10_q;
    reg valid_s11_q;
    reg valid_s12_q;
    reg valid_s13_q;
    reg valid_s14_q;
    reg valid_s15_q;
    reg sof_s00_q;
    reg sof_s01_q;
    reg sof_s02_q;
    reg sof_s03_q;
    reg sof_s04_q;
    reg sof_s05_q;
    reg sof_s06_q;
    reg sof_s07_q;
    reg sof_s08_q;
    reg sof_s09_q;
    reg sof_s10_q;
    reg sof_s11_q;
    reg sof_s12_q;
    reg sof_s13_q;
    reg sof_s14_q;
    reg sof_s15_q;
    reg eol_s00_q;
    reg eol_s01_q;
    reg eol_s02_q;
    reg eol_s03_q;
    reg eol_s04_q;
    reg eol_s05_q;
    reg eol_s06_q;
    reg eol_s07_q;
    reg eol_s08_q;
    reg eol_s09_q;
    reg eol_s10_q;
    reg eol_s11_q;
    reg eol_s12_q;
    reg eol_s13_q;
    reg eol_s14_q;
    reg eol_s15_q;
    reg commit_s00_q;
    reg commit_s01_q;
    reg commit_s02_q;
    reg commit_s03_q;
    reg commit_s04_q;
    reg commit_s05_q;
    reg commit_s06_q;
    reg commit_s07_q;
    reg commit_s08_q;

    // valid bits
    always @(posedge clk) begin
        if (rst) begin
            valid_s00_q <= 1'b0;
            valid_s01_q <= 1'b0;
            valid_s02_q <= 1'b0;
            valid_s03_q <= 1'b0;
            valid_s04_q <= 1'b0;
            valid_s05_q <= 1'b0;
            valid_s06_q <= 1'b0;
            valid_s07_q <= 1'b0;
            valid_s08_q <= 1'b0;
            valid_s09_q <= 1'b0;
            valid_s10_q <= 1'b0;
            valid_s11_q <= 1'b0;
            valid_s12_q <= 1'b0;
            valid_s13_q <= 1'b0;
            valid_s14_q <= 1'b0;
            valid_s15_q <= 1'b0;
        end else begin
            valid_s00_q <= beat_valid;
            valid_s01_q <= valid_s00_q;
            valid_s02_q <= valid_s01_q;
            valid_s03_q <= valid_s02_q;
            valid_s04_q <= valid_s03_q;
            valid_s05_q <= valid_s04_q;
            valid_s06_q <= valid_s05_q;
            valid_s07_q <= valid_s06_q;
            valid_s08_q <= valid_s07_q;
            valid_s09_q <= valid_s08_q;
            valid_s10_q <= valid_s09_q;
            valid_s11_q <= valid_s10_q;
            valid_s12_q <= valid_s11_q;
            valid_s13_q <= valid_s12_q;
            valid_s14_q <= valid_s13_q;
            valid_s15_q <= valid_s14_q;
        end
    end

    // commit flag, set only on an accepted start-of-frame beat
    always @(posedge clk) begin
        if (rst) begin
            commit_s00_q <= 1'b0;
            commit_s01_q <= 1'b0;
            commit_s02_q <= 1'b0;
            commit_s03_q <= 1'b0;
            commit_s04_q <= 1'b0;
            commit_s05_q <= 1'b0;
            commit_s06_q <= 1'b0;
            commit_s07_q <= 1'b0;
            commit_s08_q <= 1'b0;
        end else begin
            commit_s00_q <= beat_valid & beat_sof & beat_commit;
            commit_s01_q <= commit_s00_q;
            commit_s02_q <= commit_s01_q;
            commit_s03_q <= commit_s02_q;
            commit_s04_q <= commit_s03_q;
            commit_s05_q <= commit_s04_q;
            commit_s06_q <= commit_s05_q;
            commit_s07_q <= commit_s06_q;
            commit_s08_q <= commit_s07_q;
        end
    end

    // a beat in stage 14 is dropped at reset like its valid bit, so the
    // output data and flags stay zero while the output valid is low
    wire output_load = valid_s14_q & ~rst;

    // start of frame and end of line
    always @(posedge clk) begin
        sof_s00_q <= beat_sof;
        eol_s00_q <= beat_eol;
        sof_s01_q <= sof_s00_q;
        eol_s01_q <= eol_s00_q;
        sof_s02_q <= sof_s01_q;
        eol_s02_q <= eol_s01_q;
        sof_s03_q <= sof_s02_q;
        eol_s03_q <= eol_s02_q;
        sof_s04_q <= sof_s03_q;
        eol_s04_q <= eol_s03_q;
        sof_s05_q <= sof_s04_q;
        eol_s05_q <= eol_s04_q;
        sof_s06_q <= sof_s05_q;
        eol_s06_q <= eol_s05_q;
        sof_s07_q <= sof_s06_q;
        eol_s07_q <= eol_s06_q;
        sof_s08_q <= sof_s07_q;
        eol_s08_q <= eol_s07_q;
        sof_s09_q <= sof_s08_q;
        eol_s09_q <= eol_s08_q;
        sof_s10_q <= sof_s09_q;
        eol_s10_q <= eol_s09_q;
        sof_s11_q <= sof_s10_q;
        eol_s11_q <= eol_s10_q;
        sof_s12_q <= sof_s11_q;
        eol_s12_q <= eol_s11_q;
        sof_s13_q <= sof_s12_q;
        eol_s13_q <= eol_s12_q;
        sof_s14_q <= sof_s13_q;
        eol_s14_q <= eol_s13_q;

        // the output flags are forced low between beats
        sof_s15_q <= sof_s14_q & output_load;
        eol_s15_q <= eol_s14_q & output_load;
    end

    assign valid_s07 = valid_s07_q;
    assign sof_s07 = sof_s07_q;
    assign eol_s07 = eol_s07_q;
    assign commit_s07 = commit_s07_q;
    assign valid_s08 = valid_s08_q;
    assign sof_s08 = sof_s08_q;
    assign commit_s08 = commit_s08_q;
    assign valid_s14 = output_load;
    assign valid_s15 = valid_s15_q;
    assign sof_s15 = sof_s15_q;
    assign eol_s15 = eol_s15_q;

    assign commit_in_flight = commit_s00_q | commit_s01_q | commit_s02_q | commit_s03_q | commit_s04_q
                            | commit_s05_q | commit_s06_q | commit_s07_q | commit_s08_q;

endmodule
