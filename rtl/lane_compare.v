// Best of twelve lane candidates, in two pipeline stages
//
// A candidate is a track whose found bit marks a match. A higher lane wins
// only when it is found and its bin is strictly higher, so ties go to the
// lower lane, which holds the lower mask index. The first stage narrows the
// twelve candidates to three in a pairwise tree, and the second compares the
// three side by side.

module lane_compare (
    input              clk_gated,
    input              rst,
    input      [287:0] candidates,
    output reg [23:0]  winner
);

    // 1 when the upper-lane key {found, bin} beats the lower-lane one
    function beats;
        input [5:0] upper;
        input [5:0] lower;
        beats = upper[5] & (~lower[5] | (upper[4:0] > lower[4:0]));
    endfunction

    wire [143:0] pair_best;
    wire [71:0]  quad_best;
    reg  [71:0]  stage_best;

    wire [23:0]  third_0;
    wire [23:0]  third_1;
    wire [23:0]  third_2;
    wire [5:0]   key_0;
    wire [5:0]   key_1;
    wire [5:0]   key_2;
    wire         take_1;
    wire         take_2;

    // twelve to six to three
    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_pair
            wire [23:0] lower = candidates[48 * i +: 24];
            wire [23:0] upper = candidates[48 * i + 24 +: 24];
            wire [5:0]  lower_key = {lower[23], lower[21:17]};
            wire [5:0]  upper_key = {upper[23], upper[21:17]};
            assign pair_best[24 * i +: 24] = beats(upper_key, lower_key) ? upper : lower;
        end

        for (i = 0; i < 3; i = i + 1) begin : g_quad
            wire [23:0] lower = pair_best[48 * i +: 24];
            wire [23:0] upper = pair_best[48 * i + 24 +: 24];
            wire [5:0]  lower_key = {lower[23], lower[21:17]};
            wire [5:0]  upper_key = {upper[23], upper[21:17]};
            assign quad_best[24 * i +: 24] = beats(upper_key, lower_key) ? upper : lower;
        end
    endgenerate

    always @(posedge clk_gated) begin
        if (rst)
            stage_best <= 72'd0;
        else
            stage_best <= quad_best;
    end

    // three to one; the second needs no compare with the third, which is
    // taken first whenever it beats the second
    assign third_0 = stage_best[23:0];
    assign third_1 = stage_best[47:24];
    assign third_2 = stage_best[71:48];
    assign key_0 = {third_0[23], third_0[21:17]};
    assign key_1 = {third_1[23], third_1[21:17]};
    assign key_2 = {third_2[23], third_2[21:17]};
    assign take_2 = beats(key_2, key_1) & beats(key_2, key_0);
    assign take_1 = beats(key_1, key_0);

    always @(posedge clk_gated) begin
        if (rst)
            winner <= 24'd0;
        else if (take_2)
            winner <= third_2;
        else if (take_1)
            winner <= third_1;
        else
            winner <= third_0;
    end

endmodule
