// One lane group of a matcher: the twelve masks of one bank per cycle
//
// The group's tag picks the window of buffer A or B, and twelve mask selects
// find the superlayer hits, which are registered with the mask fields that
// the track needs. Two cycles of match and lane compare give the group's
// winner, and the running best takes it only on a strictly higher bin, so the
// lowest address wins among equal bins. The group with last set moves the
// event's best into the done register and leaves the running best empty for
// the next event.

module lane_group (
    input              clk,
    input              clk_gated,
    input              rst,
    input              group_valid,
    input              group_tag,
    input              group_last,
    input      [7:0]   group_address,
    input      [383:0] group_masks,
    input      [191:0] window_a,
    input      [191:0] window_b,
    input              done_taken,
    output             window_release,
    output             window_release_tag,
    output reg         done_valid,
    output reg [23:0]  done_track,
    output reg [7:0]   done_address,
    output             busy
);

    wire [47:0]  inner_window;
    wire [71:0]  sl2_window;
    wire [47:0]  sl3_window;
    wire [47:0]  lane_hits;
    wire [11:0]  lane_mask_valid;
    wire [11:0]  lane_tolerate;
    wire [239:0] lane_fields;

    reg          hit_valid;
    reg          hit_tag;
    reg          hit_last;
    reg  [7:0]   hit_address;
    reg  [47:0]  hit_hits;
    reg  [11:0]  hit_mask_valid;
    reg  [11:0]  hit_tolerate;
    reg  [239:0] hit_fields;

    wire [287:0] candidates;
    reg          compare_valid;
    reg          compare_last;
    reg  [7:0]   compare_address;

    wire [23:0]  winner_track;
    reg          winner_valid;
    reg          winner_last;
    reg  [7:0]   winner_address;

    reg  [23:0]  best_track;
    reg  [7:0]   best_address;
    wire         replace;
    wire         fold_last;

    // window of the group's event, SL3 positions 4 to 19 only
    assign inner_window = group_tag ? window_b[47:0] : window_a[47:0];
    assign sl2_window = group_tag ? window_b[119:48] : window_a[119:48];
    assign sl3_window = group_tag ? window_b[179:132] : window_a[179:132];

    // mask selects
    genvar l;
    generate
        for (l = 0; l < 12; l = l + 1) begin : g_lane
            wire [31:0] mask = group_masks[32 * l +: 32];

            mask_select u_select (
                .fields(mask[23:0]),
                .inner_window(inner_window),
                .sl2_window(sl2_window),
                .sl3_window(sl3_window),
                .hits(lane_hits[4 * l +: 4])
            );

            // charge, bin, SL3 offset and slope, SL2 offset and slope
            assign lane_mask_valid[l] = mask[31];
            assign lane_tolerate[l] = mask[30];
            assign lane_fields[20 * l +: 20] = {mask[29:24], mask[6:0], mask[13:7]};
        end
    endgenerate

    // hit register, control on the free-running clock
    always @(posedge clk) begin
        if (rst) begin
            hit_valid <= 1'b0;
            hit_tag <= 1'b0;
            hit_last <= 1'b0;
        end else begin
            hit_valid <= group_valid;
            hit_tag <= group_tag;
            hit_last <= group_last;
        end
    end

    always @(posedge clk_gated) begin
        if (rst) begin
            hit_address <= 8'd0;
            hit_hits <= 48'd0;
            hit_mask_valid <= 12'd0;
            hit_tolerate <= 12'd0;
            hit_fields <= 240'd0;
        end else begin
            hit_address <= group_address;
            hit_hits <= lane_hits;
            hit_mask_valid <= lane_mask_valid;
            hit_tolerate <= lane_tolerate;
            hit_fields <= lane_fields;
        end
    end

    assign window_release = hit_valid & hit_last;
    assign window_release_tag = hit_tag;

    // match, one candidate track per lane
    generate
        for (l = 0; l < 12; l = l + 1) begin : g_match
            wire [3:0]  hits = hit_hits[4 * l +: 4];
            wire [19:0] fields = hit_fields[20 * l +: 20];
            wire        all_hit = &hits;
            wire        three_hit = (hits == 4'b0111) | (hits == 4'b1011) | (hits == 4'b1101) | (hits == 4'b1110);
            wire        found = hit_mask_valid[l] & (all_hit | (hit_tolerate[l] & three_hit));

            assign candidates[24 * l +: 24] = {found, fields[19:14], hits[3], hits[2], fields[13:0], all_hit};
        end
    endgenerate

    // lane compare
    lane_compare u_compare (
        .clk_gated(clk_gated),
        .rst(rst),
        .candidates(candidates),
        .winner(winner_track)
    );

    // control and address beside the compare
    always @(posedge clk) begin
        if (rst) begin
            compare_valid <= 1'b0;
            compare_last <= 1'b0;
            winner_valid <= 1'b0;
            winner_last <= 1'b0;
        end else begin
            compare_valid <= hit_valid;
            compare_last <= hit_last;
            winner_valid <= compare_valid;
            winner_last <= compare_last;
        end
    end

    always @(posedge clk_gated) begin
        if (rst) begin
            compare_address <= 8'd0;
            winner_address <= 8'd0;
        end else begin
            compare_address <= hit_address;
            winner_address <= compare_address;
        end
    end

    // running best
    assign replace = winner_valid & winner_track[23] & (~best_track[23] | (winner_track[21:17] > best_track[21:17]));
    assign fold_last = winner_valid & winner_last;

    always @(posedge clk_gated) begin
        if (rst | fold_last) begin
            best_track <= 24'd0;
            best_address <= 8'd0;
        end else if (replace) begin
            best_track <= winner_track;
            best_address <= winner_address;
        end
    end

    // done register
    always @(posedge clk_gated) begin
        if (rst) begin
            done_track <= 24'd0;
            done_address <= 8'd0;
        end else if (fold_last & replace) begin
            done_track <= winner_track;
            done_address <= winner_address;
        end else if (fold_last) begin
            done_track <= best_track;
            done_address <= best_address;
        end
    end

    always @(posedge clk) begin
        if (rst)
            done_valid <= 1'b0;
        else if (fold_last)
            done_valid <= 1'b1;
        else if (done_taken)
            done_valid <= 1'b0;
    end

    assign busy = hit_valid | compare_valid | winner_valid | done_valid;

endmodule
