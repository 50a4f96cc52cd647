// Superlayer hits of one mask in a three-cell window
//
// Each offset and slope is decoded to a one-hot select, and each hit is the
// OR of the window bits under its select, so every superlayer maps to an
// AND-OR tree rather than a mux on a variable index. Offsets of 24 or more
// and slope 3 decode to no select and never hit. The SL3 window holds only
// positions 4 to 19, so other SL3 offsets never hit either.

module mask_select (
    input  [23:0] fields,
    input  [47:0] inner_window,
    input  [71:0] sl2_window,
    input  [47:0] sl3_window,
    output [3:0]  hits
);

    wire [4:0]  sl0_offset;
    wire [4:0]  sl1_offset;
    wire [4:0]  sl2_offset;
    wire [1:0]  sl2_slope;
    wire [4:0]  sl3_offset;
    wire [1:0]  sl3_slope;

    wire [23:0] sl0_select;
    wire [23:0] sl1_select;
    wire [23:0] sl2_select;
    wire [15:0] sl3_select;
    wire [2:0]  sl2_slope_select;
    wire [2:0]  sl3_slope_select;

    wire [71:0] sl2_by_slope;
    wire [47:0] sl3_by_slope;
    wire [2:0]  sl2_slope_hits;
    wire [2:0]  sl3_slope_hits;

    // mask fields
    assign sl0_offset = fields[23:19];
    assign sl1_offset = fields[18:14];
    assign sl2_offset = fields[13:9];
    assign sl2_slope  = fields[8:7];
    assign sl3_offset = fields[6:2];
    assign sl3_slope  = fields[1:0];

    // offset decode, inner and SL2 windows
    genvar q;
    genvar s;
    generate
        for (q = 0; q < 24; q = q + 1) begin : g_position
            localparam [4:0] POSITION = q;
            assign sl0_select[q] = (sl0_offset == POSITION);
            assign sl1_select[q] = (sl1_offset == POSITION);
            assign sl2_select[q] = (sl2_offset == POSITION);
        end

        // SL3 offsets 4 to 19 only
        for (q = 4; q < 20; q = q + 1) begin : g_sl3_position
            localparam [4:0] POSITION = q;
            assign sl3_select[q - 4] = (sl3_offset == POSITION);
        end

        // slope decode and outer windows split by slope
        for (s = 0; s < 3; s = s + 1) begin : g_slope
            localparam [1:0] SLOPE = s;
            assign sl2_slope_select[s] = (sl2_slope == SLOPE);
            assign sl3_slope_select[s] = (sl3_slope == SLOPE);
            for (q = 0; q < 24; q = q + 1) begin : g_sl2_bit
                assign sl2_by_slope[24 * s + q] = sl2_window[3 * q + s];
            end
            for (q = 4; q < 20; q = q + 1) begin : g_sl3_bit
                assign sl3_by_slope[16 * s + q - 4] = sl3_window[3 * (q - 4) + s];
            end
            assign sl2_slope_hits[s] = |(sl2_select & sl2_by_slope[24 * s +: 24]);
            assign sl3_slope_hits[s] = |(sl3_select & sl3_by_slope[16 * s +: 16]);
        end
    endgenerate

    // AND-OR trees
    assign hits[0] = |(sl0_select & inner_window[23:0]);
    assign hits[1] = |(sl1_select & inner_window[47:24]);
    assign hits[2] = |(sl2_slope_select & sl2_slope_hits);
    assign hits[3] = |(sl3_slope_select & sl3_slope_hits);

endmodule
