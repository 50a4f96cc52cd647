// Best road of one cell over both dictionary banks
//
// The west-bank masks (flowing east) and the east-bank masks (flowing west)
// reach the matcher as two lane groups, up to three cycles apart and each
// with its own event tag, so each group has its own select, compare and
// running best. Once both groups hold their event's best, the combine takes
// the higher bin, then the lower address, and the west group on an equal
// address because its lanes have the lower mask indices.

module matcher (
    input              clk,
    input              clk_gated,
    input              rst,
    input              west_valid,
    input              west_tag,
    input              west_last,
    input      [7:0]   west_address,
    input      [383:0] west_masks,
    input              east_valid,
    input              east_tag,
    input              east_last,
    input      [7:0]   east_address,
    input      [383:0] east_masks,
    input      [191:0] window_a,
    input      [191:0] window_b,
    output reg [23:0]  result_track,
    output             release_west,
    output             release_west_tag,
    output             release_east,
    output             release_east_tag,
    output             gate_enable
);

    wire        west_done_valid;
    wire [23:0] west_done_track;
    wire [7:0]  west_done_address;
    wire        west_busy;

    wire        east_done_valid;
    wire [23:0] east_done_track;
    wire [7:0]  east_done_address;
    wire        east_busy;

    wire        combine;
    wire [4:0]  west_bin;
    wire [4:0]  east_bin;
    wire        east_first;

    // lane groups
    lane_group u_west (
        .clk(clk),
        .clk_gated(clk_gated),
        .rst(rst),
        .group_valid(west_valid),
        .group_tag(west_tag),
        .group_last(west_last),
        .group_address(west_address),
        .group_masks(west_masks),
        .window_a(window_a),
        .window_b(window_b),
        .done_taken(combine),
        .window_release(release_west),
        .window_release_tag(release_west_tag),
        .done_valid(west_done_valid),
        .done_track(west_done_track),
        .done_address(west_done_address),
        .busy(west_busy)
    );

    lane_group u_east (
        .clk(clk),
        .clk_gated(clk_gated),
        .rst(rst),
        .group_valid(east_valid),
        .group_tag(east_tag),
        .group_last(east_last),
        .group_address(east_address),
        .group_masks(east_masks),
        .window_a(window_a),
        .window_b(window_b),
        .done_taken(combine),
        .window_release(release_east),
        .window_release_tag(release_east_tag),
        .done_valid(east_done_valid),
        .done_track(east_done_track),
        .done_address(east_done_address),
        .busy(east_busy)
    );

    // combine
    assign combine = west_done_valid & east_done_valid;
    assign west_bin = west_done_track[21:17];
    assign east_bin = east_done_track[21:17];
    assign east_first = east_done_track[23] & (~west_done_track[23] | (east_bin > west_bin) | ((east_bin == west_bin) & (east_done_address < west_done_address)));

    always @(posedge clk_gated) begin
        if (rst)
            result_track <= 24'd0;
        else if (combine & east_first)
            result_track <= east_done_track;
        else if (combine)
            result_track <= west_done_track;
    end

    // open while a group arrives or any stage holds one
    assign gate_enable = west_valid | east_valid | west_busy | east_busy;

endmodule
